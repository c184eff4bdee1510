Reconstruction products split over two stages
=============================================

An experimental global route of the placed design (place_radius1) showed
-1.19 ns, TNS -22.67 ns, all of it in the reconstruction's projection, energy
and quotient registers, with every stage 10 to 15% slower than the placement
estimate. Those stages each held a full product and its sum.

The reconstruction now forms each product as two registered partials and sums
them in the next stage. The projection's gradients are split at bit 5, the
quotient's magnitude at bit 14 and the correction's scale at bit 6. The
squares of the gradients move one stage earlier. The padding register at
stage 44 was used for the extra stage, so the unit's latency and D are
unchanged. The arithmetic is the same integer result: 2 million clocks of
random full-range inputs gave no difference between the old and new unit in
Verilator, and the bench and mutants passed.

Worst setup slack at ss by unit, ideal clocks:

============== ======================= =======================
Unit           Before (place_radius1)  After (detailed place)
============== ======================= =======================
line_store     +0.313 ns               +0.556 ns
reconstruct    +0.411 ns               +0.640 ns
control        +0.523 ns               +0.950 ns
regression     +1.248 ns               +1.630 ns
statistics     +2.407 ns               +2.360 ns
coef_store     +3.353 ns               +3.130 ns
============== ======================= =======================

On the synthesized netlist with ideal wires the reconstruction's worst stage
went from +3.56 ns to +4.17 ns. Part of the gain on stages that were not
touched comes from a different mapping of the restructured unit, so not all
of it is the split. The reconstruction has 116 more flops and 204 more cells.
The floorplan is the same die, at 46.08% by the plan's definition.

The placed worst path of the reconstruction is still 47 cells deep (gradient
to projection_high), one 19 x 6 partial product of about 7.6 ns before wires.
No global route was run on this placement, so whether the routed miss is
closed is not known yet. If routing adds 10 to 15% again, that path would
land near -0.5 to -1.0 ns, and the wide operand (uf, um) would need splitting
too.

The floorplan check's scan-chain trace failed on this database with a script
error: it took every cell whose name starts with buf as a buffer with an X
output, and ``bufinv`` drives Y. The trace now follows whichever output the
cell has, and the check passes on both placement databases.
