DESIGN = kithara_hse
BUILD_DIR ?= build/$(DESIGN)
NUM_CORES ?= 8
RESULTS = $(BUILD_DIR)/results/asap7/$(DESIGN)/base
REPORTS = $(BUILD_DIR)/reports/asap7/$(DESIGN)/base
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# The RTL list is design.json's, less the macro models.
VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))')
CONSTRAINTS = $(wildcard constraints/*.sdc)

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Stages after synthesis run the flow's steps without its own dependency
# checks, so that a step never rebuilds an earlier stage behind the scan
# swap. The dependencies below take their place.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES='$(VERILOG_FILES)' \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: FORCE picture stage-times unit-sizes area-kinds all synth floorplan global_place place cts route finish \
	early timing check-floorplan ci signoff clean

all: finish

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the checksums of one stage's inputs and is rewritten only
# when they differ, so make sees a newer stamp only then.
STAMPS = $(BUILD_DIR)/stamps
INPUTS_synth = design.json $(VERILOG_FILES) $(CONSTRAINTS) flow/config.mk flow/register_arrays.tcl
INPUTS_floorplan = flow/floorplan.mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/pdn.tcl flow/supply_check.tcl
INPUTS_place = flow/place.mk flow/global_place_post.tcl flow/controllers.tcl \
	flow/scan_stitch.tcl flow/placed_check.tcl flow/scan_enable.tcl \
	flow/port_buffers.tcl flow/fanout_trees.tcl flow/resize_pre.tcl flow/resize_post.tcl
INPUTS_cts = flow/cts.mk flow/cts_pre.tcl flow/scan_clock.tcl flow/cts_post.tcl flow/clock_pins.tcl \
	flow/scan_restitch.tcl flow/enable_trees.tcl flow/cts_repair.tcl flow/shift_hold.tcl
INPUTS_route = flow/route.mk flow/grt_repair.tcl flow/grt_area.tcl flow/final_pre.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) synth

# FLOORPLAN
# Scan flops replace the plain ones between the floorplan and macro placement.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan
	ODB=$(RESULTS)/2_1_floorplan.odb openroad -exit -no_splash flow/scan_swap.tcl
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
		do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
# The flow's tree step builds and balances the tree. Setup and hold repair
# in the functional constraints, and hold repair in shift, follow as steps
# of their own, each saving its database.
# The project's own steps log time and peak memory as the flow's steps do.
TIME = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'
orfs_setting = $(shell $(ORFS) print-$(1) | sed 's/^[^:]*: //')
REPAIR_ENV = SLOW_LIBS='$(call corner_libs,SLOW)' FAST_LIBS='$(call corner_libs,FAST)' \
	DONT_USE='$(DONT_USE)'
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-4_1_cts

$(RESULTS)/4_2_cts_repair.odb: $(RESULTS)/4_1_cts.odb
	$(REPAIR_ENV) SDC=constraints/func.sdc \
		HOLD_SLACK_MARGIN=$(call orfs_setting,HOLD_SLACK_MARGIN) \
		TNS_END_PERCENT=$(call orfs_setting,TNS_END_PERCENT) \
		ODB=$< OUT_ODB=$@ OUT_SDC=$(RESULTS)/4_cts.sdc \
		$(TIME) openroad -exit -no_splash -threads $(NUM_CORES) flow/cts_repair.tcl \
		> $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/4_2_cts_repair.log 2>&1

$(RESULTS)/4_cts.odb: $(RESULTS)/4_2_cts_repair.odb
	$(REPAIR_ENV) ODB=$< OUT_ODB=$@ \
		$(TIME) openroad -exit -no_splash -threads $(NUM_CORES) flow/shift_hold.tcl \
		> $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/4_3_shift_hold.log 2>&1

# ROUTING
route: $(RESULTS)/5_route.odb
# The flow's global-route step repairs timing in its post hook; the buffer
# area step follows on its database and saves 5_1_grt.odb for the router.
GRT_SETTINGS = FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-5_1_grt
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_repair.odb
	mv $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_1_grt_repair.sdc
	$(REPAIR_ENV) $(foreach setting,$(GRT_SETTINGS),$(setting)='$(call orfs_setting,$(setting))') \
		ODB=$(RESULTS)/5_1_grt_repair.odb SDC=$(RESULTS)/5_1_grt_repair.sdc \
		OUT_ODB=$@ OUT_SDC=$(RESULTS)/5_1_grt.sdc REPORTS_DIR=$(abspath $(REPORTS)) \
		$(TIME) openroad -exit -no_splash -threads $(NUM_CORES) flow/grt_area.tcl \
		> $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/5_1_grt_area.log 2>&1

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# EXTRACTION
# Parasitics of the routed layout for the threshold swap, written in a
# session that writes no database, since extract_parasitics drops the
# router's patch wires from the one it reads.
INPUTS_extract = flow/extract.tcl flow/route_edit.tcl
ECO_DIR = $(BUILD_DIR)/objects/asap7/$(DESIGN)/base/eco
.PHONY: extract
extract: $(ECO_DIR)/route.spef
$(ECO_DIR)/route.spef: $(RESULTS)/5_route.odb $(STAMPS)/extract.sha
	mkdir -p $(ECO_DIR)
	$(REPAIR_ENV) RCX_RULES='$(call orfs_setting,RCX_RULES)' ODB=$< SPEF=$@ \
		$(TIME) openroad -exit -no_splash -threads $(NUM_CORES) flow/extract.tcl \
		> $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/5_5_extract.log 2>&1

# THRESHOLD-VOLTAGE SWAP
# Setup, slew and hold misses that a cell's other threshold flavour mends are
# mended on the routed database, whose wires stay as routed: the flavours
# share size and pin shapes. One session a mode, each on the database of the
# one before, with the extraction of these wires.
INPUTS_vt = flow/vt_swap.tcl $(CONSTRAINTS)
VT_SETUP_MARGIN ?= 20
VT_HOLD_MARGIN ?= 3
.PHONY: vt
vt: $(RESULTS)/5_6_vt.odb
$(RESULTS)/5_6_vt.odb: $(RESULTS)/5_route.odb $(ECO_DIR)/route.spef $(STAMPS)/vt.sha
	rm -f $(ECO_DIR)/vt_swaps.txt
	cp $< $(ECO_DIR)/vt_0.odb
	n=0; for mode in func capture shift; do \
		$(REPAIR_ENV) MODE=$$mode ODB=$(ECO_DIR)/vt_$$n.odb OUT_ODB=$(ECO_DIR)/vt_$$((n+1)).odb \
			SPEF_SS=$(ECO_DIR)/route.spef SPEF_FF=$(ECO_DIR)/route.spef \
			VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_LOG=$(ECO_DIR)/vt_swaps.txt \
			$(TIME) openroad -exit -no_splash -threads $(NUM_CORES) flow/vt_swap.tcl \
			> $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/5_6_vt_$$mode.log 2>&1 || exit 1; \
		n=$$((n+1)); \
	done
	cp $(ECO_DIR)/vt_3.odb $@
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_6_vt.sdc

# FINISHING
# The platform sets no USE_FILL, so the flow's own first finishing step
# would only copy 5_route.odb and its SDC. The threshold swap's database
# takes their place, and the flow's report and GDS steps follow. Between them, the final
# DEF's zero-extension wire ends are written so that the GDS stream draws
# them as the database does (flow/def_wire_ends.py).
finish: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(RESULTS)/5_6_vt.odb
	cp $< $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_6_vt.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_6_vt.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report
	python3 flow/def_wire_ends.py $(RESULTS)/6_final.def
	$(ORFS) do-gds

# CHECKS ON THE PLACED DESIGN
early: global_place
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS) -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb

# Timing of each mode on the database of one stage, global placement unless
# STAGE names another (make timing STAGE=3_place).
STAGE ?= 3_3_place_gp
timing: $(RESULTS)/$(STAGE).odb
	for mode in func shift capture; do \
		ODB=$(RESULTS)/$(STAGE).odb MODE=$$mode openroad -exit -no_splash \
			-threads $(NUM_CORES) flow/timing.tcl > $(REPORTS)/timing_$(STAGE)_$$mode.rpt || exit 1; \
	done

# Cells, flops, buffers and area of each unit, on the synthesized netlist
# unless UNITS_STAGE names another database.
UNITS_STAGE ?= 1_synth
unit-sizes:
	ODB=$(RESULTS)/$(UNITS_STAGE).odb openroad -exit -no_splash flow/unit_sizes.tcl

# Placed area by kind of cell (flops, logic, macros, taps, repair buffers,
# hold cells, clock cells) on the database of one stage, global placement
# unless STAGE names another (make area-kinds STAGE=5_1_grt).
area-kinds:
	ODB=$(RESULTS)/$(STAGE).odb openroad -exit -no_splash flow/area_kinds.tcl

# Elapsed time and peak memory of each step that has run.
stage-times:
	python3 flow/stage_times.py $(BUILD_DIR)/logs/asap7/$(DESIGN)/base

# The README's layout picture, from the database of one stage.
picture:
	flow/picture.sh $(RESULTS)/$(STAGE).odb doc/layout.png

# The final DEF's wire-end rewrite on its small cases.
test-def-wire-ends:
	tests/cases/def_wire_ends/run.sh

check-floorplan: global_place
	python3 flow/power_sources.py --check
	ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_splash checks/floorplan/check.tcl

# CI runs the flow through global placement and the checks on its result.
ci: global_place check-floorplan early test-def-wire-ends

# CHECKS AND VIEWS OF THE FINAL LAYOUT
corner_libs = $(shell $(ORFS) print-$(1)_LIB_FILES | sed 's/^[^:]*: //')
PARASITICS ?= build/signoff/$(DESIGN)/parasitics
FINAL_ODB = $(RESULTS)/6_final.odb

.PHONY: test-def-wire-ends check-clock check-clock-pins check-cells check-final check-scan check-function handoff \
	check-model faults-clock faults-cells

check-clock:
	SLOW_LIBS='$(call corner_libs,SLOW)' FAST_LIBS='$(call corner_libs,FAST)' \
		ODB=$(FINAL_ODB) SPEF_DIR=$(PARASITICS) OUT=$(BUILD_DIR)/checks/clock \
		JOBS=2 THREADS=4 checks/clock/run.sh

check-cells:
	ODB=$(FINAL_ODB) openroad -exit -no_splash checks/cells/check.tcl

check-clock-pins:
	ODB=$(RESULTS)/$(STAGE).odb openroad -exit -no_splash flow/clock_pins.tcl

check-final:
	FINAL=1 ODB=$(FINAL_ODB) openroad -exit -no_splash checks/floorplan/check.tcl

check-scan:
	checks/scan/run.sh $(FINAL_ODB) $(RESULTS)/scan_chains.txt $(BUILD_DIR)/checks/scan

check-function:
	python3 checks/occ/run_occ.py
	python3 checks/xprop/run_xprop.py
	checks/latency/run.sh

handoff:
	SLOW_LIBS='$(call corner_libs,SLOW)' FAST_LIBS='$(call corner_libs,FAST)' \
		RESULTS=$(RESULTS) SPEF_DIR=$(PARASITICS) OUT=$(BUILD_DIR)/handoff \
		THREADS=$(NUM_CORES) flow/views.sh

# Each timing model of the hand-off against flat timing of the layout.
check-model:
	SLOW_LIBS='$(call corner_libs,SLOW)' FAST_LIBS='$(call corner_libs,FAST)' \
		RESULTS=$(RESULTS) SPEF_DIR=$(PARASITICS) MODELS=$(BUILD_DIR)/handoff \
		OUT=$(BUILD_DIR)/checks/model THREADS=$(NUM_CORES) checks/model/run.sh

faults-clock:
	LIBS='$(call corner_libs,SLOW)' ODB=$(FINAL_ODB) SPEF=$(PARASITICS)/SS.spef \
		OUT=$(BUILD_DIR)/faults/clock tests/faults/clock/run.sh

faults-cells:
	ODB=$(FINAL_ODB) OUT=$(BUILD_DIR)/faults/cells tests/faults/cells/run.sh

# Every check runs even after one has failed, and any failure fails the run.
# The views are written first, from a run of sign-off's extraction alone, so
# that the full run compares the committed views with fresh ones.
signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS) --only parasitics --out $(BUILD_DIR)/signoff_parasitics || status=1; \
	$(MAKE) --no-print-directory handoff PARASITICS=$(BUILD_DIR)/signoff_parasitics/parasitics || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k check-clock check-cells check-final check-scan \
		check-function check-model || status=1; \
	$(MAKE) --no-print-directory stage-times; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
