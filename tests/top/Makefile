SHELL := bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top
CASES := $(BUILD)/cases
SIM := $(BUILD)/sim/Vtb_top
MODEL_BIN := $(ROOT)/build/model/bin
MODEL_LIBRARY := $(ROOT)/build/model/lib/libsdm.a
SEED ?= 1

RTL_ALL := $(sort $(shell find $(ROOT)/rtl -name '*.sv'))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
CELLS := $(wildcard $(ROOT)/tests/rtl/sim_cells/*.v)
BENCH := bench.cpp ethernet.cpp flash.cpp host.cpp phy.cpp rgmii.cpp tests.cpp
HEADERS := $(wildcard *.h) $(ROOT)/tests/rtl/sim_models/sdram_model.h

# testbench settings of the top level: short board reset and SDRAM power-up wait
PARAMETERS := -GQUIET_LOG2=8 -GPOWER_UP_WAIT=2000

VERILATOR_FLAGS := --cc --exe --build -j 4 --timing -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_top $(PARAMETERS) -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tests/rtl/sim_models" \
  -LDFLAGS "$(MODEL_LIBRARY)"

# TRACE=1 builds a bench that can write a VCD with --trace FILE
ifeq ($(TRACE),1)
  SIM := $(BUILD)/sim-trace/Vtb_top
  VERILATOR_FLAGS += --trace -CFLAGS -DTRACE_ON
endif

# force LSB exponent of each system, as in the model's own runs
F_dense := 17
F_dense-fine := 40
F_full64 := 20
F_cutoff := 30
F_exclusions := 17
F_wrap := 17
F_dense4 := 17
F_crowded := 20
F_outside := 17
F_sparse := 20
F_tall := 20

SETUPS := dense dense-fine full64 cutoff exclusions wrap dense4 crowded outside sparse tall
CASE_FILES := $(foreach s,$(SETUPS),$(CASES)/$(s).forces)

# the short set runs in CI, one make target each
SHORT := clean repeat stalls crowded link-drop drift f1 f4 f5 f6 f9 load-busy reset-rx reset-tx reset-sdram \
  reset-core nz8 abort-load header-reset flash-button hold-reset address-write
FULL := $(SHORT) drift-slow flash systems

.PHONY: test ci full bench cases fault $(FULL)
.SECONDARY:

test: $(SHORT) fault

# every short test runs, JOBS at a time; a listed miss is reported, any other failure fails the set
JOBS ?= 6
ci: $(SIM) $(CASE_FILES)
	@mkdir -p $(BUILD)/runs
	@printf '%s\n' $(SHORT) fault | xargs -P $(JOBS) -I{} sh -c \
	  'if $(MAKE) --no-print-directory {} > $(BUILD)/runs/ci-{}.out 2>&1; then echo "PASS {}"; \
	   else echo "FAIL {}: see $(BUILD)/runs/ci-{}.out"; fi' | sort -k2 | tee $(BUILD)/runs/ci.txt
	@python3 $(ROOT)/scripts/test_summary.py --known-misses known_misses.txt $(BUILD)/runs/ci.txt

full: $(FULL) fault

bench: $(SIM)

cases: $(CASE_FILES)

$(FULL): $(SIM) $(CASE_FILES)
	@mkdir -p $(BUILD)/runs
	$(SIM) --test $@ --cases $(CASES) --seed $(SEED) > $(BUILD)/runs/$@.log 2>&1; \
	  status=$$?; tail -n 25 $(BUILD)/runs/$@.log; exit $$status

# one force bit of the model output is flipped, and the clean step must then fail on it
fault: $(SIM) $(CASE_FILES)
	@mkdir -p $(BUILD)/runs
	python3 plant_force.py $(CASES)/dense.forces $(CASES)/dense-planted.forces
	! $(SIM) --test clean --cases $(CASES) --expected $(CASES)/dense-planted.forces > $(BUILD)/runs/fault.log 2>&1
	grep -q '^FAIL forces: dense: record' $(BUILD)/runs/fault.log
	@echo "fault: the planted force bit was caught"

$(SIM): $(RTL) $(CELLS) tb_top.sv $(BENCH) $(HEADERS) $(ROOT)/tests/rtl/sim_models/sdram_model.cpp $(MODEL_LIBRARY)
	mkdir -p $(dir $(SIM))
	verilator $(VERILATOR_FLAGS) --Mdir $(dir $(SIM)) -o Vtb_top $(CELLS) $(RTL) tb_top.sv \
	  $(addprefix $(CURDIR)/,$(BENCH)) $(ROOT)/tests/rtl/sim_models/sdram_model.cpp \
	  > $(dir $(SIM))build.log 2>&1 || (tail -30 $(dir $(SIM))build.log; exit 1)

$(MODEL_LIBRARY) $(MODEL_BIN)/sdm-sysgen $(MODEL_BIN)/sdm-tablegen $(MODEL_BIN)/sdm-model:
	$(MAKE) -C $(ROOT)/model

# systems
$(CASES)/%.txt: | $(MODEL_BIN)/sdm-sysgen
	mkdir -p $(CASES)
	$(MODEL_BIN)/sdm-sysgen --kind $* --size reduced --out $@

$(CASES)/dense4.txt: | $(MODEL_BIN)/sdm-sysgen
	mkdir -p $(CASES)
	$(MODEL_BIN)/sdm-sysgen --kind dense --size full --out $(CASES)/dense-full.txt
	python3 $(ROOT)/model/perf/crop.py $(CASES)/dense-full.txt 4 $@

$(CASES)/crowded.txt: $(ROOT)/tests/cases/core_crowded.txt
	mkdir -p $(CASES)
	cp $< $@

# 150 atoms on 3 x 3 x 3 cells of 5 Angstrom, and on 3 x 3 x 8 cells of 4 Angstrom
$(CASES)/sparse.txt: sparse.py
	mkdir -p $(CASES)
	python3 sparse.py --grid 3 3 3 --edge 5242880 --atoms 150 --out $@

$(CASES)/tall.txt: sparse.py
	mkdir -p $(CASES)
	python3 sparse.py --grid 3 3 8 --edge 4194304 --atoms 150 --out $@

$(CASES)/outside.txt: $(CASES)/dense.txt outside.py
	python3 outside.py $< $@

# setups and the model's forces
$(CASES)/%.setup: $(CASES)/%.txt $(MODEL_BIN)/sdm-tablegen
	$(MODEL_BIN)/sdm-tablegen --system $< --force-lsb-exp $(F_$*) --out $@ > /dev/null

$(CASES)/dense-fine.setup: $(CASES)/dense.txt $(MODEL_BIN)/sdm-tablegen
	$(MODEL_BIN)/sdm-tablegen --system $< --force-lsb-exp $(F_dense-fine) --out $@ > /dev/null

$(CASES)/%.forces: $(CASES)/%.setup $(MODEL_BIN)/sdm-model
	$(MODEL_BIN)/sdm-model --system $(CASES)/$(firstword $(subst -, ,$*)).txt --setup $< --out $@
