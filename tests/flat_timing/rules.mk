BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
VIEWS ?= $(BUILD)/views
export BUILD PDK_ROOT FLOW_HOME

# the netlists and parasitics that are timed are those of the hand-off views
FLAT = $(BUILD)/flat_timing
FLAT_CORE = $(VIEWS)/xc_core
FLAT_SLICE = $(VIEWS)/xc_slice
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
FLAT_FIGURES = $(FLAT_RUNS:%=$(FLAT)/reports/%.figures)
FLAT_TABLE_FIGURES = $(FLAT_FIGURES) $(FLAT)/reports/func_typical.figures $(FLAT)/reports/shift_typical.figures
FLAT_CHECK = python3 tests/flat_timing/check.py --core $(FLAT_CORE) --slice $(FLAT_SLICE)
FLAT_LINKED = tests/flat_timing/report.tcl $(FLAT_CORE)/cells.txt $(FLAT_SLICE)/cells.txt \
	$(FLAT_CORE)/xc_core.v $(FLAT_SLICE)/xc_slice.v \
	$(foreach corner,slow typical fast,$(FLAT_CORE)/xc_core_$(corner).spef $(FLAT_SLICE)/xc_slice_$(corner).spef)

.PHONY: flat-timing

# one sta session for each mode and corner, on the top's views in the folder given
flat_report = mkdir -p $(dir $(4)) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) \
	FLAT_CORE=$(5) FLAT_SLICE=$(FLAT_SLICE) FLAT_REPORT=$(4).txt FLAT_FIGURES=$(4).figures FLAT_GROUPS=$(4).groups \
	$(STA) -no_init -no_splash -exit -threads $(THREADS) tests/flat_timing/report.tcl > $(4).log 2>&1 \
	|| { tail -n 5 $(4).log; exit 1; }

# the top's view sdc of the mode and corner, whose port budgets count from the reference pins of its own sign-off
$(FLAT)/reports/%.figures: $(FLAT_CORE)/xc_core_%.sdc $(FLAT_LINKED)
	$(call flat_report,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$<,$(@D)/$*,$(FLAT_CORE))

# a clock tightened to 5 ns after the func view of the slow corner, which must fail on setup
FLAT_CLOCK_CASE = $(FLAT)/cases/flat_timing_clock_tight

$(FLAT_CLOCK_CASE).sdc: tests/cases/flat_timing_clock_tight.sdc $(FLAT_CORE)/xc_core_func_slow.sdc
	mkdir -p $(@D)
	cat $(FLAT_CORE)/xc_core_func_slow.sdc tests/cases/flat_timing_clock_tight.sdc > $@

$(FLAT_CLOCK_CASE).figures: $(FLAT_CLOCK_CASE).sdc $(FLAT_LINKED)
	$(call flat_report,func,slow,$(FLAT_CLOCK_CASE).sdc,$(FLAT_CLOCK_CASE),$(FLAT_CORE))

# the top's views with clk_tap_north renamed, which must fail on that tap alone
FLAT_TAP_CASE = $(FLAT)/cases/flat_timing_tap_missing

$(FLAT_TAP_CASE)/xc_core.v $(FLAT_TAP_CASE)/xc_core_slow.spef &: tests/cases/flat_timing_tap_missing.tcl \
		$(FLAT_CORE)/xc_core.v $(FLAT_CORE)/xc_core_slow.spef
	CASE_INPUT=$(FLAT_CORE) CASE_OUTPUT=$(FLAT_TAP_CASE) CASE_CORNER=slow \
		$(STA) -no_init -no_splash -exit tests/cases/flat_timing_tap_missing.tcl

$(FLAT_TAP_CASE).figures: $(FLAT_TAP_CASE)/xc_core.v $(FLAT_TAP_CASE)/xc_core_slow.spef $(FLAT_CORE)/xc_core_func_slow.sdc $(FLAT_LINKED)
	$(call flat_report,func,slow,$(FLAT_CORE)/xc_core_func_slow.sdc,$(FLAT_TAP_CASE),$(FLAT_TAP_CASE))

# the earliest data at ingress_data[0] put ahead of its minimum budget, which must fail on that input
FLAT_INPUT_CASE = $(FLAT)/cases/flat_timing_input_early

$(FLAT_INPUT_CASE).figures: tests/cases/flat_timing_input_early.sed $(FLAT)/reports/func_fast.figures
	mkdir -p $(@D)
	sed -f $< $(FLAT)/reports/func_fast.figures > $@

# the integration tables, from the flat runs of the views alone, typical corner included
$(FLAT)/tables.txt: tests/flat_timing/tables.py $(FLAT_TABLE_FIGURES)
	python3 tests/flat_timing/tables.py $(FLAT)/reports $@

# the check first on both cases, then on the design
flat-timing: $(FLAT_FIGURES) $(FLAT_CLOCK_CASE).figures $(FLAT_TAP_CASE).figures $(FLAT_INPUT_CASE).figures $(FLAT)/tables.txt
	if $(FLAT_CHECK) $(FLAT_CLOCK_CASE).figures $(filter-out %/func_slow.figures,$(FLAT_FIGURES)) > $(FLAT_CLOCK_CASE).log; then \
		echo "a clock of 5 ns was accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: setup func slow' $(FLAT_CLOCK_CASE).log | grep -F 'flat_timing_clock_tight.sdc' \
		|| { echo "the clock of 5 ns failed without a setup miss"; exit 1; }
	if $(FLAT_CHECK) $(FLAT_TAP_CASE).figures $(filter-out %/func_slow.figures,$(FLAT_FIGURES)) > $(FLAT_TAP_CASE).log; then \
		echo "a missing clk_tap_north was accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: taps func slow, 1 of 11 unusable: clk_tap_north missing' $(FLAT_TAP_CASE).log \
		|| { echo "the missing clk_tap_north failed without that tap alone"; exit 1; }
	if $(FLAT_CHECK) $(FLAT_INPUT_CASE).figures $(filter-out %/func_fast.figures,$(FLAT_FIGURES)) > $(FLAT_INPUT_CASE).log; then \
		echo "an input ahead of its minimum budget was accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: partition input budgets func fast' $(FLAT_INPUT_CASE).log | grep -F 'ingress_data[0] -0.500 ns at u_slice0/case_load/A' \
		|| { echo "the early ingress_data[0] failed without that input"; exit 1; }
	$(FLAT_CHECK) $(FLAT_FIGURES) > $(FLAT)/check.txt; status=$$?; cat $(FLAT)/check.txt; exit $$status
