Run closure4: the ECO stage stopped by a pin without access point
=================================================================

A clean ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh
clone of commit 47dec72, the first with the macro pin rows closed at global
route. It stopped in the ECO stage after 49 minutes, with no sign-off run.

============== ======= ========= ========== ========= ======== ==========================================
Stage          Seconds Setup ss  Hold       Cells     Overflow Note
============== ======= ========= ========== ========= ======== ==========================================
place_global   670     +0.691    +0.052     66,638
cts            367     +0.371    +0.030     68,425
route_global   167     -0.055    +0.050     70,498    0        no slew or capacitance miss; one path in the
                                                               reconstruction's projection
route_detail   1414                                            clean; antennas 57, 4, 0 nets
eco                                                            stopped in round 1 (DRT-1231)
============== ======= ========= ========== ========= ======== ==========================================

The global route was clean electrically, with the worst SRAM input slew at
0.594 ns. Detailed routing took 24 minutes, against 49 in run closure2.

The ECO stage found 25 slew misses of up to 0.768 ns on three nets in the
extracted routing and a hold miss of 0.021 ns. Its first round resized two
drivers and put in 12 hold buffers, legalized them, and then stopped in the
detailed route::

    eco round 0: setup 0.521 ns, hold -0.021 ns, 25 slew and capacitance misses
    eco round 1: 348 nets touched, 222 wires removed
    [ERROR DRT-1231] Pin u_control.u_output_markers.eof_delay\[38\]$_DFF_PN0_/RESET_B does not have access point
    Error: eco.tcl, 161 DRT-1231

The round removes and reroutes only the wires of the nets whose pins were
added, resized or moved, so the wires of every other net stay where they
were while the router looks for access points on the changed cells and their
neighbours.

Fix: the ECO stage catches the stop, removes the wires of the named pins'
nets, and routes again. If the same stop comes back, every wire routed over
the pins' cells is removed as well, and a third stop fails the stage. The
same stage now also closes the macro pin rows for its incremental global
routes (commits 19b0902 and 827b75d). Run on run closure4's routed database
with four threads, the stage hit the same stop, went on after removing one
wire, and ended in two rounds with setup +0.521 ns, hold +0.024 ns and no
slew or capacitance miss::

    [WARNING FLW-0120] Detailed route stopped on 1 pins without access points, 1 wires removed, attempt 2.
    eco round 1: setup 0.521 ns, hold 0.024 ns, 1 slew and capacitance misses
    eco round 2: setup 0.521 ns, hold 0.024 ns, 0 slew and capacitance misses

That trial is run eco_access in the run table. It started from commit
a2170ca66ff5 with the retry in flow/eco.tcl (``route_round``) uncommitted,
and that retry went into commit 19b0902. The commits after 47dec72 up to
a2170ca changed documents only, so its flow was that of this run with the
retry. Whether it also had the one line of commit 827b75d, which closes the
pin rows before each incremental global route of the ECO, is not recorded.
