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

*Final layout of release 1.3 (run rel13c): seven SRAMs (dark red), standard cells
coloured by unit (statistics green, regression orange, reconstruction white,
coefficient store violet, control yellow in the register-port gap), pins in
yellow.*

The sky130 block is **signed off**, as release 1.3. One clean `make signoff
NUM_THREADS=8` of the release commit 07835ff, in a fresh clone with nothing
added (run rel13c, 1 h 30 min), took it to GDS and the hand-off views, and
the sign-off command gave SIGNOFF PASS on `chiayi_de` with 29 checks passed,
the rebuilt views among them (its record check was not applicable, since
the run renewed `runs/signoff.csv`, to the same content). Every one of our own
checks passed too. Run rel13d, started beside it from the same commit, gave
the same database at every stage and the same GDS, and both equal the
databases of runs rel13a and rel13b, from which the views were taken
(runs/repeatability.rst). The IHP reference is synthesized only, so its check
of the bench on a layout netlist stays on the pending list.

Run rel14a, a clean clone of commit bb4ef11 (the ECO 1 flow, brought to
fcd055a, which changes only this file, after the first step), ran the steps
of the new `make signoff` one by one. Release 1.3 came out with the same final
database and GDS as run rel13c, the sign-off command gave SIGNOFF PASS on
`chiayi_de` with 30 checks passed (rebuilt 4 of 4, record 20 of 20), and
every one of our checks passed. Run rel17a, a clean clone of commit
e9e28f3 moved on to each later fix of the ECO's layout, gave SIGNOFF PASS
on `chiayi_de` again (30 checks) and built release 1.4, the block after
ECO 1 (the programmable output range), to GDS and views. Release 1.4 is
**not signed off**: its database (run rel17b) misses setup at ss by
0.407 ns, has 36 slew misses, and adds and moves more cells than its goals
(see
Closed and open).

## Targets and results

The RTL is frozen at commit 2c1e283. Layout figures come from run rel13c
(a clean `make signoff` of commit 07835ff), whose sign-off figures are in
`runs/signoff.csv`. Figures that include an SRAM arc are estimates, since
the sky130 macro has a typical Liberty view only.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, extracted | 12.626 ns, 0.38 ns uncertainty, 5% derate | +0.256 ns in func, +6.05 ns in shift | rel13c (slack) |
| Hold at ff_n40C_1v95, extracted | 50 ps uncertainty | +0.029 ns, both modes | rel13c (slack) |
| Hold at tt_025C_1v80 | 50 ps uncertainty | +0.045 ns, both modes (estimate, SRAM address path) | rel13c (slack) |
| Slew, capacitance | SDC 0.75 ns, Liberty limits | 0 pins over at every corner; worst SRAM input 0.424 ns at ss | rel13c (electrical) |
| Clock pin slew at tt | 150 ps | 114.3 ps, none of 5,411 pins over | rel13c (clocks) |
| Port registers against the clock's mean arrival | 0.5 ns (with macros) | 0.261 ns at ss | rel13c (clocks) |
| pix_clk spread at our registers | 0.8 ns at ss, 0.35 ns at ff | 0.587 ns, 0.172 ns | rel13c (clock report) |
| SRAM capture clock ahead of the macro's read clock | 0.2 ns at every corner | passes at ss and ff | rel13c (capture order) |
| Throughput | 1 pixel per clock | 1.000 | rel13c (bench, workload) |
| Latency | (R+1) line times + D, D at most 48 | 2 x 1440 + 46 = 2926 clocks, spread 0 | rel13c (bench, workload) |
| Window radius | 1 or 2, the one nearest 37,000 cells | 1 (40,336 cells against 46,043 at radius 2) | synth_radius |
| Cells | 37,000 planned, 74,000 ceiling | 63,181 after synthesis for delay, 71,141 placed | rel13c (size, placement) |
| Utilization (cells and macros over the core, before taps) | 46% | 46.05% | rel13c (check_floorplan) |
| Outline | rectangle, W = 2H, frozen at RTL freeze | 3253.12 x 1626.56 um (5,291,395 um2) | rel13c (goals) |
| Pin edges | pixel in and clock west, out east, register north, scan south | all 125 ports on their edges | rel13c (check_floorplan, accept) |
| Layers | signals met1 to met4, supply met4 and met5 | met1 to met4, no router violation, DRC and LVS clean | rel13c (routing, drc, lvs) |
| IR drop | 3% per rail at 5 mW a macro | 0.047% (0.84 mV), fed at the block's met5 pins | rel13c (ir) |
| Power | none stated | 133.0 mW at tt on the workload (estimate, SRAM power from its typical view) | rel13c (power) |
| Bench on RTL, both kits | every run passes | 11 of 11 | rel13c (bench) |
| Bench on netlists | every run, three random starts and all ones | passes on the sky130 synthesized and layout netlists and the IHP synthesized netlist | rel13c (gatesim) |
| Equivalence | RTL, synthesized and layout netlists | passes in func (scan held off) | rel13c (equiv, rtl) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | rel13c (mutants) |
| Coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | rel13c (coverage) |
| Scan | 8 chains, flushed | 7 x 755 on pix_clk, 126 on reg_clk, every chain passes | rel13c (scan flush) |
| Four-state after reset | no unknown control output | 0 of 412 checks, RTL and layout netlist | rel13c (four-state) |
| Hand-off views as the top reads them | edges, outline, pin order, antenna areas, budgets; models no more optimistic than the layout | ACCEPT PASS at ss, tt and ff; every model within 0.05 ps of the layout's flat slack at every port | rel13c (accept) |
| Repeatable build | one layout for one commit | four clean runs, two commits with the same flow: every stage database equal | rel13a to rel13d |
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
  run rel13c, a clean `make signoff` of the release commit.
* A build that repeats. Synthesis had added wires in the order of their
  memory addresses, so two clean builds of one commit gave two layouts; with
  a sort after splitnets, four clean runs of two commits with the same flow
  gave equal databases at every stage (runs repeatability, rel13a to
  rel13d). `make compare-builds` compares two builds stage by stage.
* Timing models that bound the layout. `write_timing_model` left out the
  derates and the earliest clock-to-output, so the models were up to 0.47 ns
  optimistic on pixel input setup and 2.1 ns on pixel output hold at ss.
  Each model is now moved to the layout's flat timing in a one-instance top,
  and `make accept` fails on a model more than 2 ps optimistic at any port
  (runs model_bound).
* The clock class. The port skew went from 0.581 ns (run route_final) to
  0.261 ns in release 1.3, the clock pin slew at tt from 303 ps to 114.3 ps,
  and the ``pix_clk`` spread at ss from 1.31 ns to 0.587 ns. The steps were leaf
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
* Hold at ff is +0.029 ns and at tt +0.045 ns, the thinnest margins of
  release 1.3. The tt figure rests on the SRAM's typical view. Setup at ss
  is +0.256 ns, less than the +0.511 ns of release 1.2, since the repeatable
  synthesis gives another netlist (63,181 cells against 62,782).
* ECO 1, the programmable output range, and with it release 1.4, are not
  signed off. The plan was reviewed (design review, E-1 to E-10), the RTL,
  model and bench change stands in `eco/output_range.patch`, and the
  patched bench passes on both kits (`make eco1-test`). The ECO's layout
  stages run from make. Run rel17a built the ECO's database and views in a
  clean clone, and run rel17b reran its antenna stage onwards with the fix
  for an open net that rel17a's sign-off found (an antenna diode that a
  later diode's legalization moved off its wire). The sign-off of rel17b
  (`signoff/chiayi_de_eco1.toml`) passed the frozen pins, pin order and
  outline, equivalence with the patched RTL resynthesized, the bench, gate
  simulation, coverage, mutants, routing, antennas, DRC, LVS, clocks, IR,
  the rebuilt views and the record, and missed these, each listed in
  `signoff/pending`:
  * setup at ss: -0.407 ns on 8 endpoints (TNS -1.36 ns), from
    `u_reconstruct.result` through the range clip to `out_data`; the clip
    stands beside the output registers at the east pins, about 1 mm from
    `result` (`runs/layout_eco1.png`);
  * slew: 36 pins over 0.75 ns at ss, worst 0.920 ns;
  * the goal of at most 1,000 added cells, set before the ECO from the
    patched synthesis: the sign-off counts 1,337; the logic stage's
    electrical repair, which the routed slews needed, accounts for about
    450, and the diodes for about 80;
  * 2 base cells moved, both resized by the ECO stage's repair and then
    legalized;
  * our clock report: the pixel input port registers spread 0.681 ns at
    ss (bound 0.5 ns), with the ECO's new `li_output_high[4]` the latest.
  The acceptance run and the floorplan check first failed on the ECO for
  reasons of their own (release 1.3's list of unread register bits, and a
  rebuild of release 1.3's synthesis under the ECO setup); with both fixed
  (commit 0588f29) they pass on both runs' views and databases, as do the
  scan flush and the four-state runs.
  The trials behind these figures are in `runs/eco1_trials.rst`; trials
  3, 4, 5, 7 and 9 each changed the stages against the setup miss.
* A sof inside a frame leaves the last old row and rows 0 to 2 of the new
  frame unspecified when fewer than 16 clocks separate them (specification,
  Outside the supported geometry). The RTL is frozen and the case is outside
  the supported geometry.
* The draw of seed 2 catches 25 of 30 mutants, one under the bar; the sign-off
  uses the default draw (verification, Mutants).
* The models are exact at the stated driver, load and clock pin
  transition. Their input checks are scalars, so a weaker driver than buf_2
  makes the layout slower than the models say (integration notes).
* The sky130 SRAM has a typical Liberty view only. Every figure that includes
  a macro arc is an estimate.
* The design is flat, so there is no flat-timing step across levels.

## Release 1.3

Release 1.3 is commit 07835ff: the RTL of commit 2c1e283, the repeatable
flow, and the views of run rel13a, whose database every later run of the
same flow equalled. A clean `make signoff NUM_THREADS=8` of 07835ff gives
SIGNOFF PASS on `chiayi_de` (29 checks passed, the rebuilt views among
them) and passes every one of our checks (run rel13c). That run was started
with `SIGNOFF_ARGS=--record`, so its record check wrote `runs/signoff.csv`
instead of comparing it; the file it wrote equals the committed one byte
for byte. `signoff run signoff/chiayi_de.toml --release` on that run's
database then gave SIGNOFF PASS with 30 checks passed, rebuilt and record
(20 of 20 figures) among them. It replaces
release 1.2 (commit c778517, run closure7), whose views could not be rebuilt
from its commit. The views in `views/` are generated by `make views` and
held equal to the rebuilt ones by the sign-off's rebuilt check:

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

## Release 1.4 (not signed off)

Release 1.4 is release 1.3 after ECO 1, which clips the enhanced output to
a range set by the register port (OUTPUT_RANGE at 0x18; interface,
Registers). Only the register map changes: the pins, their order and
edges, the outline, the latency and every other register stay as in
release 1.3, which `make` still builds from the frozen sources. The
integration notes (Release 1.4) give the new register and the read-back
check of `cfg_wdata[25:16]` and `cfg_rdata[25:16]` that the top must make.
Its views stand in `views/eco1/`, from run rel17b, and are held equal to
the rebuilt ones by the ECO configuration's rebuilt check. Figures from
the ECO's sign-off in run rel17b (layout at commit f788392, checks at
0588f29):

| Target | Required | Measured |
|---|---|---|
| Setup at ss_100C_1v60, extracted | 12.626 ns, 5% derate | **-0.407 ns** in func, 8 endpoints |
| Hold at ff_n40C_1v95 | 50 ps uncertainty | +0.029 ns |
| Slew, capacitance | SDC 0.75 ns, Liberty limits | **36 slew misses**, worst 0.920 ns; no capacitance miss |
| Pins, pin order, outline | as release 1.3 | unchanged |
| Cells added, removed, moved | at most 1,000, 300, 0 | **1,337**, 134, **2** (6 resized) |
| Nets rerouted | at most 3,000 | 2,299 |
| Routing, LVS | no open, no violation | pass (one open in run rel17a, fixed) |
| DRC, antennas, IR | clean | pass |
| Bench, gate simulation, equivalence | pass | pass, with the patched RTL resynthesized |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.2% lines, 98.2% branches; 29 of 30, 16 of 20 |
| Latency | (R+1) line times + D | 2926 clocks, as release 1.3 |
| Port registers against the clock's mean arrival | 0.5 ns | **0.681 ns** at ss on the pixel input group (our clock report) |
| Scan, four-state, views, floorplan | as release 1.3 | 8 chains flushed, 0 unknown control outputs, ACCEPT PASS, floorplan targets pass |

The misses are listed in `signoff/pending` and under Closed and open.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), Yosys with read_slang, OpenROAD with its OpenSTA (`sta`), Verilator 5, Icarus Verilog,
Python 3 with pytest, GNU patch, and the sky130A and IHP SG13G2 kits under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs two parts side by side. The tests: the model tests, the four-state
reset simulation with its failing example, `signoff run --only
lock,design,bench,mutants,coverage` on sky130 and `--only lock,design,bench`
on the IHP reference. The layout: the flow through global placement, the
early sign-off on the placed database, and our floorplan check with its
failing examples. `make test` runs only the tests.

The whole sign-off, from a clean checkout, builds and signs off both
releases:

    make signoff NUM_THREADS=8

It runs release 1.3's flow to GDS and the views with the three syntheses
beside it (the IHP reference and the patched copy on both kits), then
release 1.3's sign-off beside ECO 1's layout stages, then ECO 1's sign-off.
Each release gets the full sign-off command on sky130 and `--only
lock,design,bench,gatesim` on IHP, and our own checks on its final
database: scan flush, four-state simulation on the RTL and on the layout
netlist, the acceptance of the hand-off views, floorplan targets, SRAM
capture order and the clock report. Every step runs, and the target fails
if any failed. `SIGNOFF_ARGS=--record` and `ECO1_SIGNOFF_ARGS=--record`
renew `runs/signoff.csv` after a change that moves the main figures, and
`ECO1_SIGNOFF_ARGS=--release` holds the ECO to the release bars. Release
1.3 alone took 1 h 30 min on eight threads (runs rel13a to rel13d).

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

The checks of `make accept` include the timing models against the layout's
flat timing (`flow/top_timing.tcl`, `scripts/model_check.py`), which
`make accept-bad` sees fail on an optimistic model.

Also `make early`, `make synth-ihp`, `make picture`, `make picture-routed`
and `make compare-builds OTHER=FOLDER`, which compares the stage databases
of two builds. `NUM_THREADS` sets the thread count (8 by default, at which
the release figures are made). Two clean builds of one commit give the same
database at every stage; global placement gave the same database at one and
at eight threads (runs/repeatability.rst).

ECO 1 (the programmable output range, release 1.4) runs on release 1.3's
final database in `build/eco1/`. `make eco1-src` applies
`eco/output_range.patch` to a copy of the sources in `build/eco1/src`, and
`make eco1-test` runs the patched model tests and bench on both kits (part
of `make test`). `make eco1-synth` synthesizes the patched copy and `make
eco1-ihp` its IHP reference. The ECO's stages are `logic` (the changed cones
copied from the patched netlist, placed and repaired, the new flops on copies
of their clock and reset leaf drivers and stitched into the chains),
`route_wires`, `route_detail` (antennas), then the frozen flow's `eco` and
`final` stages under the ECO's setup (in the `eco` stage with diodes placed
beside violating gates in place of `repair_antennas`, which crashes on the
ECO's database): `make eco1`, `make eco1-gds` and `make eco1-views` (into
`build/eco1/handoff/`), and `make eco1-release-views` copies the LEF and
models into `views/eco1/`. `make eco1-checks` runs our own checks on the
ECO's database, netlist and views, and `make eco1-picture` draws its final
layout with the new cells marked.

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
