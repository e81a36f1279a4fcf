# idle and full-load power of the combined netlists, then a copy of the top whose partition clock gates never close
IDLE_POWER = $(BUILD)/idle_power
IDLE_POWER_TOP_DB ?= $(BUILD)/xc_core/final.odb
IDLE_POWER_SLICE_DB ?= $(BUILD)/xc_slice/final.odb
# wires of both levels from the hand-off views at the typical corner, the corner of the cell library
IDLE_POWER_TOP_SPEF ?= $(VIEWS)/xc_core/xc_core_typical.spef
IDLE_POWER_SLICE_SPEF ?= $(VIEWS)/xc_slice/xc_slice_typical.spef

.PHONY: idle-power

idle-power: $(IDLE_POWER_TOP_DB) $(IDLE_POWER_SLICE_DB) $(IDLE_POWER_TOP_SPEF) $(IDLE_POWER_SLICE_SPEF)
	THREADS=$(THREADS) TOP_SPEF="$(IDLE_POWER_TOP_SPEF)" SLICE_SPEF="$(IDLE_POWER_SLICE_SPEF)" \
		tests/idle_power/run.sh xc_core $(IDLE_POWER_TOP_DB) $(IDLE_POWER_SLICE_DB)
	CASE_INPUT=$(IDLE_POWER_TOP_DB) CASE_OUTPUT=$(IDLE_POWER)/idle_power_gates_open.odb \
		$(OPENROAD_RUN) tests/cases/idle_power_gates_open.tcl
	if THREADS=$(THREADS) tests/idle_power/run.sh idle_power_gates_open $(IDLE_POWER)/idle_power_gates_open.odb $(IDLE_POWER_SLICE_DB) \
		> $(IDLE_POWER)/idle_power_gates_open.log; then \
		echo "partition clocks running at idle were accepted"; exit 1; \
	fi; \
	grep -F 'FAIL: idle_reset is' $(IDLE_POWER)/idle_power_gates_open.log || { echo "the open clock gates failed without idle_reset"; exit 1; }
