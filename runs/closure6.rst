Run closure6: clock pin slew closed, two new misses
===================================================

A clean ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh
clone of commit e46eb1c (the flow of run closure5 with the balance leaf
buffers grouped as leaf clusters and the ECO repair of clock pin slew). Its
views were copied into the clone's ``views/`` before the sign-off step, as
``make release-views`` does. 4,859 s in all: 57 minutes to the views, the
rest for the sign-off steps. Its views and sign-off figures were not
committed, since run closure5 stays the better database.

============== ======= ========= ========== ========= ======== ==========================================
Stage          Seconds Setup ss  Hold       Cells     Overflow Note
============== ======= ========= ========== ========= ======== ==========================================
place_global   725     +0.741    +0.052     66,714
cts            372     +0.282    +0.022     68,570             185 balance leaf buffers on branch nets
route_global   186     +0.000    +0.048     70,906    0        no slew or capacitance miss
route_detail   1,452                                           clean; antennas 62, 3, 0 nets
eco            385     +0.517    +0.039     71,077             round 2 touched nothing
final          65      +0.565    +0.028     71,077
============== ======= ========= ========== ========= ======== ==========================================

::

    eco round 0: setup 0.517 ns, hold 0.017 ns, 33 slew and capacitance misses, 0 clock pins over 0.150 ns at tt
    [INFO FLW-0118] ECO slew repair: 3 of 5 drivers of slow nets resized.
    eco round 1: setup 0.517 ns, hold 0.039 ns, 19 slew and capacitance misses, 0 clock pins over 0.150 ns at tt
    [INFO FLW-0118] ECO slew repair: 0 of 2 drivers of slow nets resized.
    eco round 2: 0 nets touched, 0 wires removed

Sign-off
--------

::

    FAIL  electrical   17 of 19 items passed, 236 s
            fail slew/func/ss_100C_1v60: 19 pins over; worst u_coef_store.g_memory_0_.u_memory.u_macro_din0_6__buffer72/A 0.836 ns (at most 0.75), ANTENNA_1835/DIODE 0.8359 ns (at most 0.75)
    FAIL  clocks       15 of 16 items passed, 299 s
            fail port_skew/func/ss_100C_1v60/pix_clk: 0.60678 ns (at most 0.5), u_coef_store.g_memory[2].u_memory.rd_data[7]$_DFF_P_/CLK at 5.321, mean 4.715; 2 of 159 port registers over
    SIGNOFF FAIL chiayi_de (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, levels, faults, record

========================================= ============================ ============================
Figure                                    closure5                     closure6
========================================= ============================ ============================
setup at ss (func)                        +0.297 ns                    +0.524 ns
hold at ff / tt                           +0.029 / +0.058 ns           +0.038 / +0.071 ns
slew misses at ss                         0                            19 on two nets, up to 0.836 ns
clock pin slew at tt                      154.0 ps, 9 pins over        114.2 ps, none over
port register skew at ss                  0.220 ns                     0.607 ns (SRAM capture registers)
``pix_clk`` spread at ss / ff (ours)      0.814 / 0.275 ns             0.836 / 0.300 ns
power at tt, workload                     131.7 mW                     132.5 mW
========================================= ============================ ============================

Our checks: scan flush, four-state on the RTL and the layout netlist, the
acceptance of the views, the floorplan targets and the capture order pass;
the clock report fails on the spread at ss alone.

Causes and fixes
----------------

* Slew. Both nets are driven by a buf_16 that repair at global route had put
  on a long wire, and routed over about 500 um (318 x 503 um with 18 loads,
  most of them antenna diodes, and 491 x 449 um with 2). The ECO stage could
  only resize drivers, and a buf_16 has no larger size. It now puts
  repeaters on the long wires of such a net, as the clock tree stage does
  for clock nets (buf_8, every 250 um, loads grouped within 150 um; commit
  5b7e6bf). On this run's routed database the stage put 8 repeaters on the
  two nets and ended round 1 with no slew or capacitance miss, setup
  +0.517 ns and hold +0.039 ns. That trial, run eco_repeat in the run table,
  started from commit f42afcadf394 with the change of commit 5b7e6bf
  uncommitted in flow/eco.tcl, flow/chiayi_de/eco.tcl and flow/trees.tcl.
* Port skew and spread. The latest registers are the SRAM capture registers,
  behind their capture gate and a tree of two levels below it. They are 4%
  of the registers, so the balance target at the 95th percentile
  (5.211 ns at ss in the tree stage) left them above it. The target is now
  the 99th percentile (commit d92769e). On this run's placement, built
  again from the tree stage to global route on six threads:

  ======================================== ================== ==================
  Global route                             closure6           99th
  ======================================== ================== ==================
  balance target at ss                     5.211 ns           5.673 ns
  ``pix_clk`` spread at ss / ff            0.728 / 0.299 ns   0.439 / 0.178 ns
  latest register after the mean at ss     0.550 ns           0.258 ns
  setup WNS at ss                          +0.000 ns          +0.025 ns
  slew and capacitance misses              0                  0
  clock pin slew at tt                     134 ps             134 ps
  ======================================== ================== ==================

  That trial, run balance99 in the run table, changed only
  ``clock_balance_percentile`` in flow/chiayi_de/clock.tcl, from 0.95 to
  0.99. We give commit f42afcadf394 as its start, the last commit that
  certainly came before it. The trial ran after the sign-off's clock check
  of this run and before commit d92769e, and commit 5b7e6bf was made in that
  time. Whether the trial had it checked out is not recorded. That commit
  changes the tree stage only by moving the clock repeaters into a shared
  procedure, with the same result.

Neither fix has been through a clean run.
