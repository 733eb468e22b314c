SHELL := bash
ROOT := $(abspath ../..)
TOP_TESTS := $(ROOT)/tests/top
BUILD := $(ROOT)/build/coverage
CASES := $(ROOT)/build/top/cases
SIM := $(BUILD)/sim/Vtb_top
MODEL_LIBRARY := $(ROOT)/build/model/lib/libsdm.a
SEED ?= 1
MINIMUM ?= 90

RTL_ALL := $(sort $(shell find $(ROOT)/rtl -name '*.sv'))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
CELLS := $(wildcard $(ROOT)/tests/rtl/sim_cells/*.v)
BENCH := $(addprefix $(TOP_TESTS)/,bench.cpp ethernet.cpp flash.cpp host.cpp phy.cpp rgmii.cpp tests.cpp)
HEADERS := $(wildcard $(TOP_TESTS)/*.h) $(ROOT)/tests/rtl/sim_models/sdram_model.h

# the short set and the bench settings are read from the top-level makefile, so both stay one list
SHORT := $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(TOP_TESTS) --eval='print-short: ; @echo $$(SHORT)' print-short)
PARAMETERS := $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(TOP_TESTS) --eval='print-parameters: ; @echo $$(PARAMETERS)' print-parameters)

VERILATOR_FLAGS := --cc --exe --build -j 4 --timing -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --coverage-line --top-module tb_top $(PARAMETERS) \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tests/rtl/sim_models" -LDFLAGS "$(MODEL_LIBRARY)"

DATA := $(addprefix $(BUILD)/data/,$(addsuffix .dat,$(SHORT)))

.PHONY: coverage bench cases report fault
.SECONDARY:

coverage: fault report

bench: $(SIM)

$(SIM): $(RTL) $(CELLS) $(TOP_TESTS)/tb_top.sv coverage_dump.sv coverage_write.cpp $(BENCH) $(HEADERS) \
        $(ROOT)/tests/rtl/sim_models/sdram_model.cpp $(MODEL_LIBRARY)
	mkdir -p $(dir $(SIM))
	verilator $(VERILATOR_FLAGS) --Mdir $(dir $(SIM)) -o Vtb_top $(CELLS) $(RTL) $(TOP_TESTS)/tb_top.sv \
	  $(CURDIR)/coverage_dump.sv $(BENCH) $(CURDIR)/coverage_write.cpp $(ROOT)/tests/rtl/sim_models/sdram_model.cpp \
	  > $(dir $(SIM))build.log 2>&1 || (tail -30 $(dir $(SIM))build.log; exit 1)

$(MODEL_LIBRARY):
	$(MAKE) -C $(ROOT)/model

cases:
	$(MAKE) -C $(TOP_TESTS) cases

# a failing test still gives its data, and the set is judged against the known misses afterwards
$(BUILD)/data/%.dat: $(SIM) | cases
	mkdir -p $(BUILD)/data $(BUILD)/runs
	rm -f $@
	if COVERAGE_FILE=$@ $(SIM) --test $* --cases $(CASES) --seed $(SEED) > $(BUILD)/runs/$*.log 2>&1; \
	  then echo "PASS $*" > $(BUILD)/runs/$*.result; else echo "FAIL $*" > $(BUILD)/runs/$*.result; fi
	test -s $@ || (echo "coverage: $* wrote no data"; tail -5 $(BUILD)/runs/$*.log; exit 1)

$(BUILD)/merged.dat: $(DATA)
	verilator_coverage --write $@ $(DATA)

$(BUILD)/annotated/.done: $(BUILD)/merged.dat
	rm -rf $(dir $@)
	verilator_coverage --annotate $(dir $@) --annotate-all --annotate-min 1 $< > $(BUILD)/annotate.log
	touch $@

# the report runs every time, so a figure below the minimum fails every time
report: $(BUILD)/annotated/.done $(BUILD)/merged.dat
	cat $(addprefix $(BUILD)/runs/,$(addsuffix .result,$(SHORT))) > $(BUILD)/runs/tests.txt
	python3 $(ROOT)/scripts/test_summary.py --known-misses $(TOP_TESTS)/known_misses.txt $(BUILD)/runs/tests.txt
	python3 $(ROOT)/scripts/coverage_report.py --annotated $(BUILD)/annotated --data $(BUILD)/merged.dat \
	  --minimum $(MINIMUM) --benches "tb_top: $(SHORT)" $(RTL) | tee $(BUILD)/report.txt; \
	  exit $${PIPESTATUS[0]}

# an annotated copy with one count field cut off must fail the report as unreadable
fault: $(BUILD)/annotated/.done $(BUILD)/merged.dat
	rm -rf $(BUILD)/bad && cp -r $(BUILD)/annotated $(BUILD)/bad
	sed -i '0,/^ [0-9]\{6\} /s/^ [0-9]\{6\} /        /' $(BUILD)/bad/sdram_ctrl.sv
	! cmp -s $(BUILD)/annotated/sdram_ctrl.sv $(BUILD)/bad/sdram_ctrl.sv
	python3 $(ROOT)/scripts/coverage_report.py --annotated $(BUILD)/bad --data $(BUILD)/merged.dat \
	  --minimum 0 --benches fault $(RTL) > $(BUILD)/fault.txt; test $$? -eq 2
	grep -q '^FAIL .*sdram_ctrl.sv:[0-9]*: no count where the data has a point' $(BUILD)/fault.txt
	@echo "fault: the cut count field was caught"
