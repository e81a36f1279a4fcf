BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_RUN ?= openroad -no_init -exit -threads $(THREADS)
KLAYOUT ?= klayout
SLICE_SDC ?= constraints/xc_slice_func.sdc constraints/xc_slice_shift.sdc
export BUILD PDK_ROOT FLOW_HOME

SLICE_BACK = $(BUILD)/xc_slice
SLICE_BACK_REPORTS = $(foreach stage,$(1),$(foreach mode,func shift,$(foreach corner,slow fast, \
	$(SLICE_BACK)/reports/$(stage)_$(mode)_$(corner).txt)))

.PHONY: cts-slice route-slice final-slice

cts-slice: $(SLICE_BACK)/6_cts.odb $(call SLICE_BACK_REPORTS,6_cts)
route-slice: $(SLICE_BACK)/7_route.odb $(call SLICE_BACK_REPORTS,7_route)
final-slice: $(SLICE_BACK)/final.gds $(SLICE_BACK)/final.v $(SLICE_BACK)/final/xc_slice.lef \
	$(SLICE_BACK)/final/xc_slice_slow.lib $(SLICE_BACK)/final/xc_slice_typical.lib $(SLICE_BACK)/final/xc_slice_fast.lib

# clock tree, then hold repair in the shift mode
$(SLICE_BACK)/6_1_cts.odb: $(call stamp,flow/xc_slice_cts.tcl) $(call stamp,flow/xc_slice_common.tcl) $(call stamp,constraints/xc_slice_func.sdc) $(SLICE_BACK)/5_place.odb
	$(OPENROAD_RUN) -log $(SLICE_BACK)/logs/6_1_cts.log flow/xc_slice_cts.tcl

$(SLICE_BACK)/6_cts.odb: $(call stamp,flow/xc_slice_cts_shift.tcl) $(call stamp,flow/xc_slice_common.tcl) $(call stamp,constraints/xc_slice_shift.sdc) $(SLICE_BACK)/6_1_cts.odb
	$(OPENROAD_RUN) -log $(SLICE_BACK)/logs/6_2_cts_shift.log flow/xc_slice_cts_shift.tcl

# routing, with antenna repair and fill ahead of detailed routing
$(SLICE_BACK)/7_route.odb: $(call stamp,flow/xc_slice_route.tcl) $(call stamp,flow/xc_slice_common.tcl) $(call stamp,constraints/xc_slice_func.sdc) $(SLICE_BACK)/6_cts.odb
	$(OPENROAD_RUN) -log $(SLICE_BACK)/logs/7_route.log flow/xc_slice_route.tcl

# timing after each stage, one mode and corner a session
$(SLICE_BACK)/reports/6_cts_%.txt: $(call stamp,flow/xc_slice_back_report.tcl) $(call stamp,flow/xc_slice_common.tcl) $(call stamp,$(SLICE_SDC)) $(SLICE_BACK)/6_cts.odb
	STAGE=6_cts MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	$(OPENROAD_RUN) -log $(SLICE_BACK)/logs/6_cts_$*.log flow/xc_slice_back_report.tcl

$(SLICE_BACK)/reports/7_route_%.txt: $(call stamp,flow/xc_slice_back_report.tcl) $(call stamp,flow/extraction.tcl) $(call stamp,flow/xc_slice_common.tcl) $(call stamp,$(SLICE_SDC)) $(SLICE_BACK)/7_route.odb
	STAGE=7_route MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	$(OPENROAD_RUN) -log $(SLICE_BACK)/logs/7_route_$*.log flow/xc_slice_back_report.tcl

# slew, capacitance and antenna repair on the routed database, not yet part of the chain to the final database
.PHONY: eco-slice
eco-slice: $(SLICE_BACK)/7_eco.odb

$(SLICE_BACK)/7_eco.odb: $(call stamp,flow/xc_slice_eco.tcl) $(call stamp,flow/xc_slice_common.tcl) \
		$(call stamp,constraints/xc_slice_func.sdc) $(SLICE_BACK)/7_route.odb \
		$(SLICE_BACK)/reports/7_route_func_slow.txt $(SLICE_BACK)/reports/7_route_func_fast.txt
	$(OPENROAD_RUN) -log $(SLICE_BACK)/logs/7_eco.log flow/xc_slice_eco.tcl

# database, def, netlist and abstract
$(SLICE_BACK)/final.odb $(SLICE_BACK)/final.def $(SLICE_BACK)/final.v $(SLICE_BACK)/final/xc_slice.lef &: \
		$(call stamp,flow/xc_slice_finish.tcl) $(call stamp,flow/xc_slice_common.tcl) $(SLICE_BACK)/7_route.odb
	$(OPENROAD_RUN) -log $(SLICE_BACK)/logs/final.log flow/xc_slice_finish.tcl

# cell layouts from the kit, layers by the platform's technology file
$(SLICE_BACK)/final.gds: $(call stamp,flow/merge_gds.py) $(SLICE_BACK)/final.def
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd top=xc_slice \
		-rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd lefs="$(abspath $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef)" \
		-rd gds_files=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		-rd def_file=$(SLICE_BACK)/final.def -rd out=$@ > $(SLICE_BACK)/logs/final_gds.log

# timing views of the routed partition, one corner a session
$(SLICE_BACK)/final/xc_slice_%.lib: $(call stamp,flow/xc_slice_final_views.tcl) $(call stamp,flow/extraction.tcl) $(call stamp,flow/xc_slice_common.tcl) \
		$(SLICE_BACK)/xc_slice_views.sdc $(SLICE_BACK)/final.odb
	CORNER=$* $(OPENROAD_RUN) -log $(SLICE_BACK)/logs/final_views_$*.log flow/xc_slice_final_views.tcl

$(SLICE_BACK)/final/xc_slice_latency_%.txt: $(SLICE_BACK)/final/xc_slice_%.lib
	test -f $@
