First placement at radius 2
===========================

The first run through global placement used the RTL with nine macros
(radius 2) and the delay mapping of synth_mapping. Synthesis gave 76,740
cells. The floorplan came out at 3661.12 x 1830.56 um with a core of 3640.90
x 1808.80 um, which the synthesized cells and macros fill to 46.03%. 5,800
flops were swapped for scan flops and stitched into seven pix_clk chains of
811 (the last 808) and one reg_clk chain of 126.

Global placement with timing-driven weights, port buffers and repair_design
took 1,313 s on six threads. The worst setup slack at the ss corner was
-0.274 ns, on the reconstruction's projection product:

::

    u_reconstruct   -0.270  u_reconstruct.projection[23]$_DFF_P_/D
    u_control        0.290  u_control.u_line_timing.last_column[8]$_DFFE_PN0P_/D
    u_line_store     0.590  u_line_store.line_memory[0].u_sram.wr_addr[3]$_DFFE_PN1P_/D
    u_regression     1.500  u_regression.v12_v12_high_17[26]$_DFF_P_/D
    u_statistics     1.540  u_statistics.square_p[27]$_DFF_P_/D

Two faults showed up after it.

Early sign-off
--------------

``signoff run signoff/chiayi_de.toml --early`` on this database passed lock,
constrained, exceptions and the tap rule, and failed sdc:

::

    FAIL  sdc          17 of 21 items passed, 51 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
            fail input_delay/shift: cfg_addr[0], ... pix_in_data[0], ... scan_in[0], ...: no [[timing.port]] gives input_ns

A port delay must be backed by a budget for that mode, and the locked limits
give budgets only for the pixel and register ports in func. We added
[[timing.port]] entries to signoff/chiayi_de.toml: 4 ns each way for the scan
ports in both modes, and the functional budgets again for shift.

Detailed placement
------------------

detailed_placement stopped on its own check:

::

    [WARNING DPL-0004] Placed in rows check failed (1540).
     TAP_TAPCELL_ROW_100_2_39868
    [ERROR DPL-0033] detailed placement checks failed.

The 1,540 taps stood in the narrow gaps between macros, under the hard
blockages. tapcell fills every row it finds, while the detailed placer takes
the blocked sites out of its rows. The floorplan now cuts the rows under each
hard blockage before tapcell runs. On the bring-up netlist no tap was left
inside a blockage afterwards.

============================ ============ ============
Item                         Before       After
============================ ============ ============
sdc items passed (early)     17 of 21     see place_radius1
taps outside the rows        1,540        0
============================ ============ ============

This database was not placed in detail, because the RTL moved to radius 1
(seven macros) during the run. The fixes were carried into that run.

Starting point
--------------

The run started from commit 0d05d8c22b90 at radius 2, as run synth_mapping
did, with the flow of that run and its delay mapping still uncommitted. Both
fixes above went into commit e5c180ea9135 with the flow: the scan port
budgets in signoff/chiayi_de.toml and the cut of the rows under hard
blockages in flow/chiayi_de/floorplan.tcl.

The doubts noted for run synth_mapping hold here too. Commit 9ef4745cccd8
(bench, test cases and documents) may have been checked out, and the line
store and statistics may still have been uncommitted, although the register
names in the paths above match 0d05d8c.
