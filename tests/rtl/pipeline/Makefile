SHELL := bash
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/pipeline
MODEL_BIN := $(ROOT)/build/model/bin

RTL := $(addprefix $(ROOT)/rtl/core/, \
  force_pipeline_pkg.sv fp_csa.sv fp_lzc.sv fp_mul6x6.sv fp_mul18.sv fp_mul24.sv fp_mul.sv fp_add.sv fp_tofp.sv \
  force_pipeline_delay.sv force_pipeline_pointer.sv force_pipeline_ram_delay.sv force_pipeline_square.sv force_pipeline_segment.sv \
  force_pipeline_horner.sv force_pipeline_contrib.sv force_pipeline.sv)

# must equal force_pipeline_pkg::LATENCY, the testbench checks every beat against it
LATENCY := 48

SEED ?= 1
COUNT ?= 100000
KIND ?= dense
FORCE_LSB_EXP ?= 12

VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall -Wno-fatal -O3 --x-assign fast --x-initial fast

CASES := $(BUILD)/cases
SIM := $(BUILD)/sim/Vforce_pipeline
UNITS := $(BUILD)/units/Vfp_units
MODEL_LIBRARY := $(ROOT)/build/model/lib/libsdm.a

.PHONY: test run lint four-state fault planted ooc clean

# the model tools are brought up to date first, so the vectors follow them
test:
	$(MAKE) -C $(ROOT)/model
	$(MAKE) run four-state

run: $(SIM) $(UNITS) $(CASES)/pairs-$(SEED).txt
	$(UNITS) 200000 $(SEED)
	$(SIM) --setup $(CASES)/setup.txt --vectors $(CASES)/pairs-$(SEED).txt \
	  --random $(COUNT) --latency $(LATENCY) --seed $(SEED)

$(SIM): $(RTL) tb_force_pipeline.cpp
	mkdir -p $(BUILD)/sim
	verilator $(VERILATOR_FLAGS) --top-module force_pipeline -CFLAGS "-O2 -std=c++17" \
	  --Mdir $(BUILD)/sim -o Vforce_pipeline $(RTL) $(CURDIR)/tb_force_pipeline.cpp

# the arithmetic units alone, against the model's own functions
$(UNITS): $(RTL) fp_units.sv tb_fp_units.cpp $(MODEL_LIBRARY)
	mkdir -p $(BUILD)/units
	verilator $(VERILATOR_FLAGS) --top-module fp_units -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include" \
	  --Mdir $(BUILD)/units -o Vfp_units $(RTL) $(CURDIR)/fp_units.sv $(CURDIR)/tb_fp_units.cpp $(MODEL_LIBRARY)

$(CASES)/setup.txt: $(MODEL_BIN)/sdm-sysgen $(MODEL_BIN)/sdm-tablegen
	mkdir -p $(CASES)
	$(MODEL_BIN)/sdm-sysgen --kind $(KIND) --size reduced --out $(CASES)/system.txt
	$(MODEL_BIN)/sdm-tablegen --system $(CASES)/system.txt --force-lsb-exp $(FORCE_LSB_EXP) --out $@

$(CASES)/pairs-$(SEED).txt: $(CASES)/setup.txt $(MODEL_BIN)/sdm-pairvec
	$(MODEL_BIN)/sdm-pairvec --setup $< --seed $(SEED) --count $(COUNT) --out $@

# a testbench that passes on a planted fault proves nothing
fault:
	$(MAKE) -C $(ROOT)/model
	$(MAKE) planted

planted: $(CASES)/pairs-$(SEED).txt
	./faults.sh $(BUILD) $(CASES)/setup.txt $(CASES)/pairs-$(SEED).txt $(COUNT) $(LATENCY) $(ROOT) $(RTL)

# out-of-context place and route, two seeds at a time
SEEDS ?= 1 2 3
OOC_MHZ := 120

ooc:
	for seed in $(SEEDS); do \
	  bash $(ROOT)/flow/ooc.sh force_pipeline $(OOC_MHZ) $(BUILD)/ooc-$$seed $$seed $(RTL) > $(BUILD)/ooc-$$seed.log 2>&1 & \
	  if [ $$(jobs -r | wc -l) -ge 2 ]; then wait -n; fi; \
	done; wait
	status=0; for seed in $(SEEDS); do \
	  python3 $(ROOT)/flow/fmax_check.py $(BUILD)/ooc-$$seed/report.json clk $(OOC_MHZ) || status=1; \
	done; exit $$status

# icarus keeps x, so unknown control outputs after reset show up here
four-state: $(RTL) tb_four_state.sv
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/four_state.vvp -s tb_four_state $(RTL) tb_four_state.sv
	vvp -n $(BUILD)/icarus/four_state.vvp | tee $(BUILD)/icarus/four_state.log
	grep -q '^four-state: 1 passed, 0 failed$$' $(BUILD)/icarus/four_state.log

lint:
	verilator --lint-only -Wall --top-module force_pipeline $(RTL)
	iverilog -g2012 -o /dev/null -s force_pipeline $(RTL)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/units $(BUILD)/icarus $(CASES) $(BUILD)/fault
