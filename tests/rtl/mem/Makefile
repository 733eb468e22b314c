SHELL := bash
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/mem
MODEL_BIN := $(ROOT)/build/model/bin
MODEL_LIBRARY := $(ROOT)/build/model/lib/libsdm.a
SIM_MODELS := $(ROOT)/tests/rtl/sim_models
SYSTEMS := $(BUILD)/systems

# a planted fault builds the same benches from a copy of the rtl
RTL_DIR ?= $(ROOT)/rtl/mem
OBJ ?= $(BUILD)

CONTROLLER_RTL = $(RTL_DIR)/sdram_ctrl.sv
STREAMER_RTL = $(addprefix $(RTL_DIR)/,streamer_pkg.sv sdram_ctrl.sv streamer.sv streamer_order.sv \
  streamer_load.sv streamer_home.sv streamer_writer.sv)
MODEL_SOURCES = $(SIM_MODELS)/sdram_model.cpp $(SIM_MODELS)/sdram_model.h

VERILATOR_FLAGS := --cc --exe -Wall -Wno-UNUSEDPARAM $(EXTRA_VERILATOR_FLAGS)
BENCH_CFLAGS := -O1 -std=c++17 -I$(SIM_MODELS) -I$(ROOT)/model/include

# a planted fault compiles only its own design: the runtime, the part model and, when the top-level
# header is unchanged, the testbench are taken from the build in REUSE and touched so make keeps them
define compile
	if [ -n "$(REUSE)" ]; then \
	  for object in verilated verilated_threads sdram_model; do \
	    cp $(REUSE)/$(1)/$$object.o $(REUSE)/$(1)/$$object.d $(OBJ)/$(1)/ && touch $(OBJ)/$(1)/$$object.o; \
	  done; \
	  if cmp -s $(REUSE)/$(1)/$(2).h $(OBJ)/$(1)/$(2).h; then \
	    cp $(REUSE)/$(1)/$(3).o $(REUSE)/$(1)/$(3).d $(OBJ)/$(1)/ && touch $(OBJ)/$(1)/$(3).o; \
	  fi; \
	fi
	$(MAKE) -s -j 2 -C $(OBJ)/$(1) -f $(2).mk > /dev/null
endef

CONTROLLER := $(OBJ)/controller/Vsdram_ctrl
STREAMER := $(OBJ)/streamer/Vtb_streamer

.PHONY: test model-test controller-test streamer-test streamer-full controller-bench streamer-bench systems \
  faults lint ooc clean

test: model-test controller-test streamer-test faults
	@echo "mem: every test passed"

# the part model, with a case for every check it makes
$(BUILD)/test_sdram_model: test_sdram_model.cpp $(MODEL_SOURCES)
	mkdir -p $(BUILD)
	g++ -std=c++17 -O1 -Wall -Wextra -I$(SIM_MODELS) -o $@ test_sdram_model.cpp $(SIM_MODELS)/sdram_model.cpp

model-test: $(BUILD)/test_sdram_model
	$(BUILD)/test_sdram_model

# controller against the part model, with random traffic and resets of the domain
controller-bench: $(CONTROLLER)

$(CONTROLLER): $(CONTROLLER_RTL) $(CURDIR)/tb_sdram_ctrl.cpp $(MODEL_SOURCES)
	verilator $(VERILATOR_FLAGS) --top-module sdram_ctrl -GCLIENTS=4 -GPOWER_UP_WAIT=300 \
	  -CFLAGS "$(BENCH_CFLAGS)" -Mdir $(OBJ)/controller -o Vsdram_ctrl \
	  $(CONTROLLER_RTL) $(CURDIR)/tb_sdram_ctrl.cpp $(SIM_MODELS)/sdram_model.cpp > /dev/null
	$(call compile,controller,Vsdram_ctrl,tb_sdram_ctrl)

controller-test: $(CONTROLLER)
	$(CONTROLLER) --seed 1 --cycles 200000 --resets 4
	$(CONTROLLER) --seed 2 --cycles 200000 --resets 4
	@if $(CONTROLLER) --long-request > $(OBJ)/long-request.log 2>&1; then \
	  cat $(OBJ)/long-request.log; echo "FAIL length check: a 1,024-word request ran"; exit 1; fi
	@grep -q "requests 1024 words, above 1,023" $(OBJ)/long-request.log \
	  || { cat $(OBJ)/long-request.log; echo "FAIL length check: no length error"; exit 1; }
	@echo "ok   length check stops a 1,024-word request"

# streamer with the controller and the part model, against a core that sweeps at its own pace
streamer-bench: $(STREAMER)

$(STREAMER): $(STREAMER_RTL) $(CURDIR)/tb_streamer_top.sv $(CURDIR)/tb_streamer.cpp $(MODEL_SOURCES) $(MODEL_LIBRARY)
	verilator $(VERILATOR_FLAGS) --top-module tb_streamer_top -CFLAGS "$(BENCH_CFLAGS)" \
	  -LDFLAGS "$(MODEL_LIBRARY)" -Mdir $(OBJ)/streamer -o Vtb_streamer \
	  $(STREAMER_RTL) $(CURDIR)/tb_streamer_top.sv $(CURDIR)/tb_streamer.cpp $(SIM_MODELS)/sdram_model.cpp > /dev/null
	$(call compile,streamer,Vtb_streamer_top,tb_streamer)

$(MODEL_LIBRARY):
	$(MAKE) -C $(ROOT)/model

# test systems from the model tools; the grids from 4 x 4 x 4 to 7 x 7 x 7 are cut from the full dense
# box, and one atom of the dense box is sent in a cell it does not lie in
systems: $(SYSTEMS)/dense-reduced.txt

$(SYSTEMS)/dense-reduced.txt: $(MODEL_LIBRARY)
	mkdir -p $(SYSTEMS)
	$(MODEL_BIN)/sdm-sysgen --kind exclusions --size reduced --out $(SYSTEMS)/exclusions-reduced.txt
	$(MODEL_BIN)/sdm-sysgen --kind wrap --size reduced --out $(SYSTEMS)/wrap-reduced.txt
	$(MODEL_BIN)/sdm-sysgen --kind cutoff --size full --out $(SYSTEMS)/cutoff-full.txt
	$(MODEL_BIN)/sdm-sysgen --kind dense --size full --out $(SYSTEMS)/dense-full.txt
	for grid in 4 5 6 7; do \
	  python3 $(ROOT)/model/perf/crop.py $(SYSTEMS)/dense-full.txt $$grid $(SYSTEMS)/dense-cut$$grid.txt; \
	done
	$(MODEL_BIN)/sdm-sysgen --kind dense --size reduced --out $(SYSTEMS)/dense-reduced.tmp
	awk '/^atom / && !done { print $$0 " 13"; done = 1; next } { print }' $(SYSTEMS)/dense-reduced.tmp \
	  > $(SYSTEMS)/mismatch.txt
	mv $(SYSTEMS)/dense-reduced.tmp $@

streamer-test: $(STREAMER) systems
	$(STREAMER) --system $(SYSTEMS)/dense-reduced.txt
	$(STREAMER) --system $(SYSTEMS)/dense-reduced.txt --frames --seed 2
	$(STREAMER) --system $(SYSTEMS)/dense-reduced.txt --compute 3000
	$(STREAMER) --system $(SYSTEMS)/exclusions-reduced.txt
	$(STREAMER) --system $(SYSTEMS)/wrap-reduced.txt
	$(STREAMER) --system $(SYSTEMS)/mismatch.txt
	$(STREAMER) --system $(SYSTEMS)/dense-reduced.txt --saturation-corner
	$(STREAMER) --system $(SYSTEMS)/dense-cut4.txt --frames
	$(STREAMER) --system $(SYSTEMS)/dense-cut4.txt --compute 1500
	$(STREAMER) --system $(SYSTEMS)/dense-cut5.txt --frames
	$(STREAMER) --system $(SYSTEMS)/dense-cut6.txt
	$(STREAMER) --system $(SYSTEMS)/dense-cut7.txt --frames --seed 3
	$(STREAMER) --system $(SYSTEMS)/cutoff-full.txt
	$(STREAMER) --system $(SYSTEMS)/dense-reduced.txt --reset-at 8000
	$(STREAMER) --system $(SYSTEMS)/dense-reduced.txt --abort-at 8000
	$(STREAMER) --system $(SYSTEMS)/dense-reduced.txt --core-reset-at 8000

streamer-full: $(STREAMER) systems
	$(STREAMER) --system $(SYSTEMS)/dense-full.txt --frames

# every check of the benches must catch a fault planted in a copy of the rtl
faults: $(CONTROLLER) $(STREAMER) systems
	python3 faults.py

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module streamer $(STREAMER_RTL)
	verilator --lint-only -Wall --top-module sdram_ctrl $(CONTROLLER_RTL)
	iverilog -g2012 -o $(BUILD)/lint.vvp -s streamer -s sdram_ctrl $(STREAMER_RTL)
	yosys -q -p "read_slang -D SYNTHESIS $(STREAMER_RTL); hierarchy -top streamer"

# out-of-context timing of each unit; a missed target still leaves its report, and fails the target
OOC := $(BUILD)/ooc
MHZ ?= 133
SEED ?= 1

ooc:
	status=0; \
	for unit in sdram_ctrl streamer; do \
	  files="$(CONTROLLER_RTL)"; \
	  [ $$unit = streamer ] && files="$(filter-out %/sdram_ctrl.sv,$(STREAMER_RTL))"; \
	  out=$(OOC)/$$unit/seed$(SEED); rm -rf $$out && mkdir -p $$out; \
	  $(ROOT)/flow/ooc.sh $$unit $(MHZ) $$out $(SEED) $$files > $$out/run.log 2>&1 || status=1; \
	  python3 $(ROOT)/flow/fmax_check.py $$out/report.json clk $(MHZ) > $$out/check.txt 2>&1 || status=1; \
	  echo "$$unit seed $(SEED): $$(cat $$out/check.txt)"; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
