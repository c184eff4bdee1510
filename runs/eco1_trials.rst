ECO 1 trials: routing and placing the change
============================================

Trials of the ECO's layout stages in a clone of commit beb3c49 (release 1.3's
final database from run rel13c copied into its build folder), with the
stage scripts as they stood at each step. Each trial decided a change to
the scripts, which commits 8745c7b and 8c02f2d and the placement change
after them hold.

Trial 1: one session, incremental global route
----------------------------------------------

The logic stage (cone copy, sweep, leaf copies, scan stitch, legalization)
ran in the same session as the routing, with the global router started in
incremental mode before the edits. The logic part worked: 817 cells added,
242 removed (134 gates and 108 antenna diodes), no base cell moved, 150
flops stitched in 15 groups, 260 clock and reset pins on 47 leaf copies of
31 leaves. The routing did not::

    [INFO FLW-0137] ECO: wires of 237 touched nets removed.
    Signal 11 received
     2# grt::GlobalRouter::updateDirtyRoutes(bool)
     3# grt::GlobalRouter::endIncremental(bool)

The sweep destroys nets, and the global router keeps a destroyed net among
its changed nets (a use-after-free, fixed upstream after the installed
version). Fix: the logic stage saves its database, and the routing runs in
a session of its own, in which no net is destroyed.

Trial 2: incremental global route in a fresh session
----------------------------------------------------

The route session started the incremental global route, marked each
touched net by taking one pin off and back on, and ran the detailed
router. The router stopped on a pin without an access point (DRT-1231,
``u_regression.sol_pipe[5]/RESET_B``, beside a new reset leaf copy), and
after the wires of its net were removed it ran on, with no convergence::

    [INFO DRT-0199]   Number of violations = 2013.
    [INFO DRT-0199]   Number of violations = 1474.     (round 11)
    [INFO DRT-0199]   Number of violations = 1378.     (round 16, stopped)

A short route of the same database with the violations written out showed
940 violations after round 1, 717 of them inside CS4, mostly shorts of
``u_reconstruct.p_delay[1][130]`` to ``[138]`` with the macro. Their guides
covered only the old part of each net. A separate test gave the cause::

    global_route -start_incremental
    (pin of u_reconstruct.p_delay[1][132] taken off and put back)
    global_route -end_incremental
    [INFO GRT-0009] rerouting 0 nets.

In a fresh session the global router has no routes to start from, so the
new connections had no guide, and the detailed router took them straight
through CS4. Fix: the touched nets lose their wires and the global router
routes every net without a wire (it leaves the routed ones alone). The
nets whose old li1 or met1 wires lie on a new cell lose their wires too
(``eco/blocked_nets.py``, 402 nets, 345 of them not touched otherwise).

Trial 3: global route of the unrouted nets
------------------------------------------

::

    [INFO FLW-0137] ECO: 1409 touched and blocked nets, wires of 582 removed.
    [INFO GRT-0014] Routed nets: 1409
    Total          1659935         30461            1.84%             2 /  2 /  6
    [INFO DRT-0199]   Number of violations = 0.

The closed macro pin rows left a few gcells over capacity (17 at the first
try, which stopped on GRT-0116), so the route allows congestion and the
detailed router settles it: 0 violations after a few rounds, in 397 s.
Then 57 gate pins broke the antenna rules, and ``repair_antennas`` crashed
on the database, in the routing session and again in a fresh one::

    [INFO GRT-0012] Found 75 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

Fix: the antenna stage places a diode beside each violating gate itself and
routes the net again. Three rounds took the pins from 57 to 6, 2 and 0,
with 65 diodes (857 s).

The frozen flow's ECO stage then read the extracted parasitics::

    eco round 0: setup -18.115 ns, hold 0.007 ns, 694 slew and capacitance misses, 0 clock pins over 0.150 ns at tt

The worst path runs from the coefficient store's new line copy through the
range clip to ``u_reconstruct.out_data[8]``, with nets of up to 0.137 pF on
o21ai_0, a21oi_1 and nand2_1 gates and slews of up to 6.5 ns. The
centroid placement had made 30 passes, moving all cells together, so the
25 levels of the clip between the line copy and the output register, 900
um apart, never spread out. The stage was stopped. Fix: each new cell is
moved in turn within a pass, with the base pins of its nets summed once,
for 400 passes.

Trial 4: cones beside their registers, repair on placement
----------------------------------------------------------

The centroid placement was changed twice and judged with placement
parasitics before routing. Moving each cell in turn for 400 passes left the
clip strung out (-5.3 ns, a nand2_1 on 0.126 pF). Weighting each gate's
output net four times its inputs did not help either (-5.7 ns): the cone
was still pulled towards its many inputs. The cone of each changed base
register (``out_data`` and ``cfg_rdata``) is now put at the centre of its
register group, with the new registers that feed only that cone (the
coefficient store's line copy of the range) and their own cones, and the
long wires fall on the cone's inputs, which registers drive.

That placement still missed by 9.5 ns, since the patched synthesis maps the
clip to about 20 levels of gates of the smallest drive. The logic stage now
runs ``repair_timing -setup`` on placement parasitics with every base cell
held (dont-touch), which sizes and buffers only new cells::

    [INFO FLW-0143] ECO: setup -9.549 ns with placement parasitics before repair.
    [INFO RSZ-0040] Inserted 26 buffers.
    [INFO RSZ-0051] Resized 22 instances: 22 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0144] ECO: setup -0.135 ns with placement parasitics after repair.
    [INFO FLW-0132] ECO: cells added: 841
    [INFO FLW-0132] ECO: base cells moved: 0

``repair_design`` was tried first and stopped on a base net whose loads are
held (RSZ-3006), so only ``repair_timing`` runs. The compact cones made the
routing harder: the detailed route of 1,121 nets went from 4,049
violations to 0 in 2,450 s (trial 3: 397 s), and 104 gate pins broke the
antenna rules (57 in trial 3). The detailed route after the first 104
diodes was still at 6 violations after 30 minutes.

The antenna stage took 3,120 s: 104, 12 and 4 gate pins in three rounds,
120 diodes, each round's detailed route ending at 0 violations. The frozen
flow's ECO stage then read the extracted parasitics::

    eco round 0: setup -9.536 ns, hold 0.011 ns, 1399 slew and capacitance misses, 0 clock pins over 0.150 ns at tt
    eco round 1: 883 nets touched, 830 wires removed

The worst path again runs from the stage-44 register ``u_reconstruct.result``
through the clip to ``out_data``. The routed nets are much longer than
placement estimated: ``result[8]`` drives 0.335 pF, and an o21ai_0 in the
register domain's decode 0.108 pF (5.7 ns of slew). The repair on placement
parasitics therefore held only before routing. What remains to try is a
placement that spreads the cones over free rows near their registers rather
than at one point, and repair with the router's global-route parasitics
before the detailed route. This trial's ECO stage was still running when
this record was written, and the ECO has not reached its sign-off.

Trial 5: electrical repair before routing
-----------------------------------------

The placement of trial 4 already showed the misses that routing gave: read
back with placement parasitics, its logic stage left 874 slew and 66
capacitance misses, with slews up to 8.3 ns on new nets of up to 1.7 mm
(the new registers of the register port and the line copies to the clip
at the east end). Its repair had run ``repair_timing`` only.
``repair_design`` with every base cell held stopped on the first net where
a buffer had to go before a held load (RSZ-3006, RSZ-3017). Trials on the
saved database of trial 4 gave the repair that the logic stage now runs
(``eco_repair_design`` in ``flow/eco_patch.tcl``):

* every net without a new cell is held as well: without that, repair
  began to buffer untouched base nets that miss only on placement
  estimates;
* a net that stops repair is held, and its new loads get a buffer of their
  own beside its driver (18 nets: base registers and the reset and scan
  enable nets that the new logic joins);
* ``repair_design`` in the same session passed over those buffers' nets (a
  fresh session found 94 slew misses on them), so each is repaired by
  name;
* a new driver of a net that still misses is sized up, and one of the
  largest size gets repeaters (one scan link, six buf_8).

On the database of trial 4 that took the misses to none and setup to
+0.364 ns with placement parasitics. The logic stage of trial 5 (commit
933e8b6, a 20% slew and capacitance margin and a 0.3 ns setup margin)::

    [INFO FLW-0143] ECO: setup -9.549 ns, 970 slew and 78 capacitance misses with placement parasitics before repair.
    [INFO FLW-0144] ECO: setup 0.277 ns, 0 slew and 0 capacitance misses with placement parasitics after repair.
    [INFO FLW-0132] ECO: cells added: 1289
    [INFO FLW-0132] ECO: base cells moved: 0

The repair costs 448 cells over trial 4, so the target of at most 1,000
cells added, set before the ECO from the patched synthesis, is missed
whatever the routing gives. The detailed route did not converge::

    [INFO FLW-0137] ECO: 1821 touched and blocked nets, wires of 522 removed.
    [INFO DRT-0199]   Number of violations = 1246.     (after 64 rounds)

974 shorts and 272 spacing misses, 616 of them on met1, 631 in 100 by 100
um at the clip beside ``out_data`` (x 3,100 to 3,200 um, y 800 to 900 um),
where about 490 new cells stand packed at their targets. The trial was
stopped there. Fix: new cells keep two free sites on each side at every
legalization of the ECO (``flow/chiayi_de_eco1/setup.tcl``).

Trial 6: free sites beside new cells
------------------------------------

With two free sites on each side of every new cell, and the detailed
route run again when it stops on a net whose pin it did not reach
(DRT-0206), the layout stages ran through. The logic stage reported
0.017 ns of setup slack and 5 slew and no capacitance misses on
placement parasitics after repair (FLW-0144), 1,327 cells added and no
base cell moved (FLW-0132). 1,852 touched and blocked nets were
rerouted (FLW-0137); the detailed route ended with 0 violations in
441 s (DRT-0199). The antenna stage found 81 gate pins in its first
round, then 9, 1, 1 and 0, and inserted 92 diodes in 942 s (FLW-0141).
The ECO stage's round 0 reported -5.252 ns setup, -0.075 ns hold and
290 slew and capacitance misses.

The route converged, but the extracted slack was 5.3 ns short of the
placement figure. The worst nets ran round CS4, the coefficient store's
macro in the spine (x 2,170 to 2,853 um, y 605 to 1,022 um): a new net of
415 um half-perimeter routed 2,253 um, and a base net that had lost its
wire because a new cell stood on it (``net11329``, 340 um) routed 2,163
um. The channel between CS4 and the north row of macros was full in the
global route. The machine was restarted during the ECO stage's first
round, so its result is unknown.

Trial 7: layer derating at the ECO's global route
-------------------------------------------------

The ECO's route and antenna stages set the flow's layer derating (met1
0.45, met2 0.35, met3 and met4 0.10) before their global route. The flow
sets it on an empty layout, to keep room for the wires to come. In the ECO
the global router also counts every routed wire of the other nets against
the tracks of its gcells, so the base routing was counted twice. The
logic stage of commit e9e28f3 (the same as trial 6's: -9.616 ns and 1,048
slew and 80 capacitance misses before repair, +0.017 ns and 5 slew misses
after it, 1,327 cells added) was routed globally three times, with the
same 1,852 nets and only the derating changed, and read with global-route
parasitics:

=========================  ==========  ========  ==========  ===========  =========
Derating met1 to met4      Overflow    Wire      Route over  Nets over    Setup
                           (gcells)    (um)      half-per.   twice HPWL   (ns)
=========================  ==========  ========  ==========  ===========  =========
0.45, 0.35, 0.10, 0.10     26          470,628   1.67        300          -3.861
0.20, 0.10, 0, 0           0           390,277   1.37        120          +0.356
none                       0           368,673   1.29        84           +0.590
=========================  ==========  ========  ==========  ===========  =========

The ratio is the summed route length over the summed half-perimeter of the
1,346 nets longer than 50 um. With the derating, a new net of 55 um
half-perimeter (``eco1_net_490``) routed 676 um. Without it the longest
ratios are buffer-tree nets of the scan enable and reset at about 4 times
100 um. Fix: the ECO's route and antenna stages set no derating, and the
route stage reports its setup slack with global-route parasitics
(FLW-0149).

The shorter routes cost detailed-routing time, since they run through the
full channels that the derated route had avoided. Detailed routes of the
same logic stage, in the release run's clone (8 threads) and beside it (6
threads):

=========================  =====================================  ===========
Derating met1 to met4      Violations by iteration                Result
=========================  =====================================  ===========
0.45, 0.35, 0.10, 0.10     586, 380, 6, 0                         0 in 477 s
0.20, 0.10, 0, 0           6,075, 1,837, 7,905, then 1,921 at 18  stopped
none                       7,995, 3,210, 289 at 16, 1,547 at 17   0 in 80 min
=========================  =====================================  ===========

Most iterations of the route without derating used one thread's worth of
CPU, so its violations stood in a few clusters. It reached 0 at iteration
28, and the route stage took 4,959 s.

Trial 8: a side-area antenna miss
---------------------------------

On the route without derating the antenna stage found 42 gate pins in its
first round, then 2, 1, 1 and 1. The same pin was open in rounds 2 to 5,
and the stage was stopped in its fifth and last round, with 47 diodes
after 33 minutes::

    Net: eco1_input_cfg_wdata_20_net   Pin: eco1_cell_316/A0 (sky130_fd_sc_hd__mux2_1)
      Partial area ratio: 6092.32
      Required ratio: 3304.16 (Side area) (VIOLATED)
      ...
      Partial area ratio: 6121.52
      Required ratio: 3651.92 (Side area) (VIOLATED)

A met3 wire of the register port's write data runs to a mux of the new
range register, and each diode raised the bound by 174, so the gate
needed about 17 diodes, and got one a round. The frozen ECO stage would
then have called ``repair_antennas`` on it, which crashed on this database
in trial 3. Fix: a gate that still
violates gets as many diodes as the rise of its bound per diode in the
last round says it needs, and one more (at most 32).

The copy of the patched sources is made afresh whenever any source file
changes, and the netlist copied from its synthesis then got a new date, so
that a change of the antenna script would have rerun the logic and route
stages too. The netlist is now copied only when it differs.

Trial 9: antennas in the frozen ECO stage
-----------------------------------------

The derated route of trial 6, run again beside the release run on the
same logic stage, gave the same figures at the ECO stage's round 0
(-5.252 ns, 290 misses). Its round 1 resized 70 drivers, added 17
repeaters and rerouted 542 nets, which left 38 gate pins over the antenna
rules, and the frozen stage's ``repair_antennas`` crashed as in trial 3::

    [INFO ANT-0001] Found 38 pin violations.
    [INFO GRT-0012] Found 96 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

Fix: the frozen ECO stage runs under a setup of its own
(``flow/chiayi_de_eco1/eco_stage.tcl``), which puts the diode placement
of the ECO's antenna stage in place of ``repair_antennas``. The stage
script itself is unchanged, so release 1.3 still builds as before. With
it, the same trial placed 38 diodes (FLW-0150), and the route after them
stopped on a net whose pin it had not reached::

    Error: checkConnectivity break, net eco1_net_5
    [ERROR DRT-0206] checkConnectivity error.

The ECO's own stages already route such a net again, and the setup now
does the same for the ECO stage.

Meanwhile the release run's ECO stage, on the route without derating,
started at -0.919 ns of setup, +0.013 ns of hold and 112 slew and
capacitance misses (round 0). Its first round rerouted 205 nets, and the
detailed route went from 4,842 violations to 1,942 in six iterations of up
to five minutes, with 1,067 met1 shorts. Base release 1.3's ECO stage
removes 20 wires and starts at 112 violations. In a fresh session the
incremental global route reroutes nothing (trial 2), so these nets had no
guides. Fix: the setup turns the stage's incremental global route into a
global route of the nets without wires, as in the ECO's route stage. The
stage was stopped and run again with the three changes.

Run rel17a: the ECO through its views
-------------------------------------

Run rel17a is a clean clone of commit e9e28f3, whose first part built
release 1.3 to GDS and views and the three syntheses. Its release 1.3
sign-off gave SIGNOFF PASS on ``chiayi_de`` (30 checks) and every one of our
checks passed. The ECO's layout then ran at the commits of trials 7 to 9
as each fix landed (2af79f6, 188764e, c1777e7 and a69d2d5); make reran only
the stages whose inputs had changed. The ECO stage, with its own setup:

=======  ===========  =========  ===========================  ===============
Round    Setup (ns)   Hold (ns)  Slew and capacitance misses  Nets rerouted
=======  ===========  =========  ===========================  ===============
0        -0.919       +0.013     112
1        -0.859       +0.030     64                           205, 7 diodes
2        -0.350       +0.031     58                           154, 9 diodes
=======  ===========  =========  ===========================  ===============

The first round's detailed route, with the global route of the nets
without wires, went from 1,370 violations to 0 in five iterations. The
final stage, GDS and views followed in 3 minutes. The worst path at round
1 (-0.859 ns) runs from ``u_reconstruct.result[9]`` through eight wire
buffers (3.0 ns) and about 20 cells of the range clip and its repair
buffers (8.6 ns) to
``u_reconstruct.out_data[4]``::

    5.806 ^ u_reconstruct.result[9]$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_1)
    8.801 ^ load_slew14314/X (sky130_fd_sc_hd__clkbuf_4)
   16.340 ^ eco1_cell_591/Y (sky130_fd_sc_hd__a21oi_2)
   17.429 ^ u_reconstruct.out_data[4]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
   -0.859   slack (VIOLATED)

The output registers stand at the east pins, and the clip stands beside
them (``runs/layout_eco1.png``, new cells in red), about 1 mm from the
stage-44 register that feeds it. The ECO stage's repair sizes and
buffers but does not move the clip, so the remaining miss is one of
placement: part of the clip would have to stand beside ``result``.

Its sign-off found one open net::

    fail opens: 1 of 70313 signal nets open: eco1_input_cfg_wdata_21_net (eco1_antenna_30/DIODE on li1 at 2078.740 1584.400 um does not reach eco1_input_cfg_wdata_21/X)

The diode was placed in the antenna stage's first round beside the mux
``eco1_cell_317``. In the next rounds 20 more diodes went beside its
neighbour ``eco1_cell_316`` (trial 8), and their legalization moved it,
but only the violating nets were routed again. Fix: the antenna stage and
the ECO stage's diode placement route again the nets of every new cell
that legalization moved.

Run rel17b: the open fixed
--------------------------

Run rel17b took rel17a's logic and route stages (unchanged inputs) into
the working checkout and ran the antenna stage onwards at commit f788392,
on eight threads. The antenna stage's third round rerouted the moved
cell's net with the violating one (``1 gate pins on 2 nets``), and the
ECO stage went from -0.919 to -0.909 and -0.408 ns, with 36 slew misses
left. The ECO's sign-off (at commit 0588f29, started before the rows of
the open were taken out of the pending list):

=================  ==============  ==============
Figure             rel17a          rel17b
=================  ==============  ==============
Setup at ss        -0.348 ns       -0.407 ns
TNS at ss          -1.294 ns       -1.360 ns
Hold               +0.029 ns       +0.029 ns
Slew misses        58              36
Open nets          1               0
Cells added        1,337           1,337
Base cells moved   2               2
Nets rerouted      2,298           2,299
Checks passed      24              26
=================  ==============  ==============

Routing, parasitics and LVS failed only on the stale pending rows of the
open. With the rows removed, ``--only routing,parasitics,lvs`` on the same
database passed all three (6, 3 and 10 items). The record check passed 20
of 20 against rel17a's figures. Our
checks passed on it apart from the clock report (pixel input port
registers 0.681 ns against 0.5 ns). The views in ``views/eco1/`` are
this run's.

Release 1.3 in the same flow
---------------------------

Run rel14a, a fresh clone of commit bb4ef11 brought to fcd055a (README only)
after the first step, ran the steps of ``make signoff``. Its release 1.3
final database and GDS equal those of run rel13c byte for byte, and the
sign-off command gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chiayi_de: 30 passed; not applicable: lock, frozen, levels, faults
    release 1.3 checks: every step passed

Its ECO logic stage gave the figures of trial 4 exactly (-9.549 to -0.135
ns, 841 cells added).
