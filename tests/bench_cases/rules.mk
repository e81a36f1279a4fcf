# the testbench on copies of the RTL, each damaged by one case, must fail each run for the reason given
# reset_split and reset_skew force registers inside the design, which the design's bench may not do, so their
# cases build the bench with BENCH_INSIDE defined
.PHONY: bench-cases

bench_case = THREADS=$(THREADS) tests/bench_cases/run.sh $(1) $(2) $(3) '$(4)'

bench-cases: tests/bench_cases/run.sh tb/xc_core_tb.sv $(wildcard rtl/*.sv)
	$(call bench_case,reset_window_short,xc_control.sv,idle,in a core reset or the cycles after it)
	$(call bench_case,drain_short,xc_control.sv,idle,after a page flip)
	$(call bench_case,fill_clock_missing,xc_control.sv,idle,during the fill)
	$(call bench_case,counter_clock_pause,xc_apb_core.sv,idle,counter access to 200: partition 0 clock started 4 times)
	$(call bench_case,arming_late,xc_control.sv,edges,slot 0 egress 0 is)
	$(call bench_case,cancel_loses_completion,xc_control.sv,edges,after a cancel on the edge where the fill completes: STATUS is)
	$(call bench_case,cancel_loses_flip,xc_settings_read.sv,edges,slot 40 egress 0 is)
	VERILATOR='verilator -DBENCH_INSIDE' $(call bench_case,ready_first_stage,xc_ready_sync.sv,reset_split,ID read after the core reset not answered within)
	$(call bench_case,refusal_stale,xc_control.sv,refusals,commit performed on edge F + 1 was refused)
	$(call bench_case,stopped_reset_missed,xc_apb_core.sv,pclk_stop,answered with PSLVERR but performed)
	$(call bench_case,answer_cleared,xc_apb_core.sv,reset_answer,without PSLVERR and with data 00000000 in place of 58430001)
	VERILATOR='verilator -DBENCH_INSIDE' $(call bench_case,skew_wait_short,xc_apb_core.sv,reset_skew,request 2 clk edges late in phase 0: answered with PSLVERR but performed)
