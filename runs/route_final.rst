Detailed route, ECO and final database of the current RTL
=========================================================

This run took the current RTL (commit 2c1e283) with the flow of commit
c1ddb35 from synthesis to GDS and the hand-off views, on eight threads:
``make gds views``. It is the database that the full sign-off run reads.

Global route
------------

The scan stitch now removes the tie cell and buffer left on each scan output
(16 cells), and the clock tree has the port buffers and 150 um clusters of
run clock_tree_ports. Global routing ended without overflow, at +0.021 ns of
setup at ss and +0.046 ns of hold at ff after repair, with 7 nets still over
the antenna rules. Capture order passed with leads of at least 0.36 ns at ff.

Detailed route
--------------

The router converged as it did on the trial (run route_detail_trial), in six
iterations (25,294, 12,912, 11,714, 1,717, 133, 0 violations). Antenna repair
needed all three rounds that the stage allows:

::

    [INFO ANT-0002] Found 49 net violations.
    antenna round 1
    [INFO ANT-0002] Found 3 net violations.
    antenna round 2
    [INFO ANT-0002] Found 1 net violations.
    antenna round 3
    [INFO ANT-0002] Found 0 net violations.

The stage took 53 minutes. Note that a fourth round would not have been run,
so a later change that leaves more antennas will fail the sign-off antenna
check rather than the stage.

ECO
---

The ECO stage extracted the routed database in a session of its own and read
the SPEF back:

::

    eco round 0: setup 0.527 ns, hold -0.050 ns
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco round 1: 80 nets touched, 62 wires removed
    eco round 1: setup 0.527 ns, hold 0.041 ns

The misses were pix_clk hold paths at both corners, 50 ps each, against the
+0.046 ns that global-route estimates had shown. One round of six hold
buffers with a 30 ps margin closed them. The touched nets were rerouted
without a violation after one more antenna round. The stage took 22 minutes.

Results
-------

=========================== ============ ============ ============
Figure (our extraction)     route_global eco, before  final
=========================== ============ ============ ============
setup at ss                 +0.021 ns    +0.527 ns    +0.527 ns
hold at ss                  n/a          -0.05 ns     +0.27 ns
hold at ff                  +0.046 ns    -0.05 ns     +0.04 ns
cells (no taps, no fill)    70,259       70,661       70,667
router violations           n/a          0            0
antenna nets                7            0            0
=========================== ============ ============ ============

Global-route figures use estimated parasitics. The others come from OpenRCX
with the kit's maximum (ss) and minimum (ff) rules. The sign-off command
extracts again on its own and its figures are the ones that count. The SRAM
has a typical view only, so every path through a macro is an estimate.

The final database has 2,108,725 um of signal wire and 451,716 vias. The GDS
was streamed in 50 s with 580,519 vias, equal to the DEF. Our checks on the
final database:

* check_floorplan: all passed (46.08%, outline, macros, keep-outs, pin
  sides, chains, layers).
* scan flush of ``final.v``: every chain passed (7 x 755, 126), with no edit
  of the netlist.
* capture order (placement estimates): passed, leads of 0.36 to 0.46 ns at ff
  and 1.03 to 1.22 ns at ss.
* clock report (extracted): passed. pix_clk arrives between 3.60 and 4.91 ns
  at ss. The pixel input registers spread by 0.31 ns, the pixel outputs by
  0.07 ns and the register port by 0.07 ns.

The views were written in 5 minutes: the abstract, the three timing models,
the SDC, the netlist, three SPEF files and the pin order.
