BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
OPENROAD_RUN ?= $(OPENROAD) -no_init -exit -threads $(THREADS)
STA ?= sta
export BUILD PDK_ROOT FLOW_HOME

FLAT_CORE_DB ?= $(BUILD)/xc_core/final.odb
FLAT_SLICE_DB ?= $(BUILD)/xc_slice/final.odb

# levels named here (xc_core, xc_slice) take parasitics estimated from placement, so that the scripts can be
# tried on unrouted databases. Such a run never passes.
FLAT_ESTIMATE ?=
FLAT = $(BUILD)/flat_timing
FLAT_CORE = $(FLAT)/xc_core$(if $(filter xc_core,$(FLAT_ESTIMATE)),_estimated)
FLAT_SLICE = $(FLAT)/xc_slice$(if $(filter xc_slice,$(FLAT_ESTIMATE)),_estimated)
FLAT_RESULTS = $(FLAT)$(if $(strip $(FLAT_ESTIMATE)),/estimated$(foreach level,$(sort $(FLAT_ESTIMATE)),_$(level)))

FLAT_LEVEL_FILES = netlist.v slow.spef fast.spef cells.txt parasitics.txt
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
FLAT_FIGURES = $(FLAT_RUNS:%=$(FLAT_RESULTS)/reports/%.figures)
FLAT_CASE = $(FLAT_RESULTS)/cases/flat_timing_clock_tight
FLAT_CHECK = python3 tests/flat_timing/check.py --core $(FLAT_CORE) --slice $(FLAT_SLICE)

.PHONY: flat-timing

# netlist, cell areas and parasitics of each level
flat_extract = mkdir -p $(FLAT)/logs && FLAT_DATABASE=$(1) FLAT_OUTPUT=$(2) \
	FLAT_ESTIMATE=$(if $(filter $(3),$(FLAT_ESTIMATE)),1,0) \
	$(OPENROAD_RUN) -log $(FLAT)/logs/extract_$(notdir $(2)).log tests/flat_timing/extract.tcl

$(addprefix $(FLAT_CORE)/,$(FLAT_LEVEL_FILES)) &: tests/flat_timing/extract.tcl flow/extraction.tcl $(FLAT_CORE_DB)
	$(call flat_extract,$(FLAT_CORE_DB),$(FLAT_CORE),xc_core)

$(addprefix $(FLAT_SLICE)/,$(FLAT_LEVEL_FILES)) &: tests/flat_timing/extract.tcl flow/extraction.tcl $(FLAT_SLICE_DB)
	$(call flat_extract,$(FLAT_SLICE_DB),$(FLAT_SLICE),xc_slice)

# one sta session for each mode and corner
FLAT_LINKED = tests/flat_timing/report.tcl \
	$(addprefix $(FLAT_CORE)/,netlist.v slow.spef fast.spef) $(addprefix $(FLAT_SLICE)/,netlist.v slow.spef fast.spef)

flat_report = mkdir -p $(dir $(4)) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) \
	FLAT_CORE=$(FLAT_CORE) FLAT_SLICE=$(FLAT_SLICE) FLAT_REPORT=$(4).txt FLAT_FIGURES=$(4).figures \
	$(STA) -no_init -no_splash -exit -threads $(THREADS) tests/flat_timing/report.tcl > $(4).log 2>&1 \
	|| { tail -n 5 $(4).log; exit 1; }

$(FLAT_RESULTS)/reports/%.figures: constraints/xc_core_func.sdc constraints/xc_core_shift.sdc $(FLAT_LINKED)
	$(call flat_report,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/xc_core_$(word 1,$(subst _, ,$*)).sdc,$(@D)/$*)

$(FLAT_CASE).figures: tests/cases/flat_timing_clock_tight.sdc constraints/xc_core_func.sdc $(FLAT_LINKED)
	$(call flat_report,func,slow,tests/cases/flat_timing_clock_tight.sdc,$(FLAT_CASE))

# the check first on a clock tightened to 5 ns, which must fail on setup, then on the design
flat-timing: $(FLAT_FIGURES) $(FLAT_CASE).figures
	if $(FLAT_CHECK) $(FLAT_CASE).figures $(filter-out %/func_slow.figures,$(FLAT_FIGURES)) > $(FLAT_CASE).log; then \
		echo "a clock of 5 ns was accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: setup func slow' $(FLAT_CASE).log | grep -F 'flat_timing_clock_tight.sdc' \
		|| { echo "the clock of 5 ns failed without a setup miss"; exit 1; }
	$(FLAT_CHECK) $(FLAT_FIGURES) > $(FLAT_RESULTS)/check.txt; status=$$?; cat $(FLAT_RESULTS)/check.txt; exit $$status
