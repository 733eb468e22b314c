SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
TOP := sundowner_top
RTL := $(sort $(shell find rtl -name '*.sv'))
# packages first, so every reader sees their declarations
RTL_ORDERED := $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))

.PHONY: ci lint model-build model-test rtl-test top-test flow-test synth pack pincheck plant model full \
        accuracy-full perf-full pnr

ci: lint model-test rtl-test top-test flow-test synth pack pincheck plant four-state
	@echo "ci: every stage passed"

# lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Itests/rtl/sim_cells --top-module $(TOP) tests/rtl/sim_cells/*.v $(RTL_ORDERED)
	python3 model/tools/filter_square_gen.py | diff - rtl/core/filter_square.sv > /dev/null || \
	  { echo "rtl/core/filter_square.sv differs from its generator"; exit 1; }

# model and its tests
model-build:
	$(MAKE) -C model

model-test: model-build
	tests/model/run
	$(MAKE) -C model/perf check

# unit testbenches, each after the model so that no two of them build it at once
RTL_TESTS := lib net pipeline force_cache force_cache_spec mem ctrl core
rtl-test: $(addprefix rtl-test-,$(RTL_TESTS))

rtl-test-%: model-build
	$(MAKE) -C tests/rtl/$* test

top-test: model-build
	$(MAKE) -C tests/top ci

# the place-and-route verdict on a small design, met, missed and stopped early
flow-test:
	$(MAKE) -C tests/flow test

# whole design for the device
synth: $(BUILD)/synth/$(TOP).json
$(BUILD)/synth/$(TOP).json: $(RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/synth/synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -D SYNTHESIS --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL_ORDERED); \
	  hierarchy -top $(TOP); synth_ecp5 -top $(TOP) -nowidelut -cmp2softlogic -json $@; tee -o $(BUILD)/synth/stat.txt stat"

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< \
	  --lpf constraints/sundowner.lpf --pack-only --log $(BUILD)/synth/pack.log > /dev/null
	python3 scripts/fit_check.py $(BUILD)/synth/pack.log --known-misses flow/known_fit_misses.txt
	python3 scripts/iologic_check.py $(BUILD)/synth/pack.log --pins doc/pins.rst

pincheck: $(BUILD)/synth/$(TOP).json
	python3 scripts/pincheck.py --netlist $<
	python3 scripts/pincheck.py --cases

# the constraint fault is judged on the synthesized netlist of this tree
plant: $(BUILD)/synth/$(TOP).json
	python3 scripts/plant.py run

# outside CI
model:
	$(MAKE) -C formal model

accuracy-full: model-build
	$(MAKE) -C model accuracy-full

perf-full: model-build
	$(MAKE) -C model/perf run-full

pnr: $(BUILD)/synth/$(TOP).json
	flow/pnr.sh

full: accuracy-full perf-full pnr coverage netlist-units netlist-smoke

# release runs of the testbench
.PHONY: coverage four-state netlist-units netlist-smoke

coverage: model-build
	$(MAKE) -C tests/coverage coverage

four-state:
	$(MAKE) -C tests/fourstate test

netlist-units:
	$(MAKE) -C tests/netlist bram-check units

netlist-smoke: model-build
	$(MAKE) -C tests/netlist smoke
