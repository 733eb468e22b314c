ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ctrl
RTL ?= $(ROOT)/rtl/ctrl
LIB := $(ROOT)/rtl/lib
STEP_SOURCES = $(RTL)/ctrl_pkg.sv $(LIB)/cdc_sync.sv $(RTL)/event_counters.sv $(RTL)/force_sender.sv \
  $(RTL)/region_commit.sv $(RTL)/step_control.sv
MGMT_SOURCES = $(RTL)/ctrl_pkg.sv $(RTL)/mdio_master.sv $(RTL)/flash_engine.sv $(RTL)/mgmt.sv
CONTROL_SOURCES = $(RTL)/ctrl_pkg.sv $(LIB)/cdc_sync.sv $(LIB)/cdc_reset_side.sv $(LIB)/cdc_reset.sv \
  $(LIB)/cdc_handshake.sv $(LIB)/cdc_fifo.sv $(RTL)/count_relay.sv $(RTL)/event_counters.sv $(RTL)/force_sender.sv $(RTL)/region_commit.sv \
  $(RTL)/step_control.sv $(RTL)/mdio_master.sv $(RTL)/flash_engine.sv $(RTL)/mgmt.sv $(RTL)/control.sv

# times of the mgmt unit shortened for simulation. The poll period is longer than the start wait, which
# the testbench checks.
MGMT_POLL = 2000
MGMT_TIMES = -GPHY_RESET_CYCLES=200 -GPHY_START_CYCLES=300 -GPOLL_CYCLES=$(MGMT_POLL) -GMDC_DIVIDE=4 \
  -GSOFT_RESET_DELAY=50 -GSOFT_RESET_CYCLES=100 -GADDRESS_DELAY=100 -GACTIVITY_CYCLES=100

# the crossing library samples the domain resets it is given
WARNINGS = -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET
VERILATE = verilator --cc --exe --build -j 2 $(WARNINGS) -CFLAGS "-std=c++17 -O1"

.PHONY: test lint faults four-state

test: $(BUILD)/step/Vstep_control $(BUILD)/counters/Vevent_counters $(BUILD)/mgmt/Vmgmt four-state
	$(BUILD)/step/Vstep_control
	$(BUILD)/counters/Vevent_counters
	$(BUILD)/mgmt/Vmgmt

$(BUILD)/step/Vstep_control: $(STEP_SOURCES) tb_step_control.cpp ../common/checks.h
	mkdir -p $(BUILD)/step
	$(VERILATE) --top-module step_control -Mdir $(BUILD)/step -o Vstep_control $(STEP_SOURCES) \
	  $(CURDIR)/tb_step_control.cpp

# the message engine's counters alone, because the step messages cannot meet a counter write with a bump
$(BUILD)/counters/Vevent_counters: $(RTL)/event_counters.sv tb_event_counters.cpp ../common/checks.h
	mkdir -p $(BUILD)/counters
	$(VERILATE) --top-module event_counters -Mdir $(BUILD)/counters -o Vevent_counters $(RTL)/event_counters.sv \
	  $(CURDIR)/tb_event_counters.cpp

$(BUILD)/mgmt/Vmgmt: $(MGMT_SOURCES) tb_mgmt.cpp ../common/checks.h
	mkdir -p $(BUILD)/mgmt
	$(VERILATE) --top-module mgmt -Mdir $(BUILD)/mgmt -o Vmgmt $(MGMT_TIMES) -CFLAGS -DPOLL_CYCLES=$(MGMT_POLL) \
	  $(MGMT_SOURCES) $(CURDIR)/tb_mgmt.cpp

# register answers and outputs of mgmt in icarus, which keeps the register ram unknown until it is filled.
# A copy that skips the fill must fail.
FOUR_STATE := $(BUILD)/four_state
MGMT_FILL := $(FOUR_STATE)/no_fill

four-state: $(MGMT_SOURCES) tb_mgmt_four_state.sv
	mkdir -p $(MGMT_FILL)
	iverilog -g2012 -o $(FOUR_STATE)/mgmt.vvp -s tb_mgmt_four_state $(MGMT_SOURCES) tb_mgmt_four_state.sv
	vvp -n $(FOUR_STATE)/mgmt.vvp > $(FOUR_STATE)/mgmt.log
	tail -n 2 $(FOUR_STATE)/mgmt.log
	grep -q '^mgmt four-state: passed$$' $(FOUR_STATE)/mgmt.log
	sed "s/^      filling <= 1'b1;$$/      filling <= 1'b0;/" $(RTL)/mgmt.sv > $(MGMT_FILL)/mgmt.sv
	test $$(diff $(RTL)/mgmt.sv $(MGMT_FILL)/mgmt.sv | grep -c '^<') -eq 1
	iverilog -g2012 -o $(MGMT_FILL)/mgmt.vvp -s tb_mgmt_four_state $(filter-out %/mgmt.sv,$(MGMT_SOURCES)) \
	  $(MGMT_FILL)/mgmt.sv tb_mgmt_four_state.sv
	vvp -n $(MGMT_FILL)/mgmt.vvp > $(MGMT_FILL)/mgmt.log
	grep -q '^mgmt four-state: unknown answer' $(MGMT_FILL)/mgmt.log
	! grep -q '^mgmt four-state: passed$$' $(MGMT_FILL)/mgmt.log
	@echo "four-state: the unfilled register ram was caught"

lint:
	mkdir -p $(BUILD)
	verilator --lint-only $(WARNINGS) --top-module step_control $(STEP_SOURCES)
	verilator --lint-only $(WARNINGS) --top-module mgmt $(MGMT_SOURCES)
	iverilog -g2012 -o $(BUILD)/lint_step.vvp -s step_control $(STEP_SOURCES)
	iverilog -g2012 -o $(BUILD)/lint_mgmt.vvp -s mgmt $(MGMT_SOURCES)
	yosys -q -p "read_slang $(STEP_SOURCES); hierarchy -top step_control"
	yosys -q -p "read_slang $(MGMT_SOURCES); hierarchy -top mgmt"
	verilator --lint-only $(WARNINGS) --top-module control $(CONTROL_SOURCES)
	iverilog -g2012 -o $(BUILD)/lint_control.vvp -s control $(CONTROL_SOURCES)
	yosys -q -p "read_slang $(CONTROL_SOURCES); hierarchy -top control"

faults:
	python3 faults.py

# out-of-context timing: step_control a third above sdram_clk, mgmt a third above mgmt_clk
OOC := $(BUILD)/ooc
SEEDS ?= 1
step_control_MHZ = 133
step_control_FILES = $(STEP_SOURCES)
mgmt_MHZ = 67
mgmt_FILES = $(MGMT_SOURCES)
UNITS = step_control mgmt

.PHONY: ooc
ooc: $(foreach u,$(UNITS),$(foreach s,$(SEEDS),$(OOC)/$(u)/seed$(s)/check.txt))
	cat $^
	for f in $^; do grep -q '^exit 0$$' $$f || exit 1; done

.SECONDEXPANSION:
$(OOC)/%/check.txt: $$($$(firstword $$(subst /, ,$$*))_FILES) $(ROOT)/flow/ooc.sh
	$(eval unit := $(firstword $(subst /, ,$*)))
	$(eval seed := $(patsubst seed%,%,$(lastword $(subst /, ,$*))))
	rm -rf $(OOC)/$* && mkdir -p $(OOC)/$*
	$(ROOT)/flow/ooc.sh $(unit) $($(unit)_MHZ) $(OOC)/$* $(seed) $($(unit)_FILES) > $(OOC)/$*/run.log 2>&1
	python3 $(ROOT)/flow/fmax_check.py $(OOC)/$*/report.json clk $($(unit)_MHZ) > $(OOC)/$*/check.tmp 2>&1; \
	  echo "exit $$?" >> $(OOC)/$*/check.tmp
	mv $(OOC)/$*/check.tmp $@
