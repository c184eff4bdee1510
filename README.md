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

![Routed layout](runs/layout_routed.png)

*Final layout of run closure7: seven SRAMs (dark red), standard cells
coloured by unit (statistics green, regression orange, reconstruction white,
coefficient store violet, control yellow in the register-port gap), pins in
yellow.*

The sky130 block is **signed off**. One `make signoff` from a clean
checkout (run closure7, flow of commit 45bb2c6, 1 h 30 min on eight threads)
took it to GDS and the hand-off views, and the sign-off command gave
SIGNOFF PASS on `chiayi_de` with 29 checks passed and none failed. Every one
of our own checks passed too (runs/closure7.rst). The IHP reference is
synthesized only, so its check of the bench on a layout netlist stays on the
pending list.

## Targets and results

The RTL is frozen at commit 2c1e283. Layout figures come from run closure7
(flow of commit 45bb2c6, runs/closure7.rst), whose sign-off figures are in
`runs/signoff.csv`. Figures that include an SRAM arc are estimates, since
the sky130 macro has a typical Liberty view only.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, extracted | 12.626 ns, 0.38 ns uncertainty, 5% derate | +0.511 ns in func (pixel input port), +5.59 ns in shift | closure7 (slack) |
| Hold at ff_n40C_1v95, extracted | 50 ps uncertainty | +0.030 ns, both modes | closure7 (slack) |
| Hold at tt_025C_1v80 | 50 ps uncertainty | +0.046 ns, both modes (estimate, SRAM address path) | closure7 (slack) |
| Slew, capacitance | SDC 0.75 ns, Liberty limits | 0 pins over at every corner; worst SRAM input 0.594 ns at ss | closure7 (electrical) |
| Clock pin slew at tt | 150 ps | 117.8 ps, none of 5,411 pins over | closure7 (clocks) |
| Port registers against the clock's mean arrival | 0.5 ns (with macros) | 0.171 ns at ss | closure7 (clocks) |
| pix_clk spread at our registers | 0.8 ns at ss, 0.35 ns at ff | 0.420 ns, 0.159 ns | closure7 (clock report) |
| SRAM capture clock ahead of the macro's read clock | 0.2 ns at every corner | passes at ss and ff (and at tt in the tree stage) | closure7 (capture order) |
| Throughput | 1 pixel per clock | 1.000 | closure7 (bench, workload) |
| Latency | (R+1) line times + D, D at most 48 | 2 x 1440 + 46 = 2926 clocks, spread 0 | closure7 (bench, workload) |
| Window radius | 1 or 2, the one nearest 37,000 cells | 1 (40,336 cells against 46,043 at radius 2) | synth_radius |
| Cells | 37,000 planned, 74,000 ceiling | 62,782 after synthesis for delay, 71,259 placed | closure7 (size, placement) |
| Utilization (cells and macros over the core, before taps) | 46% | 46.08% | closure7 (check_floorplan) |
| Outline | rectangle, W = 2H, frozen at RTL freeze | 3253.12 x 1626.56 um (5,291,395 um2) | closure7 (goals) |
| Pin edges | pixel in and clock west, out east, register north, scan south | all 125 ports on their edges | closure7 (check_floorplan, accept) |
| Layers | signals met1 to met4, supply met4 and met5 | met1 to met4, no router violation, DRC and LVS clean | closure7 (routing, drc, lvs) |
| IR drop | 3% per rail at 5 mW a macro | 0.047% (0.84 mV), fed at the block's met5 pins | closure7 (ir) |
| Power | none stated | 133.0 mW at tt on the workload (estimate, SRAM power from its typical view) | closure7 (power) |
| Bench on RTL, both kits | every run passes | 11 of 11 | closure7 (bench) |
| Bench on netlists | every run, three random starts and all ones | passes on the sky130 synthesized and layout netlists and the IHP synthesized netlist | closure7 (gatesim) |
| Equivalence | RTL, synthesized and layout netlists | passes in func (scan held off) | closure7 (equiv, rtl) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | closure7 (mutants) |
| Coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | closure7 (coverage) |
| Scan | 8 chains, flushed | 7 x 755 on pix_clk, 126 on reg_clk, every chain passes | closure7 (scan flush) |
| Four-state after reset | no unknown control output | 0 of 412 checks, RTL and layout netlist | closure7 (four-state) |
| Hand-off views as the top reads them | edges, outline, pin order, antenna areas, budgets | ACCEPT PASS at ss, tt and ff | closure7 (accept) |
| CI | 20 minutes | 889 s on the landing of commit 45bb2c6 | CI |

## Closed and open

Closed:

* Specification, interface, integration notes, design review (with the
  layout review), port record, reference model with its tests.
* RTL of all six units at radius 1, frozen at commit 2c1e283, with the SRAM
  and clock-gate wrappers of both kits. The only source differences between
  kits are the wrapper files.
* Self-checking testbench (eleven runs), passing on RTL, on both kits'
  synthesized netlists and on the layout netlist, with a check of a sof
  inside a frame.
* Constraints for the func and shift modes, and our flow from synthesis to
  GDS and the hand-off views, including the ECO stage, run end to end by one
  `make signoff` from a clean checkout.
* Sign-off of the sky130 block: SIGNOFF PASS and every one of our checks in
  run closure7.
* The clock class. The port skew went from 0.581 ns (run route_final) to
  0.171 ns, the clock pin slew at tt from 303 ps to 117.8 ps, and the
  ``pix_clk`` spread at ss from 1.31 ns to 0.420 ns. The steps were leaf
  buffers for registers on branch nets, split slow upper nets, repeaters on
  long clock wires, a balance target at the 99th percentile of the register
  arrivals, and the ECO stage's resizing of slow clock leaves (runs
  clock_balance, clock_wires, closure3, closure6 and closure7).
* The electrical class. The slew misses fell from 1,432 to none, by buffer
  trees for the scan enable and resets, a 30 um channel west of LS0,
  closing travel along the gcell rows at the macro edges before global
  routing, and the ECO stage's resizing and repeaters on the extracted loads
  (runs floorplan_channel, closure3, closure5 and closure7).
* The LEF abstract carries antenna areas, and the views pass our acceptance
  run at every corner.

Open:

* The IHP reference is synthesized only, so the sign-off's bench on a
  layout netlist has nothing to run on. It stays in `signoff/pending`; the
  bench passes on the IHP synthesized netlist from three random starts and
  all ones.
* Hold at ff is +0.030 ns and at tt +0.046 ns, the thinnest margins of run
  closure7. The tt figure rests on the SRAM's typical view.
* Global placement does not repeat exactly between clean runs at eight
  threads, so another clean run gives slightly different figures (below).
* A sof inside a frame leaves the last old row and rows 0 to 2 of the new
  frame unspecified when fewer than 16 clocks separate them (specification,
  Outside the supported geometry). The RTL is frozen and the case is outside
  the supported geometry.
* The draw of seed 2 catches 25 of 30 mutants, one under the bar; the sign-off
  uses the default draw (verification, Mutants).
* The timing models are more optimistic than flat timing of the block on
  pixel input setup (integration notes).
* The sky130 SRAM has a typical Liberty view only. Every figure that includes
  a macro arc is an estimate.
* The design is flat, so there is no flat-timing step across levels.

## Release 1.2

Release 1.2 is the layout of run closure7 (flow of commit 45bb2c6, RTL of
commit 2c1e283), whose views were committed in commit 452d759. It replaces
release 1.1 (commit aeb1808, run closure2, not signed off). `signoff run
signoff/chiayi_de.toml --release` on that run's database gave SIGNOFF PASS
with 30 checks passed, among them the rebuilt views and the recorded
figures of `runs/signoff.csv` (runs/closure7.rst). The views in `views/`
are generated by `make views` and held equal to the rebuilt ones by the
sign-off's rebuilt check:

| File | Contents |
|---|---|
| `views/chiayi_de.lef` | abstract with antenna areas on every signal pin |
| `views/chiayi_de_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` | timing model of each corner |

GDS, netlist, SPEF and SDC are build products: `make gds views` writes them
into `build/chiayi_de/` and `build/chiayi_de/handoff/`, and `make
release-views` copies the LEF and models into `views/`. The integration
notes give the top-level owner the edges, budgets, latency, resets and scan,
and the port record gives the mapping of macros and clock cells between the
kits.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 with pytest, and the sky130A and IHP SG13G2 kits under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs two parts side by side. The tests: the model tests, the four-state
reset simulation with its failing example, `signoff run --only
lock,design,bench,mutants,coverage` on sky130 and `--only lock,design,bench`
on the IHP reference. The layout: the flow through global placement, the
early sign-off on the placed database, and our floorplan check with its
failing examples. `make test` runs only the tests.

The whole sign-off, from a clean checkout, takes about an hour and a half on
eight threads (61 minutes to the views and 29 for the sign-off steps in run
closure7, 3 h 2 min in run closure2 before detailed routing got faster):

    make signoff NUM_THREADS=8

It runs the flow to GDS and the views, the IHP synthesis, the full sign-off
command on sky130 and `--only lock,design,bench,gatesim` on IHP, and our own
checks on the final database: scan flush, four-state simulation on the RTL
and on the layout netlist, the acceptance of the hand-off views, floorplan
targets, SRAM capture order and the clock report. Every step runs, and the
target fails if any failed. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv` after a change that moves the main figures.

Flow stages, each saving a database in `build/chiayi_de/`: `make synth`,
`floorplan`, `place_global`, `place`, `cts`, `route_global`, `route_detail`,
`eco`, `final`, then `make gds` and `make views` (into
`build/chiayi_de/handoff/`). A stage runs again when the content of its inputs
changes. `make release-views` copies the LEF abstract and the timing models
into `views/`. Our own checks, each with a failing example:

| Check | Command | Failing example |
|---|---|---|
| floorplan targets | `make check-floorplan [ODB=...]` | `make check-floorplan-bad` |
| SRAM capture order | `make capture-order TREE_ODB=...` | (clk1 on the tree, runs/cts_route_global.rst) |
| clock report | `make clock-report TREE_ODB=... [SPEF_SLOW=... SPEF_FAST=... SPEF_TYPICAL=...]` | `make clock-report-bad` |
| scan flush | `make scan-flush [NETLIST=...]` | `make scan-flush-bad` |
| four-state, RTL | `make four-state` | `tests/four_state/lost_reset.sh` |
| four-state, netlist | `make four-state-netlist [NETLIST=...]` | `make four-state-netlist-bad` |
| hand-off views | `make accept [VIEWS=...]` | `make accept-bad` |
| sof inside a frame | bench `+test=period` | `tests/sof_inside/broken_cut.sh OUT_DIR` |

Also `make early`, `make synth-ihp`, `make picture` and `make picture-routed`.
`NUM_THREADS` sets the thread count (8 by default). Global routing repeated
exactly from one database at four and at eight threads, but global placement
did not repeat between clean runs at eight threads (66,758, 66,638 and
66,791 cells after it in runs closure3, closure4 and closure5, 66,751 in
run closure7), so each run
record gives its own figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | shared RTL, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the kit wrappers |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | testbench, case generator and generated cases |
| `constraints/` | one SDC per mode |
| `flow/` | Tcl flow stages and the block's setup, floorplan, clock, routing and ECO settings and pin order |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | our own checks (floorplan, capture order, clock report, scan flush, four-state, synthesized timing), GDS stream, layout picture |
| `doc/` | specification, interface, integration notes, design review, verification, port record |
| `views/` | the released LEF abstract and timing models, generated by `make views` |
| `runs/` | run table, run records and the layout picture |
