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
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(mode)_$(corner).sdc))
VIEWS_CHECKS = $(VIEWS)/checks
view_checks = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECKS)/$(1)_$(mode)_$(corner).txt))

.PHONY: views

views: $(call view_files,xc_slice) $(call view_files,xc_core) $(call view_checks,xc_slice) $(call view_checks,xc_core) \
	$(VIEWS_CHECKS)/views_sdc_sourced.log $(VIEWS_CHECKS)/views_sdc_reset_unmatched.log

# partition, copied from its final step and its timing views
$(VIEWS_SLICE)/xc_slice.gds: $(VIEWS_FINAL_SLICE)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_SLICE)/xc_slice.v: $(VIEWS_FINAL_SLICE)/final.v
	mkdir -p $(@D)
	cp $< $@

# the abstract with the gate, diode and own wire side area behind each input pin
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
VIEWS_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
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

# cell area and hold buffers of each level, for the flat timing
$(VIEWS)/%/cells.txt: $(call stamp,flow/views_cells.tcl) $(BUILD)/%/final.odb
	mkdir -p $(@D) $(VIEWS)/logs
	VIEWS_DATABASE=$(BUILD)/$*/final.odb VIEWS_CELLS=$@ \
		$(OPENROAD_RUN) -log $(VIEWS)/logs/$*_cells.log flow/views_cells.tcl

# sdc of each mode and corner, with the port budgets resolved on the final database as the sign-off's session
# of that corner resolves them, and the slacks of that session for the check
view_sdc_inputs = $(call stamp,flow/views_sdc.tcl) $(call stamp,flow/views_sdc_commands.tcl) $(BUILD)/$(1)/final.odb $(4) $(5)
view_sdc_run = VIEWS_LEVEL=$(1) CORNER=$(3) VIEWS_DATABASE=$(BUILD)/$(1)/final.odb VIEWS_SPEF=$(4) VIEWS_SLICE_LIB=$(5) \
	VIEWS_SDC=$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc VIEWS_SLACK=$(VIEWS_CHECKS)/$(1)_$(2)_$(3).slack

define view_sdc_rules
$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc $(VIEWS_CHECKS)/$(1)_$(2)_$(3).slack &: $(call view_sdc_inputs,$(1),$(2),$(3),$(4),$(5)) \
		$(call stamp,constraints/$(1)_$(2).sdc)
	mkdir -p $(VIEWS)/$(1) $(VIEWS_CHECKS) $(VIEWS)/logs
	$(call view_sdc_run,$(1),$(2),$(3),$(4),$(5)) VIEWS_SDC_INPUT=constraints/$(1)_$(2).sdc \
		$(OPENROAD_RUN) -log $(VIEWS)/logs/$(1)_sdc_$(2)_$(3).log flow/views_sdc.tcl

# the view alone, without the sign-off's procedures, must give the slacks of the committed sdc within 1 ps
$(VIEWS_CHECKS)/$(1)_$(2)_$(3).txt: $(call stamp,flow/views_sdc_check.tcl) $(call view_sdc_inputs,$(1),$(2),$(3),$(4),$(5)) \
		$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc $(VIEWS_CHECKS)/$(1)_$(2)_$(3).slack
	$(call view_sdc_run,$(1),$(2),$(3),$(4),$(5)) VIEWS_CHECK=$$@ \
		$(OPENROAD_RUN) -log $(VIEWS)/logs/$(1)_sdc_check_$(2)_$(3).log flow/views_sdc_check.tcl
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_sdc_rules,xc_slice,$(mode),$(corner),$(VIEWS_FINAL_SLICE)/final/xc_slice_$(corner).spef,)) \
	$(eval $(call view_sdc_rules,xc_core,$(mode),$(corner),$(VIEWS_CORE)/xc_core_$(corner).spef,$(VIEWS_SLICE)/xc_slice_$(corner).lib))))

# a view that still sources the sign-off's procedures and calls one, which the check must refuse for both
VIEWS_SOURCED_CASE = tests/cases/views_sdc_sourced.sdc

$(VIEWS_CHECKS)/views_sdc_sourced.log: $(VIEWS_SOURCED_CASE) $(call stamp,flow/views_sdc_check.tcl) $(call stamp,flow/views_sdc_commands.tcl)
	mkdir -p $(@D)
	if VIEWS_LEVEL=xc_slice CORNER=slow VIEWS_SDC=$(VIEWS_SOURCED_CASE) $(OPENROAD_RUN) flow/views_sdc_check.tcl > $@.part 2>&1; then \
		echo "a view sdc with a source line was accepted"; exit 1; \
	fi
	grep -F 'FAIL: $(VIEWS_SOURCED_CASE):4: source is not an sdc command' $@.part \
		|| { echo "the view sdc was refused without its source line"; exit 1; }
	grep -F 'FAIL: $(VIEWS_SOURCED_CASE):5: at_mean_arrival is not an sdc command' $@.part \
		|| { echo "the view sdc was refused without its call of at_mean_arrival"; exit 1; }
	mv $@.part $@

# the top's func sdc with a synchroniser pin misnamed, whose reset bound would then end nowhere
VIEWS_UNMATCHED_CASE = $(VIEWS_CHECKS)/views_sdc_reset_unmatched

$(VIEWS_UNMATCHED_CASE).log: tests/cases/views_sdc_reset_unmatched.sed $(call stamp,constraints/xc_core_func.sdc) \
		$(call view_sdc_inputs,xc_core,func,slow,$(VIEWS_CORE)/xc_core_slow.spef,$(VIEWS_SLICE)/xc_slice_slow.lib)
	mkdir -p $(@D)
	sed -f tests/cases/views_sdc_reset_unmatched.sed constraints/xc_core_func.sdc > $(VIEWS_UNMATCHED_CASE).sdc
	if VIEWS_LEVEL=xc_core CORNER=slow VIEWS_DATABASE=$(VIEWS_FINAL_CORE)/final.odb VIEWS_SPEF=$(VIEWS_CORE)/xc_core_slow.spef \
		VIEWS_SLICE_LIB=$(VIEWS_SLICE)/xc_slice_slow.lib VIEWS_SDC_INPUT=$(VIEWS_UNMATCHED_CASE).sdc \
		VIEWS_SDC=$(VIEWS_UNMATCHED_CASE).view.sdc VIEWS_SLACK=$(VIEWS_UNMATCHED_CASE).slack \
		$(OPENROAD_RUN) flow/views_sdc.tcl > $@.part 2>&1; then \
		echo "a reset bound to a pin that does not exist was accepted"; exit 1; \
	fi
	grep -F "pin 'u_core_reset_sync.first_sync_reg/D' not found" $@.part \
		|| { echo "the misnamed synchroniser pin failed without its name"; exit 1; }
	mv $@.part $@
