SHELL := bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/fourstate

RTL_ALL := $(sort $(shell find $(ROOT)/rtl -name '*.sv'))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
CELLS := $(wildcard $(ROOT)/tests/rtl/sim_cells/*.v)

.PHONY: test run fault

test: run fault

# icarus warns that an always_comb with a constant part select is sensitive to the whole vector,
# which only costs time, so those warnings are kept in the log and every other message is shown
$(BUILD)/four_state.vvp: $(RTL) $(CELLS) tb_four_state_top.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_four_state_top $(CELLS) $(RTL) tb_four_state_top.sv > $(BUILD)/iverilog.log 2>&1 \
	  || (cat $(BUILD)/iverilog.log; exit 1)
	! grep -v 'sorry: constant selects in always_\* processes' $(BUILD)/iverilog.log

run: $(BUILD)/four_state.vvp
	vvp -n $< | tee $(BUILD)/four_state.log
	grep -q '^four-state: 1 passed, 0 failed$$' $(BUILD)/four_state.log

# a copy of mgmt whose PHY policy state has no reset must fail on the PHY pins
PLANTED := $(BUILD)/planted

fault: $(RTL) $(CELLS) tb_four_state_top.sv
	rm -rf $(PLANTED) && mkdir -p $(PLANTED)
	cp $(RTL) $(PLANTED)/
	sed -i '/^      policy <= Q_RESET;$$/d' $(PLANTED)/mgmt.sv
	test $$(diff $(ROOT)/rtl/ctrl/mgmt.sv $(PLANTED)/mgmt.sv | grep -c '^<') -eq 1
	iverilog -g2012 -o $(PLANTED)/four_state.vvp -s tb_four_state_top -Ptb_four_state_top.RUN_NS=5000 $(CELLS) \
	  $(addprefix $(PLANTED)/,$(notdir $(RTL))) tb_four_state_top.sv > $(PLANTED)/iverilog.log 2>&1 \
	  || (cat $(PLANTED)/iverilog.log; exit 1)
	vvp -n $(PLANTED)/four_state.vvp > $(PLANTED)/four_state.log
	grep -q '^four-state: 0 passed, 1 failed$$' $(PLANTED)/four_state.log
	grep -q '^four-state: unknown mgmt output' $(PLANTED)/four_state.log
	@echo "fault: the unreset PHY policy state was caught"
