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
