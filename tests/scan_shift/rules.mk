# shift through every chain of the top, then through a copy with the links into two partition chains crossed
SCAN_SIM_TOP = $(BUILD)/scan_sim_top
SCAN_TOP_DATABASE ?= $(BUILD)/xc_core/5_place.odb
SCAN_SLICE_DATABASE ?= $(BUILD)/xc_slice/5_place.odb

.PHONY: scan-sim-top

scan-sim-top: $(SCAN_TOP_DATABASE) $(SCAN_SLICE_DATABASE)
	tests/scan_shift/run.sh xc_core $(SCAN_TOP_DATABASE) $(SCAN_SLICE_DATABASE)
	CASE_INPUT=$(SCAN_TOP_DATABASE) CASE_OUTPUT=$(SCAN_SIM_TOP)/xc_core_scan_crossed.odb \
		$(OPENROAD_RUN) tests/cases/xc_core_scan_crossed.tcl
	if tests/scan_shift/run.sh xc_core $(SCAN_SIM_TOP)/xc_core_scan_crossed.odb $(SCAN_SLICE_DATABASE) \
			> $(SCAN_SIM_TOP)/xc_core_scan_crossed.log; then \
		echo "crossed chains were accepted"; exit 1; \
	fi; \
	grep -F 'chain 9: scan_out never repeats scan_in, FAIL' $(SCAN_SIM_TOP)/xc_core_scan_crossed.log || { echo "the crossed chains failed without chain 9"; exit 1; }
