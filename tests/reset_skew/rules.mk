# an access set up on the first pclk edge after a stop that spans a core reset, with the request reaching the
# core side 0 to 2 clk edges after core_ready
.PHONY: reset-skew

reset-skew:
	THREADS=$(THREADS) tests/reset_skew/run.sh
