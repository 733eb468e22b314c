SHELL := bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/flow
CASES := $(ROOT)/tests/cases/flow_mult18
NETLIST := $(BUILD)/mult18.json
PNR := PNR_JSON=$(NETLIST) $(ROOT)/flow/pnr.sh

.PHONY: test met missed allow-fail stale hold report-checks

test: met missed allow-fail stale hold report-checks
	@echo "flow: every verdict as expected"

$(NETLIST): $(CASES)/mult18.sv
	mkdir -p $(BUILD)
	yosys -q -p "read_slang $<; synth_ecp5 -top mult18 -json $@"

# both seeds meet 100 MHz, so the bitstream is packed from seed 1
met: $(NETLIST)
	rm -rf $(BUILD)/met
	PNR_LPF=$(CASES)/met.lpf PNR_OUT=$(BUILD)/met $(PNR) 1 2 > $(BUILD)/met.txt 2>&1 \
	  || { cat $(BUILD)/met.txt; echo "FAIL met: verdict failed a run that meets 100 MHz"; exit 1; }
	grep -q "^seed 2: every clock met" $(BUILD)/met.txt
	grep -q "^bitstream packed from seed 1" $(BUILD)/met.txt
	test -s $(BUILD)/met/sundowner.bit
	@echo "ok   met: both seeds met, bitstream packed"

# 400 MHz is missed. nextpnr says it finished normally and exits 1
missed: $(NETLIST)
	rm -rf $(BUILD)/missed
	! PNR_LPF=$(CASES)/missed.lpf PNR_OUT=$(BUILD)/missed $(PNR) 1 > $(BUILD)/missed.txt 2>&1
	grep -q "^seed 1: nextpnr exited with status 1" $(BUILD)/missed.txt
	grep -q '^seed 1: FAIL $$glbnet$$clk' $(BUILD)/missed.txt
	grep -q "^seed 1: FAILED" $(BUILD)/missed.txt
	test ! -e $(BUILD)/missed/sundowner.bit
	@echo "ok   missed: a missed clock fails the seed"

# with --timing-allow-fail nextpnr exits 0 on the same miss, and only the report can fail it
allow-fail: $(NETLIST)
	rm -rf $(BUILD)/allow-fail
	! PNR_LPF=$(CASES)/missed.lpf PNR_OUT=$(BUILD)/allow-fail PNR_EXTRA=--timing-allow-fail $(PNR) 1 \
	  > $(BUILD)/allow-fail.txt 2>&1
	! grep -q "nextpnr exited" $(BUILD)/allow-fail.txt
	grep -q '^seed 1: FAIL $$glbnet$$clk' $(BUILD)/allow-fail.txt
	grep -q "^seed 1: FAILED" $(BUILD)/allow-fail.txt
	test ! -e $(BUILD)/allow-fail/sundowner.bit
	@echo "ok   allow-fail: the report fails a seed that nextpnr passed"

# nextpnr stops at the unknown ball and leaves the passing report of the met run in place
stale: met
	rm -rf $(BUILD)/stale
	mkdir -p $(BUILD)/stale
	cp -r $(BUILD)/met/seed1 $(BUILD)/stale/
	! PNR_LPF=$(CASES)/unknown_site.lpf PNR_OUT=$(BUILD)/stale $(PNR) 1 > $(BUILD)/stale.txt 2>&1
	grep -q "^seed 1: nextpnr exited with status" $(BUILD)/stale.txt
	grep -q "^seed 1: FAILED" $(BUILD)/stale.txt
	test ! -e $(BUILD)/stale/sundowner.bit
	@echo "ok   stale: an early stop fails the seed despite an old passing report"

# the met run with a hold error added to its log; nextpnr's status and report both pass it
hold: $(NETLIST)
	rm -rf $(BUILD)/hold $(BUILD)/hold-bin
	mkdir -p $(BUILD)/hold-bin
	cp $(CASES)/hold_nextpnr.sh $(BUILD)/hold-bin/nextpnr-ecp5
	! REAL_NEXTPNR=$$(command -v nextpnr-ecp5) PATH=$(BUILD)/hold-bin:$$PATH \
	  PNR_LPF=$(CASES)/met.lpf PNR_OUT=$(BUILD)/hold $(PNR) 1 2 > $(BUILD)/hold.txt 2>&1
	! grep -q "nextpnr exited" $(BUILD)/hold.txt
	grep -q "^seed 1: 1 hold violations in the log" $(BUILD)/hold.txt
	grep -q "^seed 1: FAILED" $(BUILD)/hold.txt
	test ! -e $(BUILD)/hold/sundowner.bit
	@echo "ok   hold: a hold error in the log fails the seed"

# the report of the met run against targets that do not fit it, each of which must fail
report-checks: met
	! python3 $(ROOT)/flow/fmax_check.py $(BUILD)/met/seed1/missing.json --lpf $(CASES)/met.lpf \
	  > $(BUILD)/missing.txt 2>&1
	grep -q "report not read" $(BUILD)/missing.txt
	! python3 $(ROOT)/flow/fmax_check.py $(BUILD)/met/seed1/report.json --lpf $(CASES)/other_clock.lpf \
	  > $(BUILD)/other_clock.txt 2>&1
	grep -q "no FREQUENCY target" $(BUILD)/other_clock.txt
	! python3 $(ROOT)/flow/fmax_check.py $(BUILD)/met/seed1/report.json --lpf $(CASES)/unparsed_frequency.lpf \
	  > $(BUILD)/unparsed_frequency.txt 2>&1
	grep -q "not understood" $(BUILD)/unparsed_frequency.txt
	@echo "ok   report checks: a missing report, a clock without a target and an unread line fail"
