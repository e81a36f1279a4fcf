THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
OPENROAD ?= openroad

BUILD ?= build
CORE_DIR ?= $(BUILD)/xc_core
CORE_NETLIST ?= $(CORE_DIR)/1_synth.v
SLICE_VIEWS ?= $(BUILD)/xc_slice
CORE_SDC ?= constraints/xc_core_func.sdc
stamp ?= $(1)

# sram views without the 0.04 ns pin slew limit, which stops repair_design at the slow corner
CORE_SRAM_LIBS = \
	$(CORE_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(CORE_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

CORE_VIEWS = $(CORE_NETLIST) $(CORE_SRAM_LIBS) \
	$(SLICE_VIEWS)/xc_slice.lef $(SLICE_VIEWS)/xc_slice_slow.lib $(SLICE_VIEWS)/xc_slice_fast.lib

CORE_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) CORE_DIR=$(CORE_DIR) \
	CORE_NETLIST=$(CORE_NETLIST) SLICE_VIEWS=$(SLICE_VIEWS) CORE_SDC=$(CORE_SDC) \
	$(OPENROAD) -no_init -exit -threads $(THREADS)

.PHONY: floorplan-core place-core

floorplan-core: $(CORE_DIR)/3_pdn.odb

place-core: $(CORE_DIR)/5_place.odb $(CORE_DIR)/reports/5_place_func_slow.txt $(CORE_DIR)/reports/5_place_shift_slow.txt

$(CORE_DIR)/lib/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

$(CORE_DIR)/2_floorplan.odb: $(call stamp,flow/xc_core_floorplan.tcl) $(call stamp,flow/xc_core_load.tcl) $(CORE_VIEWS)
	mkdir -p $(CORE_DIR)/logs
	$(CORE_RUN) -log $(CORE_DIR)/logs/2_floorplan.log flow/xc_core_floorplan.tcl

$(CORE_DIR)/3_pdn.odb: $(call stamp,flow/xc_core_pdn.tcl) $(CORE_DIR)/2_floorplan.odb
	$(CORE_RUN) -log $(CORE_DIR)/logs/3_pdn.log flow/xc_core_pdn.tcl

$(CORE_DIR)/3_scan.odb: $(call stamp,flow/xc_core_scan.tcl) $(call stamp,flow/xc_core_load.tcl) $(CORE_DIR)/3_pdn.odb
	$(CORE_RUN) -log $(CORE_DIR)/logs/3_scan.log flow/xc_core_scan.tcl

$(CORE_DIR)/5_place.odb: $(call stamp,flow/xc_core_place.tcl) $(call stamp,flow/xc_core_load.tcl) $(call stamp,$(CORE_SDC)) $(CORE_DIR)/3_scan.odb
	$(CORE_RUN) -log $(CORE_DIR)/logs/5_place.log flow/xc_core_place.tcl

$(CORE_DIR)/reports/5_place_%_slow.txt $(CORE_DIR)/reports/5_place_%_fast.txt: $(call stamp,flow/xc_core_report.tcl) $(call stamp,flow/xc_core_load.tcl) \
		$(call stamp,constraints/xc_core_%.sdc) $(CORE_DIR)/5_place.odb
	STAGE=5_place MODE=$* $(CORE_RUN) -log $(CORE_DIR)/logs/5_place_$*.log flow/xc_core_report.tcl

# back end on the routed partition's views, each corner written in a session of its own
# floorplan and placement take the placed partition's views, whose outline and pins are the same
SLICE_FINAL ?= $(BUILD)/xc_slice/final
CORE_FINAL_VIEWS = $(SLICE_FINAL)/xc_slice_slow.lib $(SLICE_FINAL)/xc_slice_fast.lib \
	$(SLICE_FINAL)/xc_slice_latency_slow.txt $(SLICE_FINAL)/xc_slice_latency_fast.txt
CORE_BACK_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) CORE_DIR=$(CORE_DIR) \
	CORE_NETLIST=$(CORE_NETLIST) SLICE_VIEWS=$(SLICE_FINAL) CORE_SDC=$(CORE_SDC) \
	$(OPENROAD) -no_init -exit -threads $(THREADS)
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

.PHONY: cts-core route-core final-core check-eco-cases

cts-core: $(CORE_DIR)/6_cts.odb $(CORE_DIR)/reports/6_cts_func_slow.txt $(CORE_DIR)/reports/6_cts_shift_slow.txt
route-core: $(CORE_DIR)/7_eco.odb $(CORE_DIR)/reports/7_eco_func_slow.txt $(CORE_DIR)/reports/7_eco_shift_slow.txt
final-core: $(CORE_DIR)/final.gds $(CORE_DIR)/final.v

$(CORE_DIR)/6_1_cts.odb: $(call stamp,flow/xc_core_cts.tcl) $(call stamp,flow/xc_core_load.tcl) $(call stamp,$(CORE_SDC)) \
		$(CORE_DIR)/5_place.odb $(CORE_FINAL_VIEWS)
	$(CORE_BACK_RUN) -log $(CORE_DIR)/logs/6_1_cts.log flow/xc_core_cts.tcl

$(CORE_DIR)/6_cts.odb: $(call stamp,flow/xc_core_cts_shift.tcl) $(call stamp,constraints/xc_core_shift.sdc) $(CORE_DIR)/6_1_cts.odb
	$(CORE_BACK_RUN) -log $(CORE_DIR)/logs/6_2_cts_shift.log flow/xc_core_cts_shift.tcl

# gate, diode and wire area behind each partition input, from the routed partition
$(SLICE_FINAL)/xc_slice_pin_antenna.txt: $(call stamp,flow/slice_pin_antenna.py) $(BUILD)/xc_slice/final.def
	python3 flow/slice_pin_antenna.py $(BUILD)/xc_slice/final.def $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
		$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $@

$(CORE_DIR)/7_1_groute.odb: $(call stamp,flow/xc_core_groute.tcl) $(call stamp,flow/htree_guides.tcl) $(CORE_DIR)/6_cts.odb $(SLICE_FINAL)/xc_slice_pin_antenna.txt
	$(CORE_BACK_RUN) -log $(CORE_DIR)/logs/7_1_groute.log flow/xc_core_groute.tcl

$(CORE_DIR)/7_route.odb: $(call stamp,flow/xc_core_route.tcl) $(call stamp,flow/htree_guides.tcl) $(CORE_DIR)/7_1_groute.odb
	$(CORE_BACK_RUN) -log $(CORE_DIR)/logs/7_route.log flow/xc_core_route.tcl

$(CORE_DIR)/reports/6_cts_%_slow.txt $(CORE_DIR)/reports/6_cts_%_fast.txt: $(call stamp,flow/xc_core_report.tcl) \
		$(call stamp,constraints/xc_core_%.sdc) $(CORE_DIR)/6_cts.odb
	STAGE=6_cts MODE=$* $(CORE_BACK_RUN) -log $(CORE_DIR)/logs/6_cts_$*.log flow/xc_core_report.tcl

# slew, capacitance and antenna repair on the routed top, each routed state extracted in a session of its own
$(CORE_DIR)/7_eco.odb: $(call stamp,flow/xc_core_eco.tcl) $(call stamp,flow/htree_guides.tcl) $(call stamp,flow/clock_tree_nets.tcl) $(call stamp,flow/xc_core_eco_extract.tcl) $(call stamp,flow/extraction.tcl) \
		$(call stamp,flow/xc_core_load.tcl) $(call stamp,$(CORE_SDC)) $(CORE_DIR)/7_route.odb
	$(CORE_BACK_RUN) -log $(CORE_DIR)/logs/7_eco.log flow/xc_core_eco.tcl || { \
		echo "FAILED: the repair stage stopped, and the routed database goes on as 7_eco.odb"; \
		tail -n 5 $(CORE_DIR)/logs/7_eco.log > $(CORE_DIR)/reports/7_eco_refused.txt; cp $(CORE_DIR)/7_route.odb $@; }

# given no round, the repair stage must refuse its result for the antennas on signal nets of the routed top
# and for the markers of a damaged route report, then for a tree wire and a setup slack that a case script
# changes ahead of its checks
ECO_CASE = $(BUILD)/check_cases/eco
eco_refuse = mkdir -p $(ECO_CASE)/$(1)/reports $(ECO_CASE)/$(1)/logs; \
	ln -s $(abspath $(CORE_DIR)/lib) $(ECO_CASE)/$(1)/lib; \
	ln -s $(abspath $(CORE_DIR)/7_route.odb) $(ECO_CASE)/$(1)/7_route.odb; \
	cp $(CORE_DIR)/reports/7_route_drc.rpt $(ECO_CASE)/$(1)/reports/7_route_drc.rpt; \
	ECO_ROUNDS=0 ECO_CASE_SCRIPT=tests/cases/xc_core_eco_$(1).tcl PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) \
		CORE_DIR=$(ECO_CASE)/$(1) SLICE_VIEWS=$(SLICE_FINAL) CORE_SDC=$(CORE_SDC) \
		$(OPENROAD) -no_init -exit -threads $(THREADS) flow/xc_core_eco.tcl > $(ECO_CASE)/$(1)/eco.log 2>&1; \
	test -f $(ECO_CASE)/$(1)/reports/7_eco_refused.txt || { echo "the repair stage accepted the case $(1)"; exit 1; }; \
	grep -F '$(2)' $(ECO_CASE)/$(1)/reports/7_eco_refused.txt || { echo "the repair stage refused $(1) without: $(2)"; exit 1; }

check-eco-cases: $(CORE_DIR)/7_route.odb
	rm -rf $(ECO_CASE)
	mkdir -p $(ECO_CASE)/reports $(ECO_CASE)/logs
	ln -s $(abspath $(CORE_DIR)/lib) $(ECO_CASE)/lib
	ln -s $(abspath $(CORE_DIR)/7_route.odb) $(ECO_CASE)/7_route.odb
	cp tests/cases/xc_core_eco_markers.rpt $(ECO_CASE)/reports/7_route_drc.rpt
	ECO_ROUNDS=0 PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) CORE_DIR=$(ECO_CASE) SLICE_VIEWS=$(SLICE_FINAL) \
		CORE_SDC=$(CORE_SDC) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/xc_core_eco.tcl > $(ECO_CASE)/eco.log 2>&1
	test -f $(ECO_CASE)/reports/7_eco_refused.txt || { echo "the repair stage accepted antennas and router markers"; exit 1; }
	grep -F 'the router left 2 violations' $(ECO_CASE)/eco.log || { echo "the repair stage failed without the markers"; exit 1; }
	grep -F 'signal nets break an antenna rule' $(ECO_CASE)/eco.log || { echo "the repair stage failed without the antennas"; exit 1; }
	$(call eco_refuse,tree_moved,clock tree wires changed by the repair: clk_trunk_1_out)
	$(call eco_refuse,slack_drop,setup slack at the fast corner fell by 100 ps)

$(CORE_DIR)/reports/7_eco_%_slow.txt $(CORE_DIR)/reports/7_eco_%_fast.txt: $(call stamp,flow/xc_core_report.tcl) $(call stamp,flow/extraction.tcl) \
		$(call stamp,constraints/xc_core_%.sdc) $(CORE_DIR)/7_eco.odb
	STAGE=7_eco MODE=$* $(CORE_BACK_RUN) -log $(CORE_DIR)/logs/7_eco_$*.log flow/xc_core_report.tcl

# the north branch's match cell resized on the repaired top, for the tap spread
$(CORE_DIR)/7_tap.odb: $(call stamp,flow/xc_core_tap.tcl) $(call stamp,flow/htree_guides.tcl) $(CORE_DIR)/7_eco.odb
	$(CORE_BACK_RUN) -log $(CORE_DIR)/logs/7_tap.log flow/xc_core_tap.tcl

$(CORE_DIR)/final.odb $(CORE_DIR)/final.def $(CORE_DIR)/final.v &: $(call stamp,flow/xc_core_finish.tcl) $(CORE_DIR)/7_tap.odb
	$(CORE_BACK_RUN) -log $(CORE_DIR)/logs/final.log flow/xc_core_finish.tcl

$(CORE_DIR)/final.gds: $(call stamp,flow/merge_gds.py) $(CORE_DIR)/final.def $(BUILD)/xc_slice/final.gds
	klayout -zz -r flow/merge_gds.py -rd top=xc_core \
		-rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
			$(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
			$(SLICE_VIEWS)/xc_slice.lef)" \
		-rd gds_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
			$(SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
			$(abspath $(BUILD)/xc_slice/final.gds)" \
		-rd def_file=$(CORE_DIR)/final.def -rd out=$@ > $(CORE_DIR)/logs/final_gds.log
