ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/force_cache/tb
RTL := $(addprefix $(ROOT)/rtl/core/,force_cache.sv force_cache_lane.sv force_cache_queue.sv force_cache_home.sv)
BENCH := $(addprefix $(CURDIR)/,main.cpp bench.cpp)
REPLAYS := $(sort $(wildcard $(ROOT)/tests/cases/force_cache_*.txt))
SEED ?= 1

VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall --top-module force_cache -O2 \
  -CFLAGS "-O1 -std=c++17" -CFLAGS -I$(CURDIR)

# each planted fault is a sed script applied to a copy of the rtl, and the bench must fail on it
FAULTS := no_k1 no_k2 zero_forward early_drain turn_phase
no_k1_SED := s/assign k1_next = s1_valid \&\& s0_word == s1_word;/assign k1_next = 0;/
no_k2_SED := s/assign k2_next = s2_valid \&\& s0_word == s2_word;/assign k2_next = 0;/
zero_forward_SED := s/operand_clear <= k1_next || s0_zero;/operand_clear <= k1_next;/
early_drain_SED := s/drain_reached\[p\] <= 1.b0;/drain_reached[p] <= 1;/
turn_phase_SED := s/assign turn_next = sweeping ? 3.b001 :/assign turn_next = sweeping ? 2 :/

.PHONY: test bench faults lint carry ooc clean

test: lint carry bench faults

lint:
	verilator --lint-only -Wall --top-module force_cache $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -o $(BUILD)/icarus.vvp $(RTL) 2> $(BUILD)/icarus.log; status=$$?; \
	  cat $(BUILD)/icarus.log; test $$status -eq 0 && ! grep -q . $(BUILD)/icarus.log
	yosys -q -p "read_slang -D SYNTHESIS $(RTL); hierarchy -check -top force_cache"

# the hand-placed carry cells against the plain adders that the simulators use, with yosys's own
# model of CCU2C
CARRY_MODULES := force_cache_lane_adder force_cache_home_subtractor

carry:
	mkdir -p $(BUILD)/carry
	for module in $(CARRY_MODULES); do \
	  yosys -q -p "read_slang -D SYNTHESIS $(RTL) --top $$module; rename $$module gate; select gate; \
	    write_rtlil -selected $(BUILD)/carry/$$module-gate.il" && \
	  yosys -q -p "read_slang -U SYNTHESIS $(RTL) --top $$module; rename $$module gold; \
	    write_rtlil $(BUILD)/carry/$$module-gold.il" && \
	  yosys -q -l $(BUILD)/carry/$$module.log -p "read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; \
	    read_rtlil $(BUILD)/carry/$$module-gate.il; hierarchy -top gate; flatten -wb; \
	    read_rtlil $(BUILD)/carry/$$module-gold.il; miter -equiv -flatten -make_assert gold gate miter; \
	    hierarchy -top miter; sat -verify -prove-asserts miter" || exit 1; \
	  grep -q 'SAT proof finished - no model found: SUCCESS' $(BUILD)/carry/$$module.log || exit 1; \
	  echo "carry $$module: equivalent"; \
	done

bench: $(BUILD)/good/Vforce_cache
	$(BUILD)/good/Vforce_cache --seed $(SEED) $(REPLAYS)

$(BUILD)/good/Vforce_cache: $(RTL) $(BENCH) bench.h
	mkdir -p $(BUILD)/good
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/good -o Vforce_cache $(RTL) $(BENCH)

faults: $(addprefix $(BUILD)/fault_,$(addsuffix /result,$(FAULTS)))

$(BUILD)/fault_%/result: $(RTL) $(BENCH) bench.h
	rm -rf $(BUILD)/fault_$*
	mkdir -p $(BUILD)/fault_$*/rtl $(BUILD)/fault_$*/obj
	cp $(RTL) $(BUILD)/fault_$*/rtl/
	sed -i -e '$($*_SED)' $(BUILD)/fault_$*/rtl/*.sv
	if cmp -s $(BUILD)/fault_$*/rtl/force_cache.sv $(ROOT)/rtl/core/force_cache.sv && \
	   cmp -s $(BUILD)/fault_$*/rtl/force_cache_lane.sv $(ROOT)/rtl/core/force_cache_lane.sv; then \
	  echo "fault $*: the sed script matched nothing"; exit 1; fi
	verilator $(VERILATOR_FLAGS) -Wno-fatal -Mdir $(BUILD)/fault_$*/obj -o Vforce_cache \
	  $(addprefix $(BUILD)/fault_$*/rtl/,$(notdir $(RTL))) $(BENCH) > $(BUILD)/fault_$*/build.log
	if $(BUILD)/fault_$*/obj/Vforce_cache --seed $(SEED) > $(BUILD)/fault_$*/run.log 2>&1; then \
	  echo "fault $*: the bench passed on a planted fault"; exit 1; fi
	grep -c FAIL $(BUILD)/fault_$*/run.log > /dev/null
	echo "fault $*: caught, $$(grep -c '^FAIL' $(BUILD)/fault_$*/run.log) cases failed" | tee $@

# out-of-context place and route, two seeds side by side (about ten minutes, not part of test)
SEEDS ?= 1 2
OOC_MHZ ?= 120
OOC := $(ROOT)/build/force_cache/ooc

ooc:
	for seed in $(SEEDS); do \
	  bash $(ROOT)/flow/ooc.sh force_cache $(OOC_MHZ) $(OOC)_s$$seed $$seed $(RTL) > $(OOC)_s$$seed.out 2>&1 & \
	done; wait
	status=0; for seed in $(SEEDS); do \
	  python3 $(ROOT)/flow/fmax_check.py $(OOC)_s$$seed/report.json clk $(OOC_MHZ) || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
