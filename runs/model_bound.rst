Run model_bound: timing models against the layout's flat timing
=================================================================

The integration notes had shown the hand-off models to be more optimistic
than the block's own port slack in every group, while asking the top to
keep the flat figures. A top times with the models, so we compared them the
way the top will use them and moved the models until they bound the layout.

Comparison
----------

``flow/top_timing.tcl`` builds one top around one instance of the block
with the top's constraints: both clocks on their ports, propagated, with
0.38 ns and 50 ps of uncertainty and 150 ps of transition at the clock pins,
buf_2 drivers, 10 fF loads, and the budgets of the specification counted
from the top's port clock at the block's clock pin. It is timed once with
the model of a corner and once with the layout netlist and the SPEF of that
corner, the latter with the sign-off's 5% derates (10% on the SRAM) and the
functional mode. Each port and edge gives one setup and one hold slack in
both, and the difference is independent of the lag of the top's port clock,
since the top's port delays carry no derate.

We ran it on the hand-off views of run closure7. Largest optimism of the
model (model slack minus flat slack, in ps) by group:

=================== ======== ======== ======== ======== ======== ========
Ports               ss setup ss hold  tt setup tt hold  ff setup ff hold
=================== ======== ======== ======== ======== ======== ========
pixel input         466      405      252      217      165      143
pixel output        368      2107     199      1107     130      704
register input      294      213      156      115      99       75
register output     106      186      55       103      36       70
=================== ======== ======== ======== ======== ======== ========

Cause
-----

* ``write_timing_model`` sets the derates aside while it times the block
  (OpenSTA moves the derating factors out of the constraints for the
  duration of the command, and puts them back after it). Timed without
  derates, the flat top came within 57 ps of the raw ss model at every port
  (setup 29 to 57 ps pessimistic, hold 32 to 64 ps optimistic), so the
  derates on the block's clock tree and data paths are most of the
  difference. The reference arrival of the block's own constraints plays no
  part in this comparison, because the top counts its budgets from its own
  port clock. The clock pin slew is 150 ps in both tops.
* Each clocked output gets one table, the latest clock-to-output, and the
  top reads it for hold as well. ``pix_out_data`` is gated by
  ``pix_out_valid``, so its latest path starts at the valid register and its
  earliest at the data register, 2.5 ns apart at ss. That gave the 2.1 ns
  of output hold optimism.

Fix
---

``flow/view_bound.py`` moves each arc of the written model by the optimism
that the comparison finds for its port and edge: setup and hold checks of
the inputs by their differences, the latest clock-to-output by the setup
difference, and a second clock-to-output arc, the earliest, below the first
by the hold difference. The load slope of each output table is scaled by
the late and early cell derates. OpenSTA keeps one arc for a pin pair, role
and condition (a plain second arc was read as the first), so the earliest
arc carries ``when : "!scan_mode"``, the functional mode that the models
describe. ``make views`` runs both tops and the move for every corner.

``make accept`` times both tops again on the hand-off views and fails where
a model gives any port more slack than the layout by more than 2 ps, or
lacks a path that the layout has. On the moved models of run closure7:

::

    PASS bound pixel_input      setup model below flat by    -0.0 (pix_in_data[3] rise) to     0.0 ps (pix_in_data[7] rise), 28 arcs
    PASS bound pixel_output     hold  model below flat by    -0.0 (pix_out_eof rise) to     0.0 ps (pix_out_data[4] rise), 28 arcs
    model bound: PASS, tolerance 2 ps

with every group at every corner within 0.05 ps of the layout, so the
models are exact at the stated driver, load and clock transition, and
neither optimistic nor pessimistic there. ``make accept-bad`` shortens the
setup of ``pix_in_valid`` by 0.1 ns in the tt model and delays the
clock-to-output of ``pix_out_valid`` by 5 ns in the ss model. The check
fails on both: ``FAIL bound pixel_input setup`` at tt (100 ps optimistic)
and ``FAIL bound pixel_output hold`` at ss, since the earliest arc moved
with the latest.

The acceptance windows narrow accordingly. On the same views, the
``pix_clk`` window at ss went from 3.382 to 6.101 ns (raw models) to 3.727
to 5.635 ns, and at ff from 1.373 to 2.387 ns to 1.498 to 2.080 ns.

Not covered
-----------

* The setup and hold checks of an input are scalars, so a top driver weaker
  than buf_2 makes the flat input paths slower than the model says. The
  budgets of the specification assume buf_2.
* The output tables are exact at 10 fF and follow the derated driver slope
  elsewhere. Wire and pin loads of the top beyond the table's last point
  (1.19 pF) were not compared.
* The clock tree path arcs of the models (``min_clock_tree_path`` and
  ``max_clock_tree_path``) are as ``write_timing_model`` gives them, without
  derates. The top's clock tree may read them to balance its own registers;
  no check is made on them.
