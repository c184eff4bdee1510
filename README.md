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

*Final layout of release 1.3.1 (run rel18a): seven SRAMs (dark red), standard
cells coloured by unit (statistics green, regression orange, reconstruction
white, coefficient store violet, control yellow in the register-port gap),
pins in yellow.*

The sky130 block is **signed off** as release 1.3.1, which is release 1.3
with the first line's width mended in the RTL (commit 6934d46): a gap in
`pix_in_valid` within the first line of a frame no longer widens the
frame's output rows. Run rel18a built the layout of the mended RTL and gave
SIGNOFF PASS on `chiayi_de` with 30 checks passed, rebuilt among them, and
every one of our own checks passed. Run rel18b, one clean `make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record` of commit f00a2d7 in a fresh clone with nothing added (1 h 31 min), gave the
same database at every stage, the same GDS and the same views, SIGNOFF PASS
on `chiayi_de` with 29 checks passed (lock is not applicable in a clone with
no locked limits beside it, and the record was renewed, to the same
content), and every one of our checks passed. `signoff run signoff/chiayi_de.toml --release` on that run's
database then gave SIGNOFF PASS with 30 checks passed, rebuilt and record
(20 of 20 figures) among them. The IHP reference is
synthesized only, so its check of the bench on a layout netlist stays on the
pending list.

ECO 1, the programmable output range (release 1.4), is deferred and not
signed off. Its patch, scripts and sign-off configurations stay in `eco/`,
`flow/` and `signoff/`, outside the build and CI, and run at commit f10a5d8
on release 1.3's database (Chiayi-DE ECO 1: programmable output range,
Status).

## Targets and results

The RTL is frozen at commit 6934d46. Layout figures come from run rel18a
(the working build of commit f00a2d7), whose sign-off figures are in
`runs/signoff.csv`, and from our checks on the same database. Run rel18b, a
clean `make signoff` of f00a2d7, gave the same databases and figures. Figures that
include an SRAM arc are estimates, since the sky130 macro has a typical
Liberty view only.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, extracted | 12.626 ns, 0.38 ns uncertainty, 5% derate | +0.492 ns in func, +5.75 ns in shift | rel18a (slack) |
| Hold at ff_n40C_1v95, extracted | 50 ps uncertainty | +0.031 ns, both modes | rel18a (slack) |
| Hold at tt_025C_1v80 | 50 ps uncertainty | +0.061 ns, both modes (estimate, SRAM select path) | rel18a (slack) |
| Slew, capacitance | SDC 0.75 ns, Liberty limits | 0 pins over at every corner; worst SRAM input 0.479 ns at ss | rel18a (electrical) |
| Clock pin slew at tt | 150 ps | 122.2 ps, none of 5,411 pins over | rel18a (clocks) |
| Port registers against the clock's mean arrival | 0.5 ns (with macros) | 0.257 ns at ss | rel18a (clocks) |
| pix_clk spread at our registers | 0.8 ns at ss, 0.35 ns at ff | 0.623 ns, 0.196 ns | rel18a (clock report) |
| SRAM capture clock ahead of the macro's read clock | 0.2 ns at ss, tt and ff, extracted | smallest lead 1.039 ns at ss, 0.595 ns at tt, 0.382 ns at ff (CS4) | rel18a (capture order) |
| Throughput | 1 pixel per clock | 1.000 | rel18a (bench, workload) |
| Latency | (R+1) line times + D, D at most 48 | 2 x 1440 + 46 = 2926 clocks, spread 0 | rel18a (bench, workload) |
| Window radius | 1 or 2, the one nearest 37,000 cells | 1 (40,336 cells against 46,043 at radius 2) | synth_radius |
| Cells | 37,000 planned, 74,000 ceiling | 63,190 after synthesis for delay, 71,452 placed | rel18a (size, placement) |
| Utilization (cells and macros over the core, before taps) | 46% | 46.05% | rel18a (check_floorplan) |
| Outline | rectangle, W = 2H, frozen at RTL freeze | 3253.12 x 1626.56 um (5,291,395 um2) | rel18a (goals) |
| Pin edges | pixel in and clock west, out east, register north, scan south | all 125 ports on their edges | rel18a (check_floorplan, accept) |
| Layers | signals met1 to met4, supply met4 and met5 | met1 to met4, no router violation, DRC and LVS clean | rel18a (routing, drc, lvs) |
| IR drop | 3% per rail at 5 mW a macro | 0.047% (0.84 mV), fed at the block's met5 pins | rel18a (ir) |
| Power | none stated | 133.1 mW at tt on the workload (estimate, SRAM power from its typical view) | rel18a (power) |
| Bench on RTL, both kits | every run passes | 11 of 11 | rel18a (bench) |
| Bench on netlists | every run, three random starts and all ones | passes on the sky130 synthesized and layout netlists and the IHP synthesized netlist | rel18a (gatesim) |
| Equivalence | RTL, synthesized and layout netlists | passes in func (scan held off) | rel18a (equiv, rtl) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | rel18a (mutants) |
| Coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | rel18a (coverage) |
| Scan | 8 chains, flushed | 7 x 755 on pix_clk, 126 on reg_clk, every chain passes | rel18a (scan flush) |
| Four-state after reset | no unknown control output | 0 of 412 checks, RTL and layout netlist | rel18a (four-state) |
| Hand-off views as the top reads them | edges, outline, pin order, antenna areas, budgets; models no more optimistic than the layout | ACCEPT PASS at ss, tt and ff; every model within 2 ps of the layout's flat slack at every port | rel18a (accept) |
| Repeatable build | one layout for one commit | rel18a (working checkout) and rel18b (clean clone) of one commit: every stage database, the GDS and the views equal | rel18a, rel18b |
| CI | 20 minutes | 874 s on the landing of commit f10a5d8; 1066 s through `.ci/run` in a fresh clone of c1bc2f2 | CI, ci_clone |

## Closed and open

Closed:

* Specification, interface, integration notes, design review (with the
  layout review), port record, reference model with its tests.
* RTL of all six units at radius 1, frozen at commit 6934d46, with the SRAM
  and clock-gate wrappers of both kits. The only source differences between
  kits are the wrapper files.
* The frame width W is the count of valid pixels of the first line, in the
  width register, the 1280-pixel limit and the stand-in line period, so a
  gap in valid within the first line gives rows of W pixels and as many
  valid pixels out as in. The bench's `+test=period` sends three such
  frames, and fails on the RTL before the mend.
* Self-checking testbench (eleven runs), passing on RTL, on both kits'
  synthesized netlists and on the layout netlist, with checks of a sof
  inside a frame and of a first line with a gap.
* Constraints for the func and shift modes, and our flow from synthesis to
  GDS and the hand-off views, including the ECO stage, run end to end by one
  `make signoff` from a clean checkout.
* Sign-off of the sky130 block: SIGNOFF PASS and every one of our checks in
  run rel18a. Run rel18b, a clean `make signoff` of commit f00a2d7,
  repeated it with the same databases and GDS.
* The SRAM capture order is checked on the final database at ss, tt and ff,
  each corner on its own extracted parasitics, and a corner without them
  fails (`make capture-order-bad` shows both failures).
* A build that repeats. Synthesis had added wires in the order of their
  memory addresses, so two clean builds of one commit gave two layouts; with
  a sort after splitnets, clean runs of one commit give equal databases at
  every stage (runs repeatability). `make compare-builds` compares two
  builds stage by stage.
* Timing models that bound the layout. Each model is moved to the layout's
  flat timing in a one-instance top, and `make accept` fails on a model
  more than 2 ps optimistic at any port (runs model_bound).
* The clock class: port skew, clock pin slew and the `pix_clk` spread within
  their bounds, by leaf buffers for registers on branch nets, split slow
  upper nets, repeaters on long clock wires, a balance target at the 99th
  percentile of the register arrivals, and the ECO stage's resizing of slow
  clock leaves (runs clock_balance, clock_wires, closure3, closure6 and
  closure7).
* The electrical class: no slew or capacitance miss, by buffer trees for the
  scan enable and resets, a 30 um channel west of LS0, closing travel along
  the gcell rows at the macro edges before global routing, and the ECO
  stage's resizing and repeaters on the extracted loads (runs
  floorplan_channel, closure3, closure5 and closure7).
* The LEF abstract carries antenna areas, and the views pass our acceptance
  run at every corner.

Open:

* The IHP reference is synthesized only, so the sign-off's bench on a
  layout netlist has nothing to run on. It stays in `signoff/pending`; the
  bench passes on the IHP synthesized netlist from three random starts and
  all ones.
* Hold at ff is +0.031 ns and at tt +0.061 ns, the thinnest margins. The tt
  figure rests on the SRAM's typical view. The worst setup path at ss
  (+0.492 ns) now runs from `pix_in_valid` through the first line's column
  count to the stand-in period register.
* ECO 1, the programmable output range, and with it release 1.4, are
  deferred and not signed off. At commit f10a5d8 its last run (rel17b)
  missed setup at ss by 0.407 ns, had 36 slew misses, and added and moved
  more cells than its goals (Chiayi-DE ECO 1: programmable output range,
  Status). Its patch applies to the sources of that commit, not to release
  1.3.1's.
* A sof inside a frame leaves the last old row and rows 0 to 2 of the new
  frame unspecified when fewer than 16 clocks separate them (specification,
  Outside the supported geometry). The case is outside the supported
  geometry.
* The bench holds the RTL to the old parameter set for a sof up to 2 pixel
  periods after the update edge, while the interface allows either set from
  1 period, because of the clock insertion in the layout. The RTL meets the
  stricter band.
* The draw of seed 2 catches 25 of 30 mutants, one under the bar, with the
  same five survivors as on release 1.3; the sign-off uses the default draw
  (verification, Mutants).
* The models are exact at the stated driver, load and clock pin
  transition. Their input checks are scalars, so a weaker driver than buf_2
  makes the layout slower than the models say (integration notes).
* The synthesis script gives ABC the sky130 driving cell for the IHP
  reference too, where ABC cannot find it ("Cannot find the default PI
  driving cell"), so the IHP netlist is mapped without an input driver.
  This touches only the IHP reference's mapping and its timing estimate in
  the port record.
* The sky130 SRAM has a typical Liberty view only. Every figure that includes
  a macro arc is an estimate.
* The design is flat, so there is no flat-timing step across levels.

## Release 1.3.1

Release 1.3.1 is commit f00a2d7: the RTL of commit 6934d46 and the flow
and views of run rel18a, which run rel18b rebuilt equal from a clean clone.
Later commits change documents and run records only. It replaces release
1.3 (commit 07835ff, run rel13c), whose first line's width counted clocks
rather than valid pixels.
The pins, their order and edges, the outline, the supply straps, the
latency and the register map are those of release 1.3. The views in
`views/` are generated by `make views` and held equal to the rebuilt ones
by the sign-off's rebuilt check:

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
is signed off), Yosys with read_slang, OpenROAD with its OpenSTA (`sta`), Verilator 5, Icarus Verilog,
Python 3 with pytest, and the sky130A and IHP SG13G2 kits under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs two parts side by side. The tests: the model tests, the four-state
reset simulation with its failing example, `signoff run --only
lock,design,bench,mutants,coverage` on sky130 and `--only lock,design,bench`
on the IHP reference. The layout: the flow through global placement, the
early sign-off on the placed database, and our floorplan check with its
failing examples. `make test` runs only the tests.

The whole sign-off, from a clean checkout:

    make signoff NUM_THREADS=8

It runs the flow to GDS and the views with the IHP synthesis beside it, then
the full sign-off command on sky130, `--only lock,design,bench,gatesim` on
IHP, and our own checks on the final database: scan flush, four-state
simulation on the RTL and on the layout netlist, the acceptance of the
hand-off views, floorplan targets, SRAM capture order and the clock report,
the last two on the final SPEF of each corner. Every step runs, and the
target fails if any failed. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv` after a change that moves the main figures. It took 1 h 31 min on eight threads (run rel18b).

Flow stages, each saving a database in `build/chiayi_de/`: `make synth`,
`floorplan`, `place_global`, `place`, `cts`, `route_global`, `route_detail`,
`eco`, `final`, then `make gds` and `make views` (into
`build/chiayi_de/handoff/`). A stage runs again when the content of its inputs
changes. `make release-views` copies the LEF abstract and the timing models
into `views/`. Our own checks, each with a failing example:

| Check | Command | Failing example |
|---|---|---|
| floorplan targets | `make check-floorplan [ODB=...]` | `make check-floorplan-bad` |
| SRAM capture order | `make capture-order TREE_ODB=... SPEF_SLOW=... SPEF_FAST=... SPEF_TYPICAL=...` | `make capture-order-bad` |
| clock report | `make clock-report TREE_ODB=... [SPEF_SLOW=... SPEF_FAST=... SPEF_TYPICAL=...]` | `make clock-report-bad` |
| scan flush | `make scan-flush [NETLIST=...]` | `make scan-flush-bad` |
| four-state, RTL | `make four-state` | `tests/four_state/lost_reset.sh` |
| four-state, netlist | `make four-state-netlist [NETLIST=...]` | `make four-state-netlist-bad` |
| hand-off views | `make accept [VIEWS=...]` | `make accept-bad` |
| sof inside a frame | bench `+test=period` | `tests/sof_inside/broken_cut.sh OUT_DIR` |
| first line with a gap | bench `+test=period` | the RTL of release 1.3 (runs rel18) |

The checks of `make accept` include the timing models against the layout's
flat timing (`flow/top_timing.tcl`, `scripts/model_check.py`), which
`make accept-bad` sees fail on an optimistic model.

Also `make early`, `make synth-ihp`, `make picture`, `make picture-routed`
and `make compare-builds OTHER=FOLDER`, which compares the stage databases
of two builds. `NUM_THREADS` sets the thread count (8 by default, at which
the release figures are made). Two clean builds of one commit give the same
database at every stage; global placement gave the same database at one and
at eight threads (runs/repeatability.rst).

ECO 1 (the programmable output range, release 1.4) is not part of the
build. Its patch (`eco/`), its stages (`flow/eco1_*.tcl`,
`flow/eco_patch.tcl`, `flow/chiayi_de_eco1/`) and its sign-off
configurations (`signoff/chiayi_de_eco1.toml`,
`signoff/chiayi_de_ihp_eco1.toml`) run at commit f10a5d8, where `make
eco1-test`, `make eco1` and `make eco1-checks` are defined and the ECO runs
on release 1.3's final database.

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
