Run closure7: SIGNOFF PASS
==========================

A clean ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh
clone of commit 45bb2c6, with ``build/`` empty. It is the flow of run
closure6 with the two fixes made after it: repeaters on the long wires of
a slow net whose driver has no larger size (commit 5b7e6bf) and the clock
balance target at the 99th percentile of the register arrivals (commit
d92769e). Before the sign-off step its views were copied into the clone's
``views/``, as ``make release-views`` does, and the clone was brought to
commit 1359797, which only removes the two pending rows of the clock class
(the ECO had left no clock pin over 150 ps at tt). No flow input differs
between the two commits.

5,396 s in all (1 h 30 min): 61 minutes to the views, 23 for the sign-off
command on sky130, and 6 for the IHP checks and our own. The sign-off
command gives SIGNOFF PASS on ``chiayi_de``, and every one of our checks
passes. Its views, sign-off figures (``runs/signoff.csv``) and routed
picture (``runs/layout_routed.png``) are committed, and it replaces run
closure5 as the reference database.

============== ======= ========= ========== ========= ======== ==========================================
Stage          Seconds Setup ss  Hold       Cells     Overflow Note
============== ======= ========= ========== ========= ======== ==========================================
place_global   708     +1.067    +0.052     66,751
cts            390     +0.720    +0.026     68,752             balance target 5.434 ns, 4 passes
route_global   189     +0.027    +0.051     71,049    0        no slew or capacitance miss
route_detail   1,412                                           clean; antennas 54, 3, 0 nets
eco            688     +0.504    +0.031     71,259             two rounds, 4 repeaters on one net
final          65      +0.504    +0.031     71,259
============== ======= ========= ========== ========= ======== ==========================================

::

    eco round 0: setup 0.504 ns, hold 0.008 ns, 17 slew and capacitance misses, 0 clock pins over 0.150 ns at tt
    [INFO FLW-0118] ECO slew repair: 5 of 5 drivers of slow nets resized.
    eco round 1: setup 0.504 ns, hold 0.030 ns, 12 slew and capacitance misses, 0 clock pins over 0.150 ns at tt
    [INFO FLW-0118] ECO slew repair: 0 of 1 drivers of slow nets resized.
    [INFO FLW-0117] Repeaters: 4 on 1 nets with loads beyond 250 um.
    eco round 2: setup 0.504 ns, hold 0.031 ns, 0 slew and capacitance misses, 0 clock pins over 0.150 ns at tt
    eco electrical: 0 slew, 0 capacitance misses; worst SRAM input slew 0.594 ns at u_coef_store.g_memory[2].u_memory.u_macro/addr1[2]

Sign-off
--------

Every verdict line of the sign-off step, in the order printed::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  bench        15 of 15 items passed, 86 s
    PASS  crossings    7 of 7 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  placement    4 of 4 items passed, 242 s
    PASS  gatesim      22 of 22 items passed, 245 s
    PASS  antenna      1 of 1 items passed, 249 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  macros       7 of 7 items passed, 275 s
    PASS  parasitics   3 of 3 items passed, 306 s
    PASS  electrical   19 of 19 items passed, 309 s
    PASS  corners      12 of 12 items passed, 311 s
    PASS  slack        45 of 45 items passed, 312 s
    PASS  power        4 of 4 items passed, 314 s
    PASS  clocks       16 of 16 items passed, 374 s
    PASS  constrained  19 of 19 items passed, 374 s
    PASS  sdc          21 of 21 items passed, 375 s
    PASS  exceptions   3 of 3 items passed, 375 s
    PASS  ir           2 of 2 items passed, 405 s
    PASS  routing      6 of 6 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  lvs          10 of 10 items passed, 768 s
    PASS  rtl          7 of 7 items passed, 836 s
    PASS  drc          3 of 3 items passed, 1377 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chiayi_de: 29 passed; not applicable: lock, frozen, levels, faults, record

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 49 s
    OPEN  gatesim      11 of 12 items passed, 101 s
    SIGNOFF PARTIAL chiayi_de_ihp (not signed off): 2 passed; open: gatesim; not applicable: lock; ...

The lock is not applicable in a clone outside the project's working
folder; ``signoff lock`` was run in the working folder at the commit that
lands these records. The IHP reference is synthesized only, so its
``gatesim`` item on a layout netlist stays on the pending list, as before.
Notes that the command printed: equivalence and the RTL check compare with
``scan_en`` and ``scan_mode`` at 0 and leave the scan outputs out, 579 of
16,765 compare points rest on 20,000 random cycles, the SRAM is a black box
in LVS, density was not checked in DRC, and four mutants survive in the
default draw (listed in the verification document, Mutants).

Our checks::

    SCAN FLUSH PASS                      (8 chains, 755 x 7 and 126 flops)
    FOUR-STATE PASS                      (RTL, 412 checks)
    FOUR-STATE PASS                      (layout netlist, 412 checks)
    ACCEPT PASS on build/chiayi_de/handoff
    check_floorplan: all passed          (utilization 46.08%)
    capture order: PASS, lead of 0.2 ns required
    clock report: PASS

========================================= ============================ ============================
Figure                                    closure6                     closure7
========================================= ============================ ============================
setup at ss (func)                        +0.524 ns                    +0.511 ns
hold at ff / tt                           +0.038 / +0.071 ns           +0.030 / +0.046 ns
slew misses at ss                         19 on two nets, up to 0.836  0
clock pin slew at tt                      114.2 ps, none over          117.8 ps, none over
port register skew at ss                  0.607 ns                     0.171 ns
``pix_clk`` spread at ss / ff (ours)      0.836 / 0.300 ns             0.420 / 0.159 ns
power at tt, workload                     132.5 mW                     133.0 mW
IR drop                                   0.047%                       0.047%
========================================= ============================ ============================

What the run shows
------------------

* Both fixes held in a clean run. The ECO put repeaters on one net and left
  no slew or capacitance miss after two rounds. With the balance target at
  the 99th percentile, the SRAM capture registers no longer set the port
  skew (0.171 ns against 0.5), and our spread fell from 0.836 to 0.420 ns
  at ss.
* Setup at global route was +0.027 ns, close to the bar, as in the trial on
  run closure6's placement (+0.025 ns). Extraction gives it back (+0.504 ns
  after the ECO), as in every run since closure3.
* Hold at ff (+0.030 ns) and at tt (+0.046 ns) is the thinnest margin of
  the run. It rests on the SRAM address path, whose model is typical only,
  so the tt figure is an estimate.
* Global placement does not repeat exactly between runs at a fixed thread
  count, so another clean run gives figures that differ a little from
  these.

Release
-------

``signoff run signoff/chiayi_de.toml --release`` was then run on the same
database and views (1,531 s on eight cores). The release bars add the
comparison of the run's figures with ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        45 of 45 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 413 s
    PASS  electrical   19 of 19 items passed, 344 s
    PASS  drc          3 of 3 items passed, 1531 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chiayi_de: 30 passed; not applicable: lock, frozen, levels, faults

Every other check passed as in the sign-off step above. Lock was not
applicable in the clone, and ``signoff lock`` passed in the working folder.
