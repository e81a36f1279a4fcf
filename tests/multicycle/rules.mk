SBY ?= sby
MULTICYCLE = $(BUILD)/multicycle

.PHONY: multicycle-proof

# proof of the multicycle path on the counter read, then a copy whose partition select moves during the
# access, which must fail on the assertion
multicycle-proof: tests/multicycle/counter_read.sby tests/multicycle/counter_read_hold.sv rtl/xc_apb_core.sv \
		tests/cases/counter_read_moving.sed
	mkdir -p $(MULTICYCLE)/moving/rtl $(MULTICYCLE)/moving/tests/multicycle
	$(SBY) -f -d $(MULTICYCLE)/counter_read tests/multicycle/counter_read.sby > $(MULTICYCLE)/counter_read.log
	grep -F 'DONE (PASS' $(MULTICYCLE)/counter_read.log
	cp rtl/xc_pkg.sv rtl/xc_sync.sv $(MULTICYCLE)/moving/rtl/
	sed -f tests/cases/counter_read_moving.sed rtl/xc_apb_core.sv > $(MULTICYCLE)/moving/rtl/xc_apb_core.sv
	cmp -s rtl/xc_apb_core.sv $(MULTICYCLE)/moving/rtl/xc_apb_core.sv && { echo "the case changed nothing"; exit 1; } || true
	cp tests/multicycle/counter_read.sby tests/multicycle/counter_read_hold.sv $(MULTICYCLE)/moving/tests/multicycle/
	if (cd $(MULTICYCLE)/moving && $(SBY) -f -d counter_read tests/multicycle/counter_read.sby) > $(MULTICYCLE)/moving.log; then \
		echo "a partition select that moves during the access was accepted"; exit 1; \
	fi
	grep -F 'failed assertion' $(MULTICYCLE)/moving.log
