Clock tree and global route
===========================

This run takes the placed design of the radius-1 run (66,483 cells, +0.313 ns
at ss with ideal clocks) through the clock tree, timing repair at both
corners and global routing with antenna repair. Both stages were run with
``make cts`` and ``make route_global`` on six threads. The build folder held
only place.odb and synth.v, so make was told to take place.odb as it stands
(``-o build/chiayi_de/place.odb``). The tree stage ran twice on the same
inputs, 187 s and 237 s, with identical figures.

Clock tree
----------

The tree builder found 14 clock nets: pix_clk, reg_clk and the twelve gated
nets behind the clock gates of the units and the SRAM wrappers. It made 618
clock buffers and 58 delay buffers for latency balancing, with three to five
buffers from the port to a register. It placed the clock gates and the
macros' clk0 pins on its macro tree.

Two traps of the closing notes were avoided from the start. The tree has no
non-default rules (``-apply_ndr none``), so neither GRT-0183 nor ODB-0445
appeared. The run-time copy of the SRAM Liberty kept RSZ-0090 away. Tie cells
keep one site free on each side before every legalization.

SRAM read clock
---------------

The capture register of each wrapper is clocked through its clock gate
(sdlclkp_1), which adds about 1.5 ns at ss to the leaf arrival. Left on the
tree, clk1 would arrive well before the capture register's clock. We checked
this on the final CTS database with clk1 put back on the gate's leaf net
without delay:

::

    u_coef_store.g_memory\[0\].u_memory.u_macro  slow  5.031  6.556  -1.525  32  FAIL
    u_coef_store.g_memory\[0\].u_memory.u_macro  fast  1.938  2.484  -0.545  32  FAIL
    capture order: FAIL (14), lead of 0.2 ns required

clk1 is therefore disconnected before the tree is built. Afterwards it is
connected to the leaf net of its wrapper's clock gate, and clock delay cells
(clkdlybuf4s50_2) are inserted ahead of it at the pin until the lead is at
least 0.35 ns (0.2 ns plus a guard of 0.15 ns) at both corners. Each macro took
three cells. The fast corner binds.

Moving clk1 late costs hold on the read address and chip select. Before
repair the worst hold slack was -1.20 ns at ss and -0.47 ns at ff, and hold
repair inserted 473 buffers. Note that the odb edit must be followed by
``estimate_parasitics`` before ``insert_buffer``, or it stops with EST-0104.

The capture order is checked by our own script at the end of each stage and
on its own with ``make capture-order TREE_ODB=...``. It takes the early clk1
arrival from the setup check on addr1[0] and the late capture register
arrival from the hold check on each register's D, at each corner. A macro
that cannot be measured fails.

======================= ================= ================= =============== ===============
Database (parasitics)   clk1, ss (ns)     capture, ss (ns)  lead, ss (ns)   lead, ff (ns)
======================= ================= ================= =============== ===============
cts.odb (placement)     7.42 to 7.73      6.35 to 6.69      0.99 to 1.11    0.36 to 0.42
route_global.odb (GRT)  7.48 to 7.84      6.40 to 6.76      1.00 to 1.10    0.36 to 0.41
clk1 without delay      4.82 to 5.10      6.32 to 6.63      -1.57 to -1.46  -0.58 to -0.50
======================= ================= ================= =============== ===============

Run on its own (``make capture-order``), the check also passed on
route_global.odb with placement estimates, with leads of 0.37 to 0.41 ns at ff.

Global route
------------

The layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4 are set in
the global-route stage only. The router needed 18 extra iterations and ended
without overflow in 2 min 3 s:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            540965        113323           20.95%             0 /  0 /  0
    met2            539475        107066           19.85%             0 /  0 /  0
    met3            580198         51155            8.82%             0 /  0 /  0
    met4            365272         25324            6.93%             0 /  0 /  0
    Total          2025910        296868           14.65%             0 /  0 /  0

Antenna repair took the violations from 703 to 12 in five rounds, with 386
jumpers and 1,206 diodes. check_antennas still reports five nets, all on SRAM
inputs (addr0[8] and clk0 of CS2, addr0[5] of CS3, din0[25] and din0[27] of
LS1).

With global-route parasitics the worst setup slack fell from +0.10 to
-0.94 ns (81 endpoints), in the reconstruction's projection registers as in
the earlier experiment. Repair at global route resized 134 cells, inserted
14 buffers and 39 hold buffers and cloned four gates, and ended at -0.148 ns.

::

    u_reconstruct           -0.150  u_reconstruct.projection[23]$_DFF_P_/D
    u_control                0.000  u_control.u_line_timing.period[6]$_DFFE_PN1P_/D
    u_regression             0.030  u_regression.h1_y1_high_25[24]$_DFF_P_/D
    u_line_store             0.230  u_line_store.line_memory[0].u_sram.wr_addr[6]$_DFFE_PN1P_/D

Figures
-------

Worst slack of pix_clk in ns (the other groups are better). TNS is that of
the slow corner.

============================= ======== ======== ======== ======== ========
Point                         setup ss hold ss  setup ff hold ff  TNS ss
============================= ======== ======== ======== ======== ========
placement, ideal clocks       +0.313   .        .        .        0
tree built, before repair     -0.00    -1.20    +4.36    -0.47    .
after CTS repair (cts.odb)    +0.10    +0.16    +4.34    +0.03    0
global route, before repair   -0.94    +0.03    .        +0.00    .
after repair (route_global)   -0.15    +0.10    +4.06    +0.05    -0.466
============================= ======== ======== ======== ======== ========

Clock latency from report_clock_latency (registers and macro pins together):

============================== =============== =============== =========
Clock and point                ss (ns)         ff (ns)         reg_clk ss
============================== =============== =============== =========
pix_clk, cts.odb               5.19 to 8.54    1.99 to 3.25    1.52 to 1.73
pix_clk, route_global.odb      5.18 to 8.67    1.99 to 3.30    1.39 to 1.60
============================== =============== =============== =========

The upper end is always a macro's clk1 behind its delay cells. The clk0 pins
hang on the macro tree with the clock gates. report_clock_skew gives 3.53 ns
at ss for pix_clk, which is the clock gate of the statistics unit against its
enable register, and 0.21 ns for reg_clk.

=============== ====== ========= ======= ========== ======= ==========
Stage           Time   Cells     Area    WNS ss     Hold    Overflow
=============== ====== ========= ======= ========== ======= ==========
cts             187 s  68,010    483,282 +0.096     +0.028  .
route_global    703 s  71,122    491,982 -0.148     +0.050  0
=============== ====== ========= ======= ========== ======= ==========

Open points
-----------

* Setup misses at global route by 0.15 ns in the reconstruction. The RTL fix
  of that path is pending, and it should be judged again at global route.
* Five antenna violations remain on SRAM inputs after five rounds.
* Insertion delay at ss is 5.2 ns, about 40% of the period, through the
  clock gates of the macro tree. Register skew alone was not measured.
* Hold at ff ended 0.02 ns short of the 0.05 ns margin after the tree.
* Legalization moved one cell by 216 um after the tree. We did not look at
  which one.
* A first version of the capture-order target depended on the database, and
  running it on cts.odb rebuilt every stage from synthesis in the build folder
  (place -0.462 ns with ideal clocks, then cts +0.192 ns and hold -0.029 ns).
  That rebuilt cts.odb now sits beside a route_global.odb of the earlier
  placement, so the two must be regenerated together. The figures above are
  from the earlier placement. The target no longer has a prerequisite.
* Detailed routing, extraction and sign-off were not run. The crossings and
  clock checks of sign-off are unchecked.
