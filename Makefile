BUILD = build
.DEFAULT_GOAL := all
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export BUILD PDK_ROOT FLOW_HOME

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
OPENROAD_RUN = $(OPENROAD) -no_init -exit -threads $(THREADS)

# content stamps: a stage is redone when the content of a committed input
# changes, not its date, so a fresh checkout reuses a build folder
STAMP = $(BUILD)/stamps
stamp = $(patsubst %,$(STAMP)/%.md5,$(1))

$(STAMP)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

FORCE:

.PRECIOUS: $(STAMP)/%.md5

SLICE = $(BUILD)/xc_slice
SLICE_RTL = rtl/xc_pkg.sv rtl/xc_waksman_stage.sv $(sort $(wildcard rtl/xc_slice*.sv))
CORE_RTL = rtl/xc_pkg.sv $(filter-out rtl/xc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC = constraints/xc_slice_func.sdc constraints/xc_slice_shift.sdc

.PHONY: all ci picture model-check function-slice function-core synth-slice synth-core floorplan-slice gpl-slice place-slice slice-views check-slice check-slice-gpl check-core check-core-routed check-cases \
	derate-check early-slice early-core reset-sim scan-sim clean

all: place-slice slice-views check-slice

ci: model-check derate-check function-slice function-core bench-cases reset-split reset-skew synth-core gpl-slice check-slice-gpl check-cases early-slice place-core check-core early-core reset-sim multicycle-proof scan-sim

include flow/xc_core.mk
include flow/xc_slice_back.mk
include flow/views.mk
include tests/scan_shift/rules.mk
include tests/idle_power/rules.mk
include tests/flat_timing/rules.mk
include tests/multicycle/rules.mk
include tests/bench_cases/rules.mk
include tests/reset_split/rules.mk
include tests/reset_skew/rules.mk

# synthesis
synth-slice: $(SLICE)/1_synth.v
synth-core: $(BUILD)/xc_core/1_synth.v

$(SLICE)/1_synth.v: $(call stamp,flow/synth.tcl) $(call stamp,$(SLICE_RTL))
	mkdir -p $(SLICE)/logs
	LEVEL=xc_slice RTL_FILES="$(SLICE_RTL)" $(YOSYS) -q -l $(SLICE)/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/xc_core/1_synth.v: $(call stamp,flow/synth.tcl) $(call stamp,$(CORE_RTL))
	mkdir -p $(BUILD)/xc_core/logs
	LEVEL=xc_core RTL_FILES="$(CORE_RTL)" $(YOSYS) -q -l $(BUILD)/xc_core/logs/1_synth.log -c flow/synth.tcl

# partition floorplan, scan cells and power grid
floorplan-slice: $(SLICE)/3_pdn.odb

$(SLICE)/2_floorplan.odb: $(call stamp,flow/xc_slice_floorplan.tcl) $(call stamp,flow/xc_slice_common.tcl) $(SLICE)/1_synth.v
	$(OPENROAD_RUN) -log $(SLICE)/logs/2_floorplan.log flow/xc_slice_floorplan.tcl

$(SLICE)/2_scan.odb: $(call stamp,flow/xc_slice_scan.tcl) $(call stamp,flow/xc_slice_common.tcl) $(SLICE)/2_floorplan.odb
	$(OPENROAD_RUN) -log $(SLICE)/logs/2_scan.log flow/xc_slice_scan.tcl

$(SLICE)/3_pdn.odb: $(call stamp,flow/xc_slice_pdn.tcl) $(call stamp,flow/xc_slice_common.tcl) $(SLICE)/2_scan.odb
	$(OPENROAD_RUN) -log $(SLICE)/logs/3_pdn.log flow/xc_slice_pdn.tcl

# placement
gpl-slice: $(SLICE)/4_place_global.odb
place-slice: $(SLICE)/5_place.odb $(SLICE)/reports/5_place_func_slow.txt $(SLICE)/reports/5_place_func_fast.txt \
	$(SLICE)/reports/5_place_shift_slow.txt $(SLICE)/reports/5_place_shift_fast.txt

$(SLICE)/4_place_global.odb: $(call stamp,flow/xc_slice_global_place.tcl) $(call stamp,flow/xc_slice_common.tcl) $(call stamp,constraints/xc_slice_func.sdc) $(SLICE)/3_pdn.odb
	$(OPENROAD_RUN) -log $(SLICE)/logs/4_place_global.log flow/xc_slice_global_place.tcl

$(SLICE)/5_place.odb: $(call stamp,flow/xc_slice_place.tcl) $(call stamp,flow/enable_tree.tcl) $(call stamp,flow/xc_slice_common.tcl) $(call stamp,constraints/xc_slice_func.sdc) $(SLICE)/4_place_global.odb
	$(OPENROAD_RUN) -log $(SLICE)/logs/5_place.log flow/xc_slice_place.tcl

$(SLICE)/reports/5_place_%.txt: $(call stamp,flow/xc_slice_report.tcl) $(call stamp,flow/xc_slice_common.tcl) $(call stamp,$(SLICE_SDC)) $(SLICE)/5_place.odb
	STAGE=5_place MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	$(OPENROAD_RUN) -log $(SLICE)/logs/5_place_$*.log flow/xc_slice_report.tcl

# views for the top
slice-views: $(SLICE)/xc_slice.lef $(SLICE)/xc_slice_slow.lib $(SLICE)/xc_slice_typical.lib $(SLICE)/xc_slice_fast.lib

# the timing model must not count an input driver into its arcs, and keeps the scan arcs for both modes
$(SLICE)/xc_slice_views.sdc: $(call stamp,constraints/xc_slice_func.sdc)
	grep -v -e set_driving_cell -e set_case_analysis constraints/xc_slice_func.sdc > $@

$(SLICE)/xc_slice_%.lib: $(call stamp,flow/xc_slice_views.tcl) $(call stamp,flow/xc_slice_common.tcl) $(SLICE)/xc_slice_views.sdc $(SLICE)/5_place.odb
	CORNER=$* $(OPENROAD_RUN) -log $(SLICE)/logs/views_$*.log flow/xc_slice_views.tcl

$(SLICE)/xc_slice.lef: $(call stamp,flow/xc_slice_abstract.tcl) $(call stamp,flow/xc_slice_common.tcl) $(SLICE)/5_place.odb
	$(OPENROAD_RUN) -log $(SLICE)/logs/abstract.log flow/xc_slice_abstract.tcl

# floorplan checks
check-slice: $(SLICE)/3_pdn.odb $(SLICE)/5_place.odb
	CHECK_INPUT=$(SLICE)/3_pdn.odb CHECK_UTILIZATION=48 $(OPENROAD_RUN) flow/check_floorplan.tcl
	CHECK_INPUT=$(SLICE)/5_place.odb CHECK_SCAN_CHAINS=4 $(OPENROAD_RUN) flow/check_floorplan.tcl

check-slice-gpl: $(SLICE)/3_pdn.odb $(SLICE)/4_place_global.odb
	CHECK_INPUT=$(SLICE)/3_pdn.odb CHECK_UTILIZATION=48 $(OPENROAD_RUN) flow/check_floorplan.tcl
	CHECK_INPUT=$(SLICE)/4_place_global.odb CHECK_SCAN_CHAINS=4 $(OPENROAD_RUN) flow/check_floorplan.tcl

check-core: $(BUILD)/xc_core/3_pdn.odb $(BUILD)/xc_core/5_place.odb
	CHECK_INPUT=$(BUILD)/xc_core/3_pdn.odb CHECK_UTILIZATION=44 CHECK_FEEDS=signoff/xc_core.toml $(OPENROAD_RUN) flow/check_floorplan.tcl
	CHECK_INPUT=$(BUILD)/xc_core/5_place.odb CHECK_SCAN_FIRST=16 CHECK_SCAN_CHAINS=4 $(OPENROAD_RUN) flow/check_floorplan.tcl

# every case is a bad floorplan or a damaged copy of a database, and the check must refuse it for the reason given
CASE_DIR = $(BUILD)/check_cases
refuse = if CHECK_INPUT=$(1) $(2) $(OPENROAD_RUN) flow/check_floorplan.tcl > $(CASE_DIR)/$(notdir $(1)).log; then \
		echo "$(1) was accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: $(3)' $(CASE_DIR)/$(notdir $(1)).log || { echo "$(1) was refused without: $(3)"; exit 1; }

check-cases: $(SLICE)/4_place_global.odb $(BUILD)/xc_core/3_pdn.odb
	mkdir -p $(CASE_DIR)
	CASE_INPUT=$(SLICE)/4_place_global.odb CASE_OUTPUT=$(CASE_DIR)/xc_slice_chain_broken.odb \
		$(OPENROAD_RUN) tests/cases/xc_slice_chain_broken.tcl
	CASE_INPUT=$(BUILD)/xc_core/3_pdn.odb CASE_OUTPUT=$(CASE_DIR)/xc_core_sram_turned.odb \
		$(OPENROAD_RUN) tests/cases/xc_core_sram_turned.tcl
	CASE_INPUT=$(BUILD)/xc_core/3_pdn.odb CASE_OUTPUT=$(CASE_DIR)/xc_core_egress_pin_moved.odb \
		$(OPENROAD_RUN) tests/cases/xc_core_egress_pin_moved.tcl
	CASE_INPUT=$(BUILD)/xc_core/3_pdn.odb CASE_OUTPUT=$(CASE_DIR)/xc_core_scan_pin_west.odb \
		$(OPENROAD_RUN) tests/cases/xc_core_scan_pin_west.tcl
	$(call refuse,tests/cases/xc_slice_ingress_pin_west.def,CHECK_UTILIZATION=48,pin ingress_data[0] is on the west edge)
	$(call refuse,$(CASE_DIR)/xc_slice_chain_broken.odb,CHECK_SCAN_CHAINS=4,scan chain 2 is broken after)
	$(call refuse,$(CASE_DIR)/xc_core_sram_turned.odb,CHECK_UTILIZATION=44,read port of u_settings1.u_sram faces north)
	$(call refuse,$(CASE_DIR)/xc_core_egress_pin_moved.odb,CHECK_UTILIZATION=44,pin egress_data[13] is not above u_slice1)
	$(call refuse,$(CASE_DIR)/xc_core_scan_pin_west.odb,CHECK_UTILIZATION=44,pin scan_out[9] is on the west edge, not north)
	$(call refuse,$(BUILD)/xc_core/3_pdn.odb,CHECK_FEEDS=tests/cases/xc_core_feed_off_ring.toml,VDD feed point met5 250.00 14.54 is not on the core ring)
	if python3 flow/slice_pin_antenna.py tests/cases/slice_pin_antenna_floating.def $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CASE_DIR)/slice_pin_antenna_floating.txt \
		> $(CASE_DIR)/slice_pin_antenna_floating.log 2>&1; then echo "a partition input without a gate was accepted"; exit 1; fi
	grep -F 'input pin floating_in reaches no gate' $(CASE_DIR)/slice_pin_antenna_floating.log
	if python3 flow/core_pin_antenna.py tests/cases/core_pin_antenna_floating.def tests/cases/core_pin_antenna_slice.txt \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CASE_DIR)/core_pin_antenna_floating.txt \
		> $(CASE_DIR)/core_pin_antenna_floating.log 2>&1; then echo "a top input without a gate was accepted"; exit 1; fi
	grep -F 'input pin ingress_data[0] reaches no gate inside the top' $(CASE_DIR)/core_pin_antenna_floating.log
	mkdir -p $(CASE_DIR)/floorplan/xc_slice $(CASE_DIR)/floorplan/xc_core
	cp tests/cases/xc_slice_floorplan_sparse.v $(CASE_DIR)/floorplan/xc_slice/1_synth.v
	if BUILD=$(CASE_DIR)/floorplan $(OPENROAD_RUN) flow/xc_slice_floorplan.tcl > $(CASE_DIR)/xc_slice_floorplan_sparse.log 2>&1; then \
		echo "a partition netlist far below 48% was accepted"; exit 1; fi
	grep -F 'utilization 0.0% of the frozen outline is more than 1 point off 48%' $(CASE_DIR)/xc_slice_floorplan_sparse.log
	ln -sfn $(abspath $(BUILD)/xc_core/lib) $(CASE_DIR)/floorplan/xc_core/lib
	if PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) CORE_DIR=$(CASE_DIR)/floorplan/xc_core CORE_NETLIST=tests/cases/xc_core_floorplan_sparse.v \
		SLICE_VIEWS=$(SLICE) CORE_SDC=$(CORE_SDC) $(OPENROAD_RUN) flow/xc_core_floorplan.tcl > $(CASE_DIR)/xc_core_floorplan_sparse.log 2>&1; then \
		echo "a top netlist of srams alone was accepted"; exit 1; fi
	grep -F 'utilization 41.7% of the frozen outline is more than 1 point off 44%' $(CASE_DIR)/xc_core_floorplan_sparse.log

# h-tree layers on the routed top, first on a copy with one tree wire moved to met3
check-core-routed: $(BUILD)/xc_core/final.odb
	mkdir -p $(CASE_DIR)
	CASE_INPUT=$(BUILD)/xc_core/final.odb CASE_OUTPUT=$(CASE_DIR)/xc_core_htree_met3.odb \
		$(OPENROAD_RUN) tests/cases/xc_core_htree_met3.tcl
	$(call refuse,$(CASE_DIR)/xc_core_htree_met3.odb,CHECK_CLOCK_LAYERS=$(CASE_DIR)/xc_core_htree_met3.txt,h-tree net clk_branch_spine_1_out runs 200.)
	CHECK_INPUT=$(BUILD)/xc_core/final.odb CHECK_CLOCK_LAYERS=$(BUILD)/xc_core/reports/htree_layers.txt \
		$(OPENROAD_RUN) flow/check_floorplan.tcl

# four-state reset of the synthesised netlists, then a reset that is too short and must leave the alarms unknown
RESET_SIM = $(BUILD)/reset_sim

reset-sim: $(BUILD)/xc_core/1_synth.v $(SLICE)/1_synth.v
	tests/four_state_reset/run.sh
	if tests/four_state_reset/run.sh +reset_cycles=1 > $(RESET_SIM)/short_reset.log; then \
		echo "a reset of one clk cycle was accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: alarm_settings has 4 unknown bits of 4' $(RESET_SIM)/short_reset.log || { echo "the short reset failed without unknown alarms"; exit 1; }

# shift through the partition's chains, then through a copy with chains 2 and 3 crossed
SCAN_SIM = $(BUILD)/scan_sim

scan-sim: $(SLICE)/5_place.odb
	tests/scan_shift/run.sh xc_slice
	CASE_INPUT=$(SLICE)/5_place.odb CASE_OUTPUT=$(SCAN_SIM)/xc_slice_scan_crossed.odb \
		$(OPENROAD_RUN) tests/cases/xc_slice_scan_crossed.tcl
	if tests/scan_shift/run.sh xc_slice $(SCAN_SIM)/xc_slice_scan_crossed.odb > $(SCAN_SIM)/xc_slice_scan_crossed.log; then \
		echo "crossed chains were accepted"; exit 1; \
	fi; \
	grep -F 'chain 2: scan_out never repeats scan_in, FAIL' $(SCAN_SIM)/xc_slice_scan_crossed.log || { echo "the crossed chains failed without chain 2"; exit 1; }

# reference model self-check, and the committed cases equal to their generator's output
model-check:
	python3 model/xc_model.py
	python3 model/make_cases.py
	git diff --exit-code -- tests/cases

# the sram derates and clock pin uncertainties of both top sdcs equal to their generator's output, after a
# copy of the functional sdc with its late delay derate set back to 1.10, and a copy of the shift sdc without
# the setup uncertainty of the sram clock pins, have been refused
DERATE_CHECK = python3 flow/sram_derates.py --check
DERATE_CASE = $(BUILD)/derate_check/sram_derate_changed
UNCERTAINTY_CASE = $(BUILD)/derate_check/sram_setup_uncertainty_dropped

derate-check:
	mkdir -p $(dir $(DERATE_CASE))
	sed -f tests/cases/sram_derate_changed.sed constraints/xc_core_func.sdc > $(DERATE_CASE).sdc
	if $(DERATE_CHECK) $(DERATE_CASE).sdc > $(DERATE_CASE).log; then \
		echo "a changed sram derate was accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: $(DERATE_CASE).sdc: -late -cell_delay sram derate is 1.10, the generator gives' $(DERATE_CASE).log \
		|| { echo "the changed sram derate failed without its late delay derate"; exit 1; }
	sed -f tests/cases/sram_setup_uncertainty_dropped.sed constraints/xc_core_shift.sdc > $(UNCERTAINTY_CASE).sdc
	if $(DERATE_CHECK) $(UNCERTAINTY_CASE).sdc > $(UNCERTAINTY_CASE).log; then \
		echo "an sram clock pin uncertainty without its setup figure was accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: $(UNCERTAINTY_CASE).sdc: no sram setup uncertainty, the generator gives 0.40' $(UNCERTAINTY_CASE).log \
		|| { echo "the dropped setup uncertainty failed without its reason"; exit 1; }
	$(DERATE_CHECK) constraints/xc_core_func.sdc constraints/xc_core_shift.sdc

# sign-off function checks at both levels
function-slice:
	$(SIGNOFF) run signoff/xc_slice.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/so_function_slice

function-core:
	$(SIGNOFF) run signoff/xc_core.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/so_function_core

# early sign-off, constraints and taps ahead of routing
EARLY_SLICE ?= $(SLICE)/4_place_global.odb
EARLY_CORE ?= $(BUILD)/xc_core/5_place.odb

early-slice: $(EARLY_SLICE)
	$(SIGNOFF) run signoff/xc_slice.toml --early $(EARLY_SLICE) --out $(BUILD)/so_early_slice

# the top's configuration reads every partition view
early-core: $(EARLY_CORE) slice-views
	$(SIGNOFF) run signoff/xc_core.toml --early $(EARLY_CORE) -D slice_views=$(SLICE) --out $(BUILD)/so_early_core

clean:
	rm -rf $(SLICE) $(BUILD)/xc_core $(BUILD)/views $(BUILD)/so_early_slice $(BUILD)/so_early_core

# the README's picture of the placed top, drawn from the database
PYTHON ?= $(or $(PYTHON_EXE),python3)

picture: $(BUILD)/xc_core/5_place.odb
	ODB=$(BUILD)/xc_core/5_place.odb OUT=$(BUILD)/xc_core/reports/layout.txt $(OPENROAD_RUN) flow/layout_dump.tcl
	$(PYTHON) flow/layout_picture.py $(BUILD)/xc_core/reports/layout.txt runs/xc_core_place.png 900

# every level to gds, the whole sign-off at each, then the project's own scripts on the final databases
# each step runs even when an earlier one fails, and the target fails if any did
SIGNOFF_STEPS = \
	"$(SIGNOFF) run signoff/xc_slice.toml -j $(THREADS)" \
	"$(SIGNOFF) run signoff/xc_core.toml -j $(THREADS)" \
	"$(MAKE) check-core-routed" \
	"$(MAKE) reset-sim" \
	"$(MAKE) reset-split" \
	"$(MAKE) reset-skew" \
	"$(MAKE) multicycle-proof" \
	"$(MAKE) scan-sim" \
	"$(MAKE) scan-sim-top SCAN_TOP_DATABASE=$(BUILD)/xc_core/final.odb SCAN_SLICE_DATABASE=$(SLICE)/final.odb" \
	"$(MAKE) views" \
	"$(MAKE) flat-timing" \
	"$(MAKE) idle-power"

.PHONY: signoff
signoff: final-slice final-core
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; sh -c "$$step" || { echo "FAILED: $$step"; failed=1; }; \
	done; exit $$failed

# pictures of the final layouts, met1 to met5, drawn from the GDS
.PHONY: pictures
pictures: $(SLICE)/final.gds $(BUILD)/xc_core/final.gds
	klayout -zz -r flow/gds_picture.py -rd gds=$(SLICE)/final.gds -rd out=runs/xc_slice_final.png -rd width=240 -rd height=900
	klayout -zz -r flow/gds_picture.py -rd gds=$(BUILD)/xc_core/final.gds -rd out=runs/xc_core_final.png -rd width=900 -rd height=700
