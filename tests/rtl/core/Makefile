SHELL := bash
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/core
MODEL_BIN := $(ROOT)/build/model/bin
MODEL_LIBRARY := $(ROOT)/build/model/lib/libsdm.a
CASES := $(BUILD)/cases
SIM := $(BUILD)/sim/Vcore

RTL := $(ROOT)/rtl/core/force_pipeline_pkg.sv \
  $(filter-out %/force_pipeline_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/core/*.sv)))

SEED ?= 1

VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module core -O3 --x-assign fast --x-initial fast \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include" -LDFLAGS "$(MODEL_LIBRARY)"

# force LSB exponent of each system, as in the model's own runs
F_dense := 17
F_full64 := 20
F_cutoff := 30
F_exclusions := 17
F_wrap := 17
F_worst := 40
F_dense4 := 17
F_crowded := 20
F_grid8 := 20

SYSTEMS := dense full64 cutoff exclusions wrap worst dense4 crowded grid8

# name, system, then testbench options
RUNS := \
  dense:dense:--stall=0.3:--gap=0.2 \
  dense-steady:dense \
  full64:full64:--stall=0.3:--gap=0.2 \
  cutoff:cutoff:--stall=0.3:--gap=0.2 \
  exclusions:exclusions:--stall=0.3:--gap=0.2 \
  wrap:wrap:--stall=0.3:--gap=0.2 \
  worst:worst:--stall=0.2 \
  dense4:dense4:--stall=0.3:--gap=0.2 \
  crowded:crowded:--crowded-slots \
  grid8:grid8:--stall=0.3:--gap=0.2 \
  abort:dense:--abort:--stall=0.3:--gap=0.2 \
  reset:exclusions:--reset:--stall=0.2 \
  crossing-reset:dense:--crossing-reset:--stall=0.3:--gap=0.2 \
  naive-reload:dense4:--naive-reload

FAULTS := drop_lane shift_sign bound_scale early_home_end row_end_use held_ignored

.PHONY: test bench faults lint ooc utilization clean
.SECONDARY:

test: bench faults

# every run is reported, and the bench fails on a run that fails unless known_misses.txt lists it
bench: $(SIM) $(foreach s,$(SYSTEMS),$(CASES)/$(s).txt $(CASES)/$(s).setup)
	@rm -f $(BUILD)/bench.txt; for run in $(RUNS); do \
	  IFS=: read -r name system options <<< "$$run"; \
	  $(SIM) --system $(CASES)/$$system.txt --setup $(CASES)/$$system.setup --name $$name --seed $(SEED) \
	    $${options//[:=]/ } > $(BUILD)/run-$$name.log 2>&1; \
	  grep -E '^(PASS|FAIL)|use|abort|reset|status' $(BUILD)/run-$$name.log; \
	  grep -qE '^(PASS|FAIL) ' $(BUILD)/run-$$name.log || echo "FAIL $$name: no result, see run-$$name.log"; \
	done | tee $(BUILD)/bench.txt
	@python3 $(ROOT)/scripts/test_summary.py --known-misses known_misses.txt $(BUILD)/bench.txt

$(SIM): $(RTL) tb_core.cpp core.vlt $(MODEL_LIBRARY)
	mkdir -p $(BUILD)/sim
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/sim -o Vcore $(CURDIR)/core.vlt $(RTL) $(CURDIR)/tb_core.cpp \
	  > $(BUILD)/sim/build.log 2>&1 || (tail -30 $(BUILD)/sim/build.log; exit 1)

$(MODEL_LIBRARY) $(MODEL_BIN)/sdm-sysgen $(MODEL_BIN)/sdm-tablegen:
	$(MAKE) -C $(ROOT)/model

# reduced systems of every kind; the 4 x 4 x 4 one is cut from the full dense box
$(CASES)/%.txt: | $(MODEL_BIN)/sdm-sysgen
	mkdir -p $(CASES)
	$(MODEL_BIN)/sdm-sysgen --kind $* --size reduced --out $@

$(CASES)/dense4.txt: | $(MODEL_BIN)/sdm-sysgen
	mkdir -p $(CASES)
	$(MODEL_BIN)/sdm-sysgen --kind dense --size full --out $(CASES)/dense-full.txt
	python3 $(ROOT)/model/perf/crop.py $(CASES)/dense-full.txt 4 $@

# an 8 x 8 x 8 grid of 4 Angstrom cells with three atoms each, whose cutoff takes 128 cycles in SETUP
$(CASES)/grid8.txt: $(ROOT)/tests/top/sparse.py
	mkdir -p $(CASES)
	python3 $< --grid 8 8 8 --edge 4194304 --per-cell 3 --out $@

$(CASES)/crowded.txt: $(ROOT)/tests/cases/core_crowded.txt
	mkdir -p $(CASES)
	cp $< $@

$(CASES)/%.setup: $(CASES)/%.txt $(MODEL_BIN)/sdm-tablegen
	$(MODEL_BIN)/sdm-tablegen --system $< --force-lsb-exp $(F_$*) --out $@ > /dev/null

# a testbench that passes on a planted fault proves nothing
faults: $(foreach s,dense wrap dense4,$(CASES)/$(s).txt $(CASES)/$(s).setup) $(MODEL_LIBRARY)
	bash faults.sh $(BUILD) $(ROOT) $(CASES) $(FAULTS)

# out of context, at a third above core_clk, two seeds side by side
OOC_MHZ := 120
OOC_SEEDS ?= 1 2
FILTER_FILES := $(addprefix $(ROOT)/rtl/core/,filter_square.sv filter_fifo.sv filter_lane.sv filter_group.sv \
  arbiter_group.sv) $(CURDIR)/ooc_filters.sv
SEQUENCER_FILES := $(addprefix $(ROOT)/rtl/core/,sweep_control.sv slot_map.sv sweep_prepare.sv sweep_sequencer.sv \
  window_banks.sv home_store.sv sweep_side.sv) $(CURDIR)/ooc_sequencer.sv

ooc:
	mkdir -p $(BUILD)
	for top in ooc_filters ooc_sequencer; do \
	  files="$(FILTER_FILES)"; [ $$top = ooc_sequencer ] && files="$(SEQUENCER_FILES)"; \
	  for seed in $(OOC_SEEDS); do \
	    bash $(ROOT)/flow/ooc.sh $$top $(OOC_MHZ) $(BUILD)/$$top-$$seed $$seed $$files > $(BUILD)/$$top-$$seed.log 2>&1 & \
	  done; wait; \
	done
	status=0; for top in ooc_filters ooc_sequencer; do for seed in $(OOC_SEEDS); do \
	  echo "$$top seed $$seed"; python3 $(ROOT)/flow/fmax_check.py $(BUILD)/$$top-$$seed/report.json clk $(OOC_MHZ) || status=1; \
	done; done; exit $$status

# LUT, carry and RAM cells of each unit, synthesized alone
UNITS := filter_lane arbiter_group window_banks home_store slot_map sweep_prepare sweep_sequencer sweep_control sweep_side

utilization:
	mkdir -p $(BUILD)/stat
	for unit in $(UNITS); do \
	  yosys -q -p "read_slang -D SYNTHESIS $(filter-out %/core.sv %/filter_group.sv,$(RTL)) --top $$unit; \
	    synth_ecp5 -top $$unit -nowidelut; tee -q -o $(BUILD)/stat/$$unit.txt stat" || exit 1; \
	  printf '%-16s' $$unit; grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$' $(BUILD)/stat/$$unit.txt \
	    | awk '{printf " %s %s", $$2, $$1} END {print ""}'; \
	done

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module core $(RTL)
	iverilog -g2012 -o /dev/null -s core $(RTL)
	yosys -q -p "read_slang -D SYNTHESIS $(RTL) --top core; hierarchy -check -top core"

clean:
	rm -rf $(BUILD)/sim $(BUILD)/fault_* $(CASES) $(BUILD)/run-*.log
