Mapping for the slow corner
===========================

The first synthesis of the complete top (radius 2, nine macros) used Yosys's
own ABC script with a 12 ns delay target, mapping to sky130_fd_sc_hd at
ss_100C_1v60 with ``synth -booth``. It gave 49,039 cells and 0.412 mm2 of
standard cells, which is the plan's estimate. Timed at the floorplan (scan
flops in, ideal wires, ss corner, 5% derate, 0.38 ns setup uncertainty), three
units were far short of the 12.626 ns pixel clock.

The worst paths were the Booth products of the statistics, regression and
reconstruction. ABC had mapped their adder trees to full-adder cells: 2,183
maj3 and 499 xor3 or xnor3, each about 0.85 ns at ss. The reconstruction's
projection, for one, ran through 5 maj3 and 2 xnor3 in 37 stages and arrived
at 16.0 ns.

We then left out the generic ABC pass (``synth -noabc``) and mapped with a
script of our own (flow/abc_delay.script), which balances with ``dch`` and
maps with the standard-cell mapper for delay (``map -B 0.9``) before
buffering and sizing. The adder trees then come out as NAND2 and AOI
networks with 232 maj3. Worst data slack per unit at the floorplan:

============== ================ ================
Unit           Yosys ABC script Own delay script
============== ================ ================
regression     -6.34 ns         +4.81 ns
statistics     -4.29 ns         +4.79 ns
reconstruct    -4.22 ns         +3.48 ns
coef_store     +1.01 ns         +5.07 ns
control        +1.48 ns         +2.09 ns
line_store     +2.46 ns         +2.37 ns
cells          49,039           77,775
cell area      0.412 mm2        0.473 mm2
============== ================ ================

The delay script costs 15% of cell area and 1.6 times the cells, and the
core grows with it under the 46% rule (3.66 x 1.83 mm instead of 3.61 x
1.81 mm at radius 2). We keep it, since the other mapping cannot be repaired
by sizing alone. Both columns were timed at the floorplan only. The choice
was confirmed at global placement, where the worst slack was -0.27 ns
(place_first).

Starting point
--------------

Both syntheses started from commit 0d05d8c22b90, the first with every unit of
the RTL, built at radius 2. The synthesis and floorplan scripts, the kit setup
and the timing script were not yet committed. The first column used Yosys's
default ABC script, a setting that never went into the flow. The second used
``synth -noabc`` with flow/abc_delay.script, and that mapping went into commit
e5c180ea9135 with the rest of the flow.

Two points are not certain. Commit 9ef4745cccd8 followed 0d05d8c within two
minutes and may have been checked out, but it holds the bench, the test cases
and documents and changes no RTL, flow or constraint file. The commit times
also suggest that the line store and statistics were still uncommitted when
these syntheses ran, because the radius moved to 1 during run place_first and
that move was committed in 8dc8adba79d7 four minutes after 0d05d8c. The
register names in our reports match the RTL of 0d05d8c.
