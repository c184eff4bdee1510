# Chiayi-DE detail enhancer

Chiayi-DE sharpens the luma of a machine-vision camera stream. It runs a
guided filter with two guide channels (the luma and a 3-tap horizontal
low-pass of it), boosts fine and medium detail with separate gains, and removes
the part of the boost that opposes the local edge polarity, which suppresses
halos. It takes one 10-bit pixel per clock at 79.2 MHz and gives one pixel per
clock after a constant latency. This repository holds the block as ported from
IHP SG13G2 to sky130 (sky130_fd_sc_hd with the kit's 1RW+1R 512x32 SRAM): RTL,
testbench, reference model, constraints, our Tcl flow, sign-off configuration,
documents and run records. The IHP build is a synthesized reference from the
same sources.

![Placed design](runs/layout_placed.png)

*Placed design of run place_radius1: seven SRAMs, cells coloured by unit (statistics green, regression orange, reconstruction white,
control yellow in the register-port gap).*

The block is **not signed off**. It has been taken through the clock tree and
global routing; detailed routing, GDS, hand-off views and the full sign-off
run are open.

## Targets and results

Figures come from the runs named. Placement and synthesis figures are from
commit 2c1e283, the others from commit ea1d804, whose RTL differs only in the
reconstruction's pipeline registers. Timing before the clock
tree uses ideal clocks and placement wire estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel clock at ss_100C_1v60, setup | 12.626 ns, 0.38 ns uncertainty, 5% derate | +0.556 ns worst slack, TNS 0, after detailed placement (estimate: SRAM arcs from a typical view) | place_reconstruct_split |
| Same, placement figure as a share of the period | within 5% (-0.63 ns) at this stage | met | place_reconstruct_split |
| Hold at ff_n40C_1v95 | 50 ps uncertainty | +0.05 ns after global route, +0.028 ns after the tree (before the reconstruction split) | cts_route_global |
| Setup at ss with global-route parasitics | as above | -0.148 ns, TNS -0.466 ns, in the reconstruction (before the split) | cts_route_global |
| SRAM capture clock ahead of the macro's read clock | 0.2 ns at every corner | 0.36 ns at ff, 1.00 ns at ss | cts_route_global |
| Throughput | 1 pixel per clock | 1.000 | bench `+test=workload` |
| Latency | (R+1) line times + D, D at most 48 | 2 x 1440 + 46 = 2926 clocks, spread 0 | bench `+test=workload` |
| Window radius | 1 or 2, the one nearest 37,000 cells | 1 (40,336 cells against 46,043 at radius 2) | synth_radius |
| Cells | 37,000 planned, 74,000 ceiling | 62,789 after synthesis for delay, 66,809 placed | synth_mapping, place_reconstruct_split |
| Utilization (cells and macros over the core, before taps) | 46% | 46.08% | place_reconstruct_split |
| Outline | rectangle, W = 2H | 3253.12 x 1626.56 um | place_radius1 |
| Pin edges | pixel in and clock west, out east, register north, scan south | all 125 ports on their edges | place_radius1 (check_floorplan) |
| Layers | signals met1 to met4, supply met4 and met5 | met1 to met4 in global routing, no overflow | cts_route_global |
| IR drop | 3% per rail at 5 mW a macro | not measured | |
| Bench on RTL, both kits | every run passes | 11 of 11 | signoff `--only lock,design,bench` |
| Bench on synthesized netlists, both kits | every run, three random starts and all ones | passes | signoff `--only gatesim` (synthesized netlist items) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | signoff `--only mutants` |
| Coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | signoff `--only coverage` |

## Closed and open

Closed:

* Specification, interface and design review, reference model with its tests.
* RTL of all six units at radius 1, with the SRAM and clock-gate wrappers of
  both kits. The only source differences between kits are the wrapper files.
* Self-checking testbench (eleven runs, 3.7 s together), passing on RTL and on
  both kits' synthesized netlists.
* Constraints for the func and shift modes, and the flow through detailed
  placement with scan chains stitched. Early sign-off and our floorplan check
  pass on the placed database.

Open:

* Detailed routing, GDS, the hand-off views (LEF, Liberty, netlist, SPEF,
  SDC) and the full sign-off run in both modes at both corners.
* An experimental global route of the earlier placement showed -1.19 ns in
  the reconstruction. Its products are now split over two stages, which
  gained 0.23 ns at placement, but no global route has been run since, and
  the deepest partial product may still miss once routed.
* The clock tree and global route were run on the placement from before the
  reconstruction split, and must be run again on the current RTL. Five antenna
  violations remain on SRAM inputs after global route.
* The sky130 SRAM has a typical Liberty view only. Every figure that includes
  a macro arc is an estimate.
* signoff/pending lists the gate-level item that needs a layout netlist, on
  both kits. The IHP reference has no layout by design.
* The design is flat, so there is no flat-timing step across levels.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 with pytest, and the sky130A and IHP SG13G2 kits under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` on
sky130 and `--only lock,design,bench` on the IHP reference, the flow through
global placement, the early sign-off on the placed database, and our floorplan
check with its failing examples. `make test` runs only the first part.

Other targets: `make synth`, `make floorplan`, `make place_global`, `make
place`, `make cts`, `make route_global`, `make capture-order`, `make early`,
`make check-floorplan`, `make four-state`, `make synth-ihp`, `make picture`.
`NUM_THREADS` sets the thread count (8 by default). Results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | shared RTL, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the kit wrappers |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | testbench, case generator and generated cases |
| `constraints/` | one SDC per mode |
| `flow/` | Tcl flow library and the block's setup, floorplan and pin order |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | our own checks (floorplan, synthesized timing, layout picture) |
| `doc/` | specification, interface, design review, verification, port record |
| `runs/` | run table, run records and the layout picture |
