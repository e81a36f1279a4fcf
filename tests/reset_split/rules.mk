# a core reset split around one pclk edge, every disagreement of the port's registers forced in turn
.PHONY: reset-split

reset-split:
	THREADS=$(THREADS) tests/reset_split/run.sh
