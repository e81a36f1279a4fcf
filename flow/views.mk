BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_RUN ?= openroad -no_init -exit -threads $(THREADS)
stamp ?= $(1)

# hand-off views of both levels, from the final databases
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEWS_SLICE = $(VIEWS)/xc_slice
VIEWS_CORE = $(VIEWS)/xc_core
VIEWS_FINAL_SLICE = $(BUILD)/xc_slice
VIEWS_FINAL_CORE = $(BUILD)/xc_core

view_files = $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/cells.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)

.PHONY: views

views: $(call view_files,xc_slice) $(call view_files,xc_core)

# partition, copied from its final step and its timing views
$(VIEWS_SLICE)/xc_slice.gds: $(VIEWS_FINAL_SLICE)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_SLICE)/xc_slice.v: $(VIEWS_FINAL_SLICE)/final.v
	mkdir -p $(@D)
	cp $< $@

# the abstract with the gate and diode area behind each input pin
$(VIEWS_SLICE)/xc_slice.lef: $(call stamp,flow/slice_pin_antenna.py) $(VIEWS_FINAL_SLICE)/final/xc_slice.lef \
		$(VIEWS_FINAL_SLICE)/final/xc_slice_pin_antenna.txt
	mkdir -p $(@D)
	python3 flow/slice_pin_antenna.py --lef $(VIEWS_FINAL_SLICE)/final/xc_slice_pin_antenna.txt \
		$(VIEWS_FINAL_SLICE)/final/xc_slice.lef $@

$(VIEWS_SLICE)/xc_slice_%.lib: $(VIEWS_FINAL_SLICE)/final/xc_slice_%.lib
	mkdir -p $(@D)
	cp $< $@

# the partition's timing views write their spef in the same session
$(VIEWS_FINAL_SLICE)/final/xc_slice_%.spef: $(VIEWS_FINAL_SLICE)/final/xc_slice_%.lib
	test -f $@

$(VIEWS_SLICE)/xc_slice_%.spef: $(VIEWS_FINAL_SLICE)/final/xc_slice_%.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_SLICE)/xc_slice_%.sdc: $(call stamp,constraints/xc_slice_%.sdc)
	mkdir -p $(@D)
	cp constraints/xc_slice_$*.sdc $@

# top
$(VIEWS_CORE)/xc_core.gds: $(VIEWS_FINAL_CORE)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_CORE)/xc_core.v: $(VIEWS_FINAL_CORE)/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_FINAL_CORE)/xc_core_abstract.lef: $(call stamp,flow/xc_core_abstract.tcl) $(VIEWS_FINAL_CORE)/final.odb
	mkdir -p $(VIEWS)/logs
	VIEWS_DATABASE=$(VIEWS_FINAL_CORE)/final.odb VIEWS_LEF=$@ \
		$(OPENROAD_RUN) -log $(VIEWS)/logs/xc_core_abstract.log flow/xc_core_abstract.tcl

# synthesis leaves these ports without a load, because the APB port ignores bits 1:0 of the byte address
# and does not need apb_penable, so they reach no gate and carry no area
VIEWS_OPEN_PORTS = apb_paddr[0] apb_paddr[1] apb_penable
VIEWS_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(VIEWS_FINAL_CORE)/xc_core_pin_antenna.txt: $(call stamp,flow/core_pin_antenna.py) $(call stamp,flow/slice_pin_antenna.py) \
		$(VIEWS_FINAL_CORE)/final.def $(VIEWS_FINAL_SLICE)/final/xc_slice_pin_antenna.txt
	python3 flow/core_pin_antenna.py $(foreach port,$(VIEWS_OPEN_PORTS),--open '$(port)') $(VIEWS_FINAL_CORE)/final.def \
		$(VIEWS_FINAL_SLICE)/final/xc_slice_pin_antenna.txt $(VIEWS_CELL_LEFS) $@

# the abstract with the gate and diode area behind each signal pin, the partitions' own included
$(VIEWS_CORE)/xc_core.lef: $(call stamp,flow/core_pin_antenna.py) $(VIEWS_FINAL_CORE)/xc_core_abstract.lef \
		$(VIEWS_FINAL_CORE)/xc_core_pin_antenna.txt
	mkdir -p $(@D)
	python3 flow/core_pin_antenna.py --lef $(VIEWS_FINAL_CORE)/xc_core_pin_antenna.txt \
		$(VIEWS_FINAL_CORE)/xc_core_abstract.lef $@

$(VIEWS_CORE)/xc_core_%.spef: $(call stamp,flow/xc_core_extract.tcl) $(call stamp,flow/extraction.tcl) $(VIEWS_FINAL_CORE)/final.odb
	mkdir -p $(@D) $(VIEWS)/logs
	CORNER=$* VIEWS_DATABASE=$(VIEWS_FINAL_CORE)/final.odb VIEWS_SPEF=$@ \
		$(OPENROAD_RUN) -log $(VIEWS)/logs/xc_core_extract_$*.log flow/xc_core_extract.tcl

# the timing model must not count an input driver into its arcs, and keeps the scan arcs for both modes
$(VIEWS_FINAL_CORE)/xc_core_views.sdc: $(call stamp,constraints/xc_core_func.sdc)
	grep -v -e set_driving_cell -e set_case_analysis constraints/xc_core_func.sdc > $@

# one corner a session, on the partition's model of the same corner
$(VIEWS_CORE)/xc_core_%.lib: $(call stamp,flow/xc_core_final_views.tcl) $(VIEWS_FINAL_CORE)/xc_core_views.sdc \
		$(VIEWS_FINAL_CORE)/final.odb $(VIEWS_CORE)/xc_core_%.spef $(VIEWS_SLICE)/xc_slice_%.lib
	CORNER=$* VIEWS_DATABASE=$(VIEWS_FINAL_CORE)/final.odb VIEWS_SPEF=$(VIEWS_CORE)/xc_core_$*.spef \
		VIEWS_SDC=$(VIEWS_FINAL_CORE)/xc_core_views.sdc VIEWS_SLICE_LIB=$(VIEWS_SLICE)/xc_slice_$*.lib VIEWS_LIB=$@ \
		$(OPENROAD_RUN) -log $(VIEWS)/logs/xc_core_views_$*.log flow/xc_core_final_views.tcl

$(VIEWS_CORE)/xc_core_%.sdc: $(call stamp,constraints/xc_core_%.sdc)
	mkdir -p $(@D)
	cp constraints/xc_core_$*.sdc $@

# cell area and hold buffers of each level, for the flat timing
$(VIEWS)/%/cells.txt: $(call stamp,flow/views_cells.tcl) $(BUILD)/%/final.odb
	mkdir -p $(@D) $(VIEWS)/logs
	VIEWS_DATABASE=$(BUILD)/$*/final.odb VIEWS_CELLS=$@ \
		$(OPENROAD_RUN) -log $(VIEWS)/logs/$*_cells.log flow/views_cells.tcl
