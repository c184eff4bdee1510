DESIGN ?= chiayi_de
NUM_THREADS ?= 8
FLOW_SETUP ?= flow/$(DESIGN)/setup.tcl
BUILD := build/$(DESIGN)
ODB ?= $(BUILD)/place_global.odb

export NUM_THREADS FLOW_SETUP

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
RTL := $(sort $(wildcard rtl/*.sv rtl/sky130/*.sv rtl/ihp/*.sv))
FLOW_LIB := flow/lib.tcl flow/scan.tcl flow/trees.tcl $(FLOW_SETUP) constraints/func.sdc

SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/abc_delay.script $(FLOW_SETUP)
FLOORPLAN_INPUTS := $(FLOW_LIB) flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pin_order.cfg
PLACE_GLOBAL_INPUTS := $(FLOW_LIB) flow/place_global.tcl flow/$(DESIGN)/place.tcl
PLACE_INPUTS := $(FLOW_LIB) flow/place.tcl
CTS_INPUTS := $(FLOW_LIB) flow/cts.tcl flow/$(DESIGN)/clock.tcl scripts/capture_order.tcl
ROUTE_GLOBAL_INPUTS := $(FLOW_LIB) flow/route_global.tcl flow/$(DESIGN)/clock.tcl scripts/capture_order.tcl
ROUTE_DETAIL_INPUTS := $(FLOW_LIB) flow/route_detail.tcl flow/$(DESIGN)/route.tcl
ECO_INPUTS := $(FLOW_LIB) flow/eco.tcl flow/extract.tcl flow/$(DESIGN)/route.tcl flow/$(DESIGN)/eco.tcl
FINAL_INPUTS := $(FLOW_LIB) flow/final.tcl flow/$(DESIGN)/route.tcl

SIGNOFF_OUT := build/signoff

four-state:
	scripts/four_state.sh

# Four-state simulation of a gate netlist in functional mode, scan held at 0
four-state-netlist:
	scripts/four_state.sh --netlist $(NETLIST) build/four_state_netlist/$(notdir $(basename $(NETLIST)))

four-state-netlist-bad:
	tests/four_state/lost_reset_netlist.sh $(NETLIST) build/four_state_netlist_bad/$(notdir $(basename $(NETLIST)))

.PHONY: four-state-netlist four-state-netlist-bad

.PHONY: four-state test ci ci-test ci-layout synth-ihp synth floorplan place_global place cts route_global route_detail eco final gds views signoff capture-order clock-report clock-report-bad scan-flush scan-flush-bad ci-flow early check-floorplan check-floorplan-bad picture picture-routed clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place_global: $(BUILD)/place_global.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route_global: $(BUILD)/route_global.odb
route_detail: $(BUILD)/route_detail.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
ci-flow: place_global

# Each stage reruns when the content of its inputs or the tools change, not
# their dates, since the build folder may come back older than the sources.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(BUILD)
	@{ yosys -V; openroad -version; md5sum $(INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.inputs: INPUTS = $(SYNTH_INPUTS)
$(BUILD)/floorplan.inputs: INPUTS = $(FLOORPLAN_INPUTS)
$(BUILD)/place_global.inputs: INPUTS = $(PLACE_GLOBAL_INPUTS)
$(BUILD)/place.inputs: INPUTS = $(PLACE_INPUTS)
$(BUILD)/cts.inputs: INPUTS = $(CTS_INPUTS)
$(BUILD)/route_global.inputs: INPUTS = $(ROUTE_GLOBAL_INPUTS)
$(BUILD)/route_detail.inputs: INPUTS = $(ROUTE_DETAIL_INPUTS)
$(BUILD)/eco.inputs: INPUTS = $(ECO_INPUTS)
$(BUILD)/final.inputs: INPUTS = $(FINAL_INPUTS)

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt | tail -2

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/place_global.odb: $(BUILD)/floorplan.odb $(BUILD)/place_global.inputs
	$(OPENROAD) flow/place_global.tcl > $(BUILD)/place_global.log 2>&1 || { tail -20 $(BUILD)/place_global.log; exit 1; }

$(BUILD)/place.odb: $(BUILD)/place_global.odb $(BUILD)/place.inputs
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.inputs
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }

$(BUILD)/route_global.odb: $(BUILD)/cts.odb $(BUILD)/route_global.inputs
	$(OPENROAD) flow/route_global.tcl > $(BUILD)/route_global.log 2>&1 || { tail -20 $(BUILD)/route_global.log; exit 1; }

$(BUILD)/route_detail.odb: $(BUILD)/route_global.odb $(BUILD)/route_detail.inputs
	$(OPENROAD) flow/route_detail.tcl > $(BUILD)/route_detail.log 2>&1 || { tail -20 $(BUILD)/route_detail.log; exit 1; }

$(BUILD)/eco.odb: $(BUILD)/route_detail.odb $(BUILD)/eco.inputs
	$(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }

$(BUILD)/final.odb: $(BUILD)/eco.odb $(BUILD)/final.inputs
	$(OPENROAD) flow/final.tcl > $(BUILD)/final.log 2>&1 || { tail -20 $(BUILD)/final.log; exit 1; }

# HAND-OFF VIEWS
HANDOFF ?= $(BUILD)/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_INPUTS := $(FLOW_LIB) flow/views.tcl flow/$(DESIGN)/pin_order.cfg
VIEW_LIBERTY_INPUTS := $(FLOW_LIB) flow/view_liberty.tcl flow/top_timing.tcl flow/view_bound.py
GDS_INPUTS := scripts/stream_gds.py /opt/orfs/flow/platforms/sky130hd/sky130hd.lyt

gds: $(BUILD)/final.gds
views: $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)

$(BUILD)/views.inputs: INPUTS = $(VIEWS_INPUTS)
$(BUILD)/view_liberty.inputs: INPUTS = $(VIEW_LIBERTY_INPUTS)
$(BUILD)/gds.inputs: INPUTS = $(GDS_INPUTS)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/gds.inputs
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

# The abstract, netlist, SDC, SPEF copies and pin order come out together
$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final.odb $(BUILD)/views.inputs
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl > $(BUILD)/views.log 2>&1 || { tail -20 $(BUILD)/views.log; exit 1; }

# One session for each corner, since a session with two corners gives the
# fast model the slow clock-to-output. The model that write_timing_model gives
# is then timed in a one-instance top beside the layout netlist and its
# parasitics, and its arcs are moved to bound the flat timing.
MODEL_DIR := $(BUILD)/model
$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(BUILD)/view_liberty.inputs $(HANDOFF)/$(DESIGN).lef
	VIEW_CORNER=$* HANDOFF_DIR=$(HANDOFF) MODEL_DIR=$(MODEL_DIR) $(OPENROAD) flow/view_liberty.tcl > $(BUILD)/view_liberty_$*.log 2>&1 || { tail -20 $(BUILD)/view_liberty_$*.log; exit 1; }
	TOP_CORNER=$* TOP_KIND=flat TOP_VIEWS=$(HANDOFF) TOP_OUT=$(MODEL_DIR)/flat_$*.tsv sta -no_init -exit flow/top_timing.tcl > $(MODEL_DIR)/flat_$*.log 2>&1 || { tail -20 $(MODEL_DIR)/flat_$*.log; exit 1; }
	TOP_CORNER=$* TOP_KIND=model TOP_VIEWS=$(HANDOFF) TOP_MODEL=$(MODEL_DIR)/$(DESIGN)_$*.lib TOP_OUT=$(MODEL_DIR)/model_$*.tsv sta -no_init -exit flow/top_timing.tcl > $(MODEL_DIR)/model_$*.log 2>&1 || { tail -20 $(MODEL_DIR)/model_$*.log; exit 1; }
	python3 flow/view_bound.py $(MODEL_DIR)/$(DESIGN)_$*.lib $(MODEL_DIR)/flat_$*.tsv $(MODEL_DIR)/model_$*.tsv $@

# ACCEPTANCE
# The hand-off views timed and checked as the top reads them. No prerequisite,
# so that checking a set of views never rebuilds them.
VIEWS ?= $(BUILD)/handoff
ACCEPT_OUT := build/accept
accept:
	scripts/accept.sh $(VIEWS) $(ACCEPT_OUT)/run

accept-bad:
	tests/accept/bad_views.sh $(VIEWS) $(ACCEPT_OUT)/bad

# The views that the top receives, committed for the rebuilt check
RELEASE_VIEWS := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)
release-views: views
	cp $(addprefix $(HANDOFF)/,$(RELEASE_VIEWS)) views/

.PHONY: accept accept-bad release-views compare-builds capture-order-bad

early: $(BUILD)/place_global.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place_global.odb

check-floorplan: $(ODB)
	CHECK_ODB=$(ODB) $(OPENROAD) scripts/check_floorplan.tcl

# SRAM capture order on a routed database at ss, tt and ff, each corner on
# its own extracted parasitics (SPEF_SLOW, SPEF_TYPICAL and SPEF_FAST below).
# A corner without its SPEF fails. No prerequisite, so that checking a
# database never rebuilds the stages ahead of it.
TREE_ODB ?= $(BUILD)/cts.odb
capture-order:
	CHECK_ODB=$(TREE_ODB) CHECK_SPEF_SLOW=$(SPEF_SLOW) CHECK_SPEF_FAST=$(SPEF_FAST) CHECK_SPEF_TYPICAL=$(SPEF_TYPICAL) $(OPENROAD) scripts/capture_order.tcl

capture-order-bad:
	tests/capture_order/bad_inputs.sh $(BUILD)

# Clock insertion and skew by group at ss and ff, and clock pin slew at tt, on
# a database with a clock tree. SPEF_SLOW, SPEF_FAST and SPEF_TYPICAL, given
# together, replace the estimates.
SPEF_SLOW ?=
SPEF_FAST ?=
SPEF_TYPICAL ?=
clock-report:
	CHECK_ODB=$(TREE_ODB) CHECK_SPEF_SLOW=$(SPEF_SLOW) CHECK_SPEF_FAST=$(SPEF_FAST) CHECK_SPEF_TYPICAL=$(SPEF_TYPICAL) $(OPENROAD) scripts/clock_report.tcl

clock-report-bad:
	tests/clock_report/bad_skew.sh $(TREE_ODB)

# Shift through every scan chain of a netlist
NETLIST ?= $(BUILD)/final.v
CHAIN_LIST ?= $(BUILD)/reports/scan_chains.txt
scan-flush:
	scripts/scan_flush.sh $(NETLIST) $(CHAIN_LIST) $(dir $(NETLIST))scan_flush

scan-flush-bad:
	tests/scan_flush/broken_chain.sh $(NETLIST) $(CHAIN_LIST) $(dir $(NETLIST))scan_flush_bad

check-floorplan-bad: $(BUILD)/place_global.odb
	tests/floorplan_bad/run.sh $(BUILD)/place_global.odb

# Stage databases of this build against another build of the same commit
OTHER ?=
compare-builds:
	scripts/compare_builds.sh $(BUILD) $(OTHER) build/compare

picture: $(BUILD)/place.odb
	PICTURE_ODB=$(BUILD)/place.odb PICTURE_PNG=runs/layout_placed.png openroad -python -exit scripts/layout_picture.py

picture-routed: $(BUILD)/final.odb
	PICTURE_ODB=$(BUILD)/final.odb PICTURE_PNG=runs/layout_routed.png openroad -python -exit scripts/layout_picture.py

# CHECKS
# The test command: model tests, then the sign-off command's function checks
# on both kits. Each partial run gets its own folder, since a run empties it.
test:
	python3 -m pytest -q model
	scripts/four_state.sh
	tests/four_state/lost_reset.sh
	signoff run signoff/chiayi_de.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/test_sky130
	signoff run signoff/chiayi_de_ihp.toml --only lock,design,bench --out $(SIGNOFF_OUT)/test_ihp

# The tests and the flow share nothing, so they run side by side
ci:
	$(MAKE) -j 2 --output-sync=target ci-test ci-layout

ci-test: test

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

# SIGN-OFF
# Every result from a clean checkout: the flow to GDS and the views with the
# IHP synthesis beside it, then the sign-off command on both kits and our
# checks. Every step runs, and the target fails if any failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures.
SIGNOFF_ARGS ?=
FINAL_SPEF := SPEF_SLOW=$(BUILD)/final_slow.spef SPEF_FAST=$(BUILD)/final_fast.spef SPEF_TYPICAL=$(HANDOFF)/$(DESIGN)_typical.spef
signoff:
	$(MAKE) -j 3 -k --output-sync=target gds views synth-ihp
	@status=0; \
	signoff run signoff/chiayi_de.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/chiayi_de || status=1; \
	signoff run signoff/chiayi_de_ihp.toml --only lock,design,bench,gatesim -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/chiayi_de_ihp || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) four-state-netlist || status=1; \
	$(MAKE) accept || status=1; \
	$(MAKE) check-floorplan ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) capture-order TREE_ODB=$(BUILD)/final.odb $(FINAL_SPEF) || status=1; \
	$(MAKE) clock-report TREE_ODB=$(BUILD)/final.odb $(FINAL_SPEF) || status=1; \
	echo "make signoff: $$( [ $$status = 0 ] && echo every step passed || echo a step failed, see above )"; \
	exit $$status

# IHP reference, synthesized only
synth-ihp:
	$(MAKE) synth DESIGN=chiayi_de_ihp FLOW_SETUP=flow/chiayi_de_ihp/setup.tcl

clean:
	rm -rf $(BUILD)
