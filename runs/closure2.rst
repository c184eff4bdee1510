Run closure2: clean sign-off with hold and clocks closed
=========================================================

One ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone
of commit 1a3bbcb with an empty build folder. It took 10,941 s (3 h 2 min).
Before its sign-off step the clone was brought to commit b3c6537, which
changes only documents, run records and the pending list (the three rows of
run closure taken out), and its ``views/`` got the three timing models that
its own views step had just written, as ``make release-views`` does. Those
models are committed unchanged in commit 06c0cee. No flow input changed, so
every stage is the one that a clean run of that commit rebuilds.

The flow is the one of runs/clock_wires.rst: hold and setup repaired with
ss, tt and ff loaded from the clock tree on, clock repeaters on wires over
500 um, the read clock chains laid from the capture gate to ``clk1``, leaf
clusters of 20 registers within 120 um.

Stages
------

============== ======= ========= ========== ========= ======== =====================================
Stage          Seconds Setup ss  Hold       Cells     Overflow Note
============== ======= ========= ========== ========= ======== =====================================
place_global   994     +0.964    +0.052     66,793             placement differs from run closure
cts            725     +0.463    +0.014     68,566             37 clock repeaters on 20 nets
route_global   757     +0.063    +0.049     71,070    0        1 slew miss (LS0 ``clk0``, 0.98 ns)
route_detail   2953                                            clean after 7 iterations; antennas 130, 4, 0 nets
eco            1792    +0.667    +0.029     71,324             extracted, 2 hold buffers, 16 slew misses left
final          134     +0.667    +0.029     71,324
============== ======= ========= ========== ========= ======== =====================================

Hold is over ss, tt and ff from the tree on. Detailed routing took 49 min
against 62 in run closure, and antenna repair closed in its second round of
five.

Sign-off
--------

::

    FAIL  electrical   15 of 19 items passed, 652 s
            fail slew/func/ss_100C_1v60: 16 pins over; worst u_line_store.line_memory[0].u_sram.u_macro/clk0 1.322 ns (at most 0.75), ANTENNA_391/DIODE 0.7583 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 1 pins over; worst u_line_store.line_memory[0].u_sram.u_macro/clk0 0.9125 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 658 s
    PASS  clocks       16 of 16 items passed, 811 s
    PASS  drc          3 of 3 items passed, 2631 s
    SIGNOFF FAIL chiayi_de (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PARTIAL chiayi_de_ihp (not signed off): 2 passed; open: gatesim; not applicable: lock; ...

The lock is N/A because the clone has no lock beside it (``signoff lock``
passes in the repository). Every other check passed: DRC and LVS clean,
equivalence, the bench on RTL and both netlists, coverage 99.2% of lines
and 98.2% of branches, mutants 29 of 30 and 17 of 20, IR drop 0.047%,
power 131.1 mW at tt (65.8 mW in the SRAMs, an estimate). Our own checks
all passed: scan flush through all eight chains, four-state on the RTL and
the layout netlist (0 of 412 unknown), acceptance of the views at every
corner, the floorplan targets, the capture order and the clock report.

================================ ================== ==================
Item                             run closure        run closure2
================================ ================== ==================
setup at ss                      +0.543 ns          +0.593 ns
hold at tt                       **-0.025 ns**      +0.085 ns
hold at ff                       +0.030 ns          +0.030 ns
clock pin slew at tt             **166 ps** (215)   122 ps (0)
port registers from the mean     0.305 ns           0.275 ns
``pix_clk`` spread, ss / ff      0.726 / 0.226 ns   0.580 / 0.221 ns
latest register at ss            5.28 ns            5.28 ns
slew pins over at ss             **17**             **16**
worst slew at ss                 1.416 ns           1.322 ns
capacitance misses               0                  0
cells                            71,277             71,324
elapsed                          10,601 s           10,941 s
================================ ================== ==================

Open
----

The electrical class stays open, now on one cause and one data fault:

* The LS0 write clock. LS0 stands flush with the core's west edge, and its
  port 0 pins face the 10 um strip between the macro and the die edge. The
  buffers of its other port 0 pins are legalized in the corner north of the
  macro and crowd the strip, so the router took the clock from its repeater
  north of LS0 round the macro and up the strip from the south, about 2 mm
  (runs/floorplan_channel.rst). The flow's slew repair skips clock nets, and
  the ECO stage has nothing for them. A channel west of LS0 removed the miss
  at global route in a trial, but that trial broke the ``pix_clk`` spread.
* Fifteen pins at 0.758 ns on two data nets (the CS4 ``csb0`` and
  ``addr1[8]`` buffers and their antenna diodes). The ECO stage's
  placement-estimate repair found none of them; the driver resizing of
  runs/eco_resize.rst mends both on this run's routing, and is committed
  after this run, so it has not yet been through a clean run.

signoff/pending lists the item with these causes. A partial run on the
closing build at commit 06c0cee, ``signoff run signoff/chiayi_de.toml --only
electrical,rebuilt`` with its own output folder, gives::

    PASS  rebuilt      4 of 4 items passed, 0 s
    SIGNOFF PARTIAL chiayi_de (not signed off): 1 passed; open: electrical; ...

so with the pending row every failing item of the full run is open, and the
full verdict would be SIGNOFF OPEN. The full run was not repeated. The figures of the README
come from this run. The ECO stage's log of the run was overwritten later
when a make target was started in the clone by mistake; the lines quoted
here were read from it before.
