Four-state reset simulation of the RTL
======================================

``scripts/four_state.sh`` simulates the whole top in Icarus with the kit's
cell models and a run-time copy of the SRAM model. Both resets are held for
200 ns from time zero, with both clocks running and no traffic. The pixel
outputs and ``cfg_ack`` are checked while the resets are asserted, and every
control output (``pix_out_*``, ``cfg_ack``, ``cfg_rdata``, ``scan_out``) on
each of the 400 pixel clocks after the release.

The first version used ``$isunknown``, which in Icarus 13 reports a
concatenation of known bits as unknown (a two-bit test case printed
``unknown 00``), so every check in reset failed. The check now takes the XOR
of each group, which is X only when a bit is X or Z.

========================================== ======= ============
RTL                                        Checks  Unknown
========================================== ======= ============
as committed                               412     0
output markers without their reset         412     59
========================================== ======= ============

``tests/four_state/lost_reset.sh`` makes the second case from a copy of the
RTL, and ``make test`` runs both. Not covered: the layout netlist, which does
not exist yet, and outputs under traffic before the forced transfer lands
(the parameter outputs of the control unit are internal and not checked here).
