check_floorplan on a bad floorplan
==================================

scripts/check_floorplan.tcl must fail on a floorplan that breaks the plan,
not only pass on ours. ``make check-floorplan-bad`` runs
tests/floorplan_bad/run.sh, which writes two copies of
build/chiayi_de/place_global.odb and checks each:

* rotated.odb, where the first north-row macro (CS0) is turned from MX to R0
  in place,
* rotated_taller.odb, the same with the die made one row-pair (27.2 um)
  taller, so that it is no longer twice as wide as it is high.

The script passes only if check_floorplan exits non-zero on both and prints a
FAIL for the check that each copy breaks. Output on the radius 1 database
(place_radius1):

::

    rotated: FAIL macros           u_coef_store.g_memory\[0\].u_memory.u_macro is R0 in the north row
    rotated: check_floorplan: 1 failed
    rotated_taller: FAIL outline          die 3253.12 x 1653.76 (W/H 1.9671, 2 wanted), core 3232.88 x 1604.80 at (10.12, 10.88)
    rotated_taller: FAIL macros           u_coef_store.g_memory\[0\].u_memory.u_macro is R0 in the north row
    rotated_taller: FAIL pin-sides        cfg_ack on inside, not N; cfg_addr[0] on inside, not N; ...
    rotated_taller: check_floorplan: 3 failed
    check_floorplan failed on every bad floorplan, as it must

The taller die also moves the north edge away from the north pins, which the
pin-side check reports. Every other check passed on both copies, as they
should. The same database passes all seven checks unchanged.

Earlier, check_floorplan failed on the good database as well: its chain trace
looked for a scan input on the port's own net and found none, since
buffer_ports puts a buffer behind every input. The trace now follows buffers
on both ends of a chain.

Not checked by this test: the utilization, keep-out, scan-chain and
routing-layer checks are seen to fail only on the floorplan database (chains
not yet stitched), not on a purpose-made copy.
