Placement at radius 1
=====================

The RTL moved to a window radius of 1 during the first run, which leaves two
line stores (LS0, LS1) and five coefficient stores, seven macros in all. This
run takes that RTL through synthesis, floorplan, global and detailed
placement, with the fixes of place_first.

Floorplan
---------

Synthesis gave 62,650 cells and 391,459 um2 of standard cells. With the seven
macros (1,991,769 um2) at 46% that asks for a core of 5.18 mm2. The core is
3232.88 x 1604.80 um at (10.12, 10.88), on the site and row grid, and the
cells and macros fill 45.94% of it. The die is 3253.12 x 1626.56 um.

Four macros and the gaps of the plan (100, 300 and 100 um) need 3232.4 um,
which is the whole width of this core. The north row therefore starts flush
with the core's west edge and ends 0.48 um from its east edge, and the free
east column of the nine-macro plan is gone. The south row holds CS2 and CS3
under CS0 and CS1, and the place of LS2 and LS3 became part of the spine.

============ ====== ================= ==============
Macro        Orient Lower left (um)   Row
============ ====== ================= ==============
LS0          MX     10.12, 1136.76    north
LS1          MX     793.04, 1136.76   north
CS0          MX     1776.06, 1136.76  north
CS1          MX     2558.98, 1136.76  north
CS4          R0     2170.28, 605.46   spine
CS2          R0     1776.06, 74.16    south
CS3          R0     2558.98, 74.16    south
============ ====== ================= ==============

Every macro top is 0.8 um above a multiple of 6.9 um. Hard blockages fill the
two narrow gaps of the north row and the one of the south row, and a soft
blockage 50 um deep closes the mouth of the 300 um gap on the spine. The
scan pins sit on the south edge under that gap's x range.

Timing
------

Slow corner, ideal clocks, worst data slack of each unit, from the last of
two runs on the same inputs:

============== ================ ====================
Unit           Global placement Detailed placement
============== ================ ====================
line_store     +0.032 ns        +0.313 ns
reconstruct    +0.422 ns        +0.411 ns
control        +0.522 ns        +0.523 ns
regression     +1.287 ns        +1.248 ns
statistics     +2.478 ns        +2.407 ns
coef_store     +3.346 ns        +3.353 ns
top (outputs)  +3.514 ns        +3.553 ns
============== ================ ====================

TNS was 0 at both stages. The run before it, with the same netlist and
settings, ended at +0.216 ns after global and +0.105 ns after detailed
placement, both on the reconstruction. Timing-driven global placement on six
threads does not repeat exactly, so differences under about 0.2 ns between
two runs mean nothing.

The worst paths after detailed placement:

::

    pix_in_valid -> u_line_store.line_memory[0].u_sram.wr_addr[6]$_DFFE_PN1P_
        19 stages, arrival 11.216 ns, slack 0.313 ns
    u_reconstruct.gradient_2[0][21]$_DFF_P_ -> u_reconstruct.projection[27]$_DFF_P_
        48 stages, arrival 11.366 ns, slack 0.411 ns (20 nand2_1, 12 nand2_2, 6 nand3_1)
    pix_in_valid -> u_control.u_line_timing.period[10]$_DFFE_PN1P_
        19 stages, arrival 11.053 ns, slack 0.523 ns
    u_regression.y1_24[12]$_DFF_P_ -> u_regression.h1_y1_high_25[24]$_DFF_P_
        37 stages, arrival 10.524 ns, slack 1.248 ns

The line store and control paths start at pix_in_valid, whose 5 ns input
budget leaves 7.2 ns for 19 stages of logic ahead of the first register.

Runtime on six threads: synthesis 1 to 2 minutes, floorplan 21 s, global
placement with scan stitching and repair 833 to 903 s, detailed placement
23 s. The whole of ``make place`` took 16 to 18 minutes.

Checks
------

Early sign-off on place_global.odb gave SIGNOFF PARTIAL with lock (2 of 2),
constrained (19 of 19), exceptions (3 of 3), sdc (21 of 21) and placement (2
of 2) passed, in 2 min 10 s. check_floorplan passed all seven checks on both
place_global.odb and place.odb:

::

    PASS utilization      45.94% of the core (2383229 um2 in 5188126 um2), target 46.0% +- 0.5
    PASS outline          die 3253.12 x 1626.56, core 3232.88 x 1604.80 at (10.12, 10.88)
    PASS macros           4/1/2 in the north row (MX), spine and south row (R0), tops on the grid, 60 um apart
    PASS keep-outs        4 gaps covered (north/100/hard, north/300/soft, north/100/hard, south/100/hard)
    PASS pin-sides        125 ports on their sides
    PASS scan-chains      8 chains (0:739 1:739 2:739 3:739 4:739 5:739 6:735 7:126), one clock each, ...
    PASS routing-layers   signals and clocks on met1 to met4, signal ports at most met4

runs/layout_placed.png shows the placed cells coloured by unit. Statistics
sits at the west end of the spine, regression in the middle down to the south
edge, reconstruction and the coefficient store around CS4, and the register
port in the wide gap under its pins.

Congestion
----------

A global route of the earlier run's place.odb outside the flow (met1 to
met4, adjustments of 0.45, 0.35, 0.10 and 0.10) took 83 s and left no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            541013        112423           20.78%             0 /  0 /  0
    met2            539475        107194           19.87%             0 /  0 /  0
    met3            580198         43277            7.46%             0 /  0 /  0
    met4            365272         21217            5.81%             0 /  0 /  0

With the routed parasitics the worst slack fell to -1.19 ns (TNS -22.67 ns),
all of it in the reconstruction's projection, energy and quotient registers.
Its projection path took 12.96 ns instead of 11.62 ns: every stage is
10 to 15% slower, because the routed nets carry 20 to 40% more capacitance
than the placement estimate on met1 gives them. The placement figures above
are therefore optimistic by about 1.3 ns on long paths.

Not judged here: hold (the clocks are ideal until the tree), the crossings
check, and detailed routing.

Starting point
--------------

Every run here started from commit 8dc8adba79d7, which set the radius to 1.
The flow of run place_first and its two fixes were still uncommitted and went
into commit e5c180ea9135. Commit e3a5d2695162 came between the two, and
which of these runs had it checked out, if any, is not recorded. It changes
the bench and the test cases only, so no input of the flow differs.

The runs differ as follows:

* In the first run (+0.189 ns after global and +0.424 ns after detailed
  placement) the mapped cells kept Yosys's internal names through
  flattening, so they did not carry their unit's instance name.
* From the second run on, synthesis gave the mapped cells public names
  before flattening (flow/synth.tcl), a change that went into e5c180e. The
  third run repeated the second on the same inputs.
* The global route of the second run's place.odb ran from a script outside
  the flow. Its layer adjustments went into the global route stage in commit
  5adda47e043d, and the script itself was never committed.
