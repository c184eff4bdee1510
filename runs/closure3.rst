Run closure3: balanced leaves and the west channel, stopped at detailed route
============================================================================

A clean ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh
clone of commit 00ba100, which brought two changes over run closure2: narrow
macro gaps of 70 um, so that LS0 stands 30 um from the core's west edge, and
a clock balance that delays a branch net's early registers behind a leaf
buffer of their own instead of delaying the branch driver. The global route
stage found a read-data net of CS4 sent far round the macro, so the run was
stopped 34 minutes into detailed routing and the router setting below was
tried on its clock tree database.

Stages
------

============== ======= ========= ========== ========= ======== ==========================================
Stage          Seconds Setup ss  Hold       Cells     Overflow Note
============== ======= ========= ========== ========= ======== ==========================================
place_global   722     +0.695    +0.052     66,758
cts            365     +0.515    +0.025     68,642             31 clock repeaters, balance in 3 passes
route_global   252     -0.364    +0.044     70,814    0        1 capacitance miss, CS4 ``dout1[16]``
route_detail                                                   stopped
============== ======= ========= ========== ========= ======== ==========================================

The clock balance now converges without stacking delay cells::

    [INFO FLW-0114] Clock balance of pix_clk, pass 1: target 5.332 ns, 139 leaves of 369 delayed, 145 branch nets given leaf buffers.
    [INFO FLW-0114] Clock balance of pix_clk, pass 2: target 5.332 ns, 173 leaves of 369 delayed, 1 branch nets given leaf buffers.
    [INFO FLW-0114] Clock balance of pix_clk, pass 3: target 5.332 ns, 56 leaves of 369 delayed, 0 branch nets given leaf buffers.

Our clock report on the tree stage's database (placement estimates) gives a
``pix_clk`` spread of 0.372 ns at ss and 0.146 ns at ff, against 1.015 and
0.384 ns in the channel trial of runs/floorplan_channel.rst and 0.580 and
0.221 ns (extracted) in run closure2. Clock pin slew at tt is 121 ps.

Cause of the global-route miss
------------------------------

::

    Startpoint: u_coef_store.g_memory[4].u_memory.u_macro (falling edge-triggered flip-flop clocked by pix_clk)
    Endpoint: u_coef_store.g_memory[4].u_memory.rd_data[16]$_DFF_P_
         1    0.132    0.072    1.232   15.483 v u_coef_store.g_memory[4].u_memory.u_macro/dout1[16]
         1    0.019    0.106    0.311   15.794 v wire14839/X (sky130_fd_sc_hd__buf_2)
         ...six more wire buffers...
                                        -0.364   slack (VIOLATED)

The capture register sits 12 um above the pin, yet the net's guides ran
316 um east along the macro edge and back, 738 um in all. The macro blocks
every track that crosses the gcell row holding its edge, and the router
adds one track across the edge at each pin. The row itself is empty of
cells, so other nets used it as a lane along the macro and took the pins'
tracks. In the first global route ``u_reconstruct.result[6]`` held the
track of ``dout1[23]``; after the repair round the incremental route sent
``dout1[16]`` round. The same kind of detour was seen on CS4 ``dout1[3]`` in
the channel trial and on ``dout1[12]`` in an earlier tree trial.

Fix
---

Before global routing, travel along the gcell row at each macro edge is
closed over the span of that edge's pins (horizontal layers for the top and
bottom edges, vertical layers for the sides), so each pin leaves straight
away from its macro. The router keeps the outer gcells of a region at full
capacity when the reduction is 100%, so each region reaches one gcell
beyond the row on every side; a region of one row had no effect at all.

Global route of the same tree-stage database, eight threads:

========================================== ============ ===============
Global route                               closure3     pin rows closed
========================================== ============ ===============
pin nets routed over 150 um beyond direct  2 of 637     1 of 637
setup WNS at ss                            -0.364 ns    +0.064 ns
hold, ss tt ff                             +0.044 ns    +0.050 ns
overflow                                   0            0
slew misses                                0            0
capacitance misses                         1            0
worst SRAM input slew                      0.551 ns     0.420 ns
wirelength                                 2,957,436 um 2,971,761 um
``pix_clk`` spread at ss / ff              not run      0.505 / 0.198 ns
clock pin slew at tt                       not run      133 ps
========================================== ============ ===============

The net left over 150 um is CS4 ``clk0``, whose leaf net also reaches
other sinks. Antenna repair at global route left 3 nets to the detailed
router, against 2 before. The fix went into commit 47dec72, and run
closure4 starts from it.

This trial is run pin_rows in the run table. It started from commit
00ba100b2591, the commit of this run, with the fix uncommitted: the
procedure ``close_macro_pin_rows`` in flow/trees.tcl and its call before
global routing in flow/route_global.tcl. No commit came between 00ba100 and
47dec72.
