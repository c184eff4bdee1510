Run closure5: electrical closed, one leaf buffer over the clock pin slew
=======================================================================

A clean ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh
clone of commit 827b75d (the flow of run closure4 with the ECO stage's
detailed-route retry). The flow reached GDS and the views in 56 minutes.
Its sign-off step was stopped five minutes in, because the views had not been
copied into the clone's ``views/`` (the copy named a wrong folder, so the
rebuilt check failed) and ``signoff/pending`` still listed the electrical
item, which a passing check would have made stale. The views of this run
were committed unchanged and the row removed in commit 2fb3887, the clone was
brought to that commit, and ``make signoff`` was run again in the same clone.
It found every flow stage up to date and ran the sign-off steps (1,371 s).

Stages
------

============== ======= ========= ========== ========= ======== ==========================================
Stage          Seconds Setup ss  Hold       Cells     Overflow Note
============== ======= ========= ========== ========= ======== ==========================================
place_global   739     +0.692    +0.052     66,791
cts            373     +0.461    +0.019     68,558
route_global   211     -0.002    +0.047     70,949    0        no slew or capacitance miss
route_detail   1,436                                           clean; antennas 68, 4, 0 nets in 2 rounds of 5
eco            344     +0.448    +0.030     71,140             1 round: 2 drivers resized, 5 hold buffers
final          64      +0.448    +0.030     71,140
============== ======= ========= ========== ========= ======== ==========================================

::

    eco round 0: setup 0.448 ns, hold 0.005 ns, 13 slew and capacitance misses
    [INFO FLW-0118] ECO slew repair: 2 of 2 drivers of slow nets resized.
    eco round 1: setup 0.448 ns, hold 0.030 ns, 0 slew and capacitance misses

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed, 281 s
    PASS  slack        45 of 45 items passed, 282 s
    FAIL  clocks       14 of 16 items passed, 338 s
            fail slew/func/tt_025C_1v80: 154.02 ps (at most 150), u_coef_store.column[0]$_DFF_PN0_/CLK; 9 of 5411 pins over
    PASS  lvs          10 of 10 items passed, 684 s
    PASS  drc          3 of 3 items passed, 1166 s
    SIGNOFF FAIL chiayi_de (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, levels, faults, record

Lock is not applicable in a clone outside this checkout's own folder, which
has no copy of the locked limits beside it; ``signoff lock`` passes in the
checkout. The IHP run gave gatesim OPEN under its pending row, as before.

========================================= ============================ ============================
Figure                                    closure2                     closure5
========================================= ============================ ============================
setup at ss (func)                        +0.593 ns                    +0.297 ns (pixel input port)
hold at ff / tt                           +0.030 / +0.085 ns           +0.029 / +0.058 ns
slew and capacitance misses               16 slew (LS0 ``clk0`` 1.32)  0
worst SRAM input slew at ss               not read                     0.473 ns (CS2 ``addr1[5]``)
clock pin slew at tt                      121.7 ps                     154.0 ps, 9 pins over
port register skew at ss                  0.275 ns                     0.220 ns
``pix_clk`` spread at ss / ff (ours)      0.580 / 0.221 ns             0.814 / 0.275 ns
IR drop                                   0.047%                       0.047%
power at tt, workload                     131.1 mW                     131.7 mW
mutants                                   29 of 30, 17 of 20           29 of 30, 17 of 20
========================================= ============================ ============================

Our checks: scan flush, four-state on the RTL and the layout netlist, the
acceptance of the views, the floorplan targets and the capture order pass.
The clock report fails twice: the clock pin slew above, and the ``pix_clk``
spread at ss, 0.814 ns against 0.8, whose latest register (5.323 ns) is one
of the same nine.

Cause
-----

All nine pins hang on one buffer of the clock balance,
``balance_leaf_1_clknet_leaf_50_pix_clk_regs13788``, a clkbuf_8 that the
balance put on the registers of a branch net (244 ps at ss). The balance
placed one buffer for all of a branch net's early registers, which can lie
up to 200 um apart, where the leaf clusters hold 20 registers within 120 um.

Fix
---

Commit e46eb1c. The balance groups a branch net's early registers as the
leaf clusters are grouped, each group behind its own buffer. The ECO stage
also reads the clock pin slew at tt on the extracted loads and resizes the
leaf drivers of pins over 150 ps, in the same rounds as the data nets. On
this run's routed database that found the nine pins and resized their one
driver::

    eco round 0: setup 0.448 ns, hold 0.005 ns, 13 slew and capacitance misses, 9 clock pins over 0.150 ns at tt
    [INFO FLW-0121] ECO clock pin slew repair: 1 of 1 leaf drivers resized.

That trial is run eco_clock in the run table. It started from commit
5c044eda9723 with the ECO part of the fix uncommitted: ``slow_clock_pins``
and ``upsize_clock_leaves`` in flow/eco.tcl and ``eco_clock_slew_ns`` in
flow/chiayi_de/eco.tcl. It ran the ECO stage alone, so the balance change of
commit e46eb1c took no part in it.
