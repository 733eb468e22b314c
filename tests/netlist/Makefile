SHELL := bash
ROOT := $(abspath ../..)
TOP_TESTS := $(ROOT)/tests/top
BUILD := $(ROOT)/build/netlist
CASES := $(ROOT)/build/top/cases
NETLIST := $(BUILD)/sundowner_top.v
SIM := $(BUILD)/sim/Vtb_top
MODEL_LIBRARY := $(ROOT)/build/model/lib/libsdm.a
SEED ?= 1
TEST ?= clean

RTL_ALL := $(sort $(shell find $(ROOT)/rtl -name '*.sv'))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
BENCH := $(addprefix $(TOP_TESTS)/,bench.cpp ethernet.cpp flash.cpp host.cpp phy.cpp rgmii.cpp tests.cpp)
HEADERS := $(wildcard $(TOP_TESTS)/*.h) $(ROOT)/tests/rtl/sim_models/sdram_model.h

# the board reset and SDRAM power-up wait of the testbench, set on the top for the synthesis
PARAMETERS := $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(TOP_TESTS) --eval='print-parameters: ; @echo $$(PARAMETERS)' print-parameters)

# the tool's own ECP5 library, and the project's models of the cells that it leaves out or declares
# only as a black box. The pad and block ram models come first, so that the library's own are the
# duplicates that Verilator drops
LIBRARY := $(shell yosys-config --datdir)/ecp5
CELLS := $(CURDIR)/TRELLIS_IO.v $(CURDIR)/DP16KD.v $(LIBRARY)/cells_sim.v $(CURDIR)/MULT18X18D.v \
  $(addprefix $(ROOT)/tests/rtl/sim_cells/,DCCA.v DELAYG.v EHXPLLL.v IDDRX1F.v ODDRX1F.v USRMCLK.v)

# the model is about 300 MB of C++, so it is compiled without optimization to keep the build short
VERILATOR_FLAGS := --cc --exe --build -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_netlist --prefix Vtb_top -I$(LIBRARY) \
  -CFLAGS "-O0 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tests/rtl/sim_models" -LDFLAGS "$(MODEL_LIBRARY)" \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

.PHONY: smoke netlist bench cases mult-check tile-check bram-check units unit-net unit-step unit-mgmt
.SECONDARY:

smoke: mult-check tile-check bram-check $(BUILD)/$(TEST).result

netlist: $(NETLIST)

bench: $(SIM)

# the script of the synth target, with netlist_top as the top
SYNTH := $(BUILD)/synth.v

$(SYNTH): $(RTL) netlist_top.sv
	mkdir -p $(BUILD)
	start=$$(date +%s); \
	yosys -q -l $(BUILD)/synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -D SYNTHESIS --empty-blackboxes --top netlist_top $(subst -G,-G ,$(PARAMETERS)) \
	  -v $(LIBRARY)/cells_bb.v $(RTL) $(CURDIR)/netlist_top.sv; \
	  hierarchy -top netlist_top; synth_ecp5 -top netlist_top -nowidelut -cmp2softlogic; tee -o $(BUILD)/stat.txt stat; \
	  write_verilog -noattr $@.partial" && mv $@.partial $@; \
	  status=$$?; echo "synthesis $$(( $$(date +%s) - start )) s" > $(BUILD)/synth-time.txt; exit $$status

# the tool's black boxes give the PLL and DDR cells every parameter at its default, and the
# project's models of those cells leave out the ones that change nothing in simulation. They are
# taken off the cells, once the RTL is seen to set none of them
PLL_DEFAULTS := CLKOP_TRIM_DELAY CLKOP_TRIM_POL CLKOS_TRIM_DELAY CLKOS_TRIM_POL INT_LOCK_STICKY PLL_LOCK_DELAY \
  PLL_LOCK_MODE REFIN_RESET SYNC_ENABLE

# only the files that instantiate those cells are searched, because other cells (MULT18X18D) set GSR
CELL_RTL := $(shell grep -l -E 'EHXPLLL|IDDRX1F|ODDRX1F' $(RTL))

$(NETLIST): $(SYNTH)
	test -n "$(CELL_RTL)"
	! grep -n -w -E '$(subst $() ,|,$(strip $(PLL_DEFAULTS) GSR))' $(CELL_RTL)
	yosys -q -l $(BUILD)/unset.log -p "read_verilog $<; setparam $(addprefix -unset ,$(PLL_DEFAULTS)) t:EHXPLLL; \
	  setparam -unset GSR t:IDDRX1F t:ODDRX1F; write_verilog -noattr $@"

$(SIM): $(NETLIST) tb_netlist.sv MULT18X18D.v TRELLIS_IO.v DP16KD.v $(BENCH) $(HEADERS) \
        $(ROOT)/tests/rtl/sim_models/sdram_model.cpp $(MODEL_LIBRARY)
	mkdir -p $(dir $(SIM))
	start=$$(date +%s); \
	verilator $(VERILATOR_FLAGS) --Mdir $(dir $(SIM)) -o Vtb_top $(CELLS) $(NETLIST) $(CURDIR)/tb_netlist.sv \
	  $(BENCH) $(ROOT)/tests/rtl/sim_models/sdram_model.cpp > $(dir $(SIM))build.log 2>&1; \
	  status=$$?; echo "verilator build $$(( $$(date +%s) - start )) s" > $(BUILD)/build-time.txt; \
	  if [ $$status -ne 0 ]; then tail -30 $(dir $(SIM))build.log; fi; exit $$status
	grep -q "MODDUP: $(LIBRARY)/common_sim.vh:[0-9:]* Duplicate declaration of module: 'TRELLIS_IO'" $(dir $(SIM))build.log
	grep -q "MODDUP: $(LIBRARY)/cells_sim.v:[0-9:]* Duplicate declaration of module: 'DP16KD'" $(dir $(SIM))build.log

$(MODEL_LIBRARY):
	$(MAKE) -C $(ROOT)/model

cases:
	$(MAKE) -C $(TOP_TESTS) cases

# the forces of the step are compared with the model by the bench, as in the RTL run
$(BUILD)/$(TEST).result: $(SIM) | cases
	rm -f $@
	start=$$(date +%s); \
	$(SIM) --test $(TEST) --cases $(CASES) --seed $(SEED) > $(BUILD)/$(TEST).log 2>&1; \
	  status=$$?; echo "$(TEST) $$(( $$(date +%s) - start )) s, exit $$status" > $(BUILD)/run-time.txt; \
	  tail -n 5 $(BUILD)/$(TEST).log; exit $$status
	grep -q '^PASS $(TEST):' $(BUILD)/$(TEST).log
	cp $(BUILD)/run-time.txt $@

# the multiplier model against the products that synth_ecp5 maps onto it, then a copy that drops
# the sign of A, which must fail
MULT := $(BUILD)/mult

mult-check: mult_check.sv tb_mult_check.sv MULT18X18D.v
	mkdir -p $(MULT)
	yosys -q -l $(MULT)/synth.log -p "read_slang mult_check.sv; synth_ecp5 -top mult_check; write_verilog -noattr $(MULT)/mult_check.v"
	grep -q '^  MULT18X18D ' $(MULT)/mult_check.v
	sed 's/SIGNEDA && a\[17\]/1'"'"'b0/' MULT18X18D.v > $(MULT)/planted.v
	! cmp -s MULT18X18D.v $(MULT)/planted.v
	for model in $(CURDIR)/MULT18X18D.v $(MULT)/planted.v; do \
	  name=$$(basename $$model .v); \
	  verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -I$(LIBRARY) --top-module tb_mult_check \
	    --Mdir $(MULT)/$$name $(LIBRARY)/cells_sim.v $$model $(MULT)/mult_check.v tb_mult_check.sv \
	    > $(MULT)/$$name.build.log 2>&1 || exit 1; \
	  $(MULT)/$$name/Vtb_mult_check > $(MULT)/$$name.log || exit 1; \
	done
	grep -q '^mult-check: 1 passed, 0 failed$$' $(MULT)/MULT18X18D.log
	grep -q '^mult-check: 0 passed, 1 failed$$' $(MULT)/planted.log
	@echo "mult-check: the model gives every product, and the planted copy was caught"

# fp_mul18 on the device cell with its output register against its own RTL, then a copy that
# drops the sign of A, which must fail
TILE := $(BUILD)/tile
TILE_RTL := $(ROOT)/rtl/core/fp_mul18.sv

tile-check: tile_check.sv tb_tile_check.sv MULT18X18D.v $(TILE_RTL)
	mkdir -p $(TILE)
	sed 's/\.SIGNEDA(A_SIGNED)/.SIGNEDA(1'"'"'b0)/' $(TILE_RTL) > $(TILE)/planted.sv
	! cmp -s $(TILE_RTL) $(TILE)/planted.sv
	for source in $(TILE_RTL) $(TILE)/planted.sv; do \
	  name=$$(basename $$source .sv); \
	  yosys -q -l $(TILE)/$$name.synth.log -p "read_slang -D SYNTHESIS --empty-blackboxes \
	    -v $(LIBRARY)/cells_bb.v $$source $(CURDIR)/tile_check.sv; \
	    synth_ecp5 -top tile_check; rename tile_check tile_check_netlist; write_verilog -noattr $(TILE)/$$name.v" || exit 1; \
	  test $$(grep -c '.REG_OUTPUT_CLK("CLK0")' $(TILE)/$$name.v) -eq 4 || exit 1; \
	  verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -I$(LIBRARY) --top-module tb_tile_check \
	    --Mdir $(TILE)/$$name $(LIBRARY)/cells_sim.v MULT18X18D.v $(TILE)/$$name.v $(TILE_RTL) tile_check.sv \
	    tb_tile_check.sv > $(TILE)/$$name.build.log 2>&1 || exit 1; \
	  $(TILE)/$$name/Vtb_tile_check > $(TILE)/$$name.log || exit 1; \
	done
	grep -q '^tile-check: 1 passed, 0 failed$$' $(TILE)/fp_mul18.log
	grep -q '^tile-check: 0 passed, 1 failed$$' $(TILE)/planted.log
	@echo "tile-check: every product of the cell equals the RTL, and the planted copy was caught"

# the block ram model against the memories that synth_ecp5 maps onto it, at every width and in
# read-before-write, then a copy whose read-before-write port keeps its output, which must fail
BRAM := $(BUILD)/bram

bram-check: bram_check.sv tb_bram_check.sv DP16KD.v
	mkdir -p $(BRAM)
	yosys -q -l $(BRAM)/synth.log -p "read_slang bram_check.sv; synth_ecp5 -top bram_check -nowidelut -cmp2softlogic; \
	  rename bram_check bram_check_netlist; write_verilog -noattr $(BRAM)/bram_check_netlist.v"
	test $$(grep -c '^  DP16KD ' $(BRAM)/bram_check_netlist.v) -eq 5
	sed 's/WRITEMODE_A == "READBEFOREWRITE")/WRITEMODE_A == "NORMAL")/' DP16KD.v > $(BRAM)/planted.v
	! cmp -s DP16KD.v $(BRAM)/planted.v
	for model in $(CURDIR)/DP16KD.v $(BRAM)/planted.v; do \
	  name=$$(basename $$model .v); \
	  verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I$(LIBRARY) --top-module tb_bram_check \
	    --Mdir $(BRAM)/$$name $$model $(LIBRARY)/cells_sim.v bram_check.sv $(BRAM)/bram_check_netlist.v \
	    tb_bram_check.sv > $(BRAM)/$$name.build.log 2>&1 || exit 1; \
	  $(BRAM)/$$name/Vtb_bram_check > $(BRAM)/$$name.log || exit 1; \
	done
	grep -q '^bram-check: 1 passed, 0 failed$$' $(BRAM)/DP16KD.log
	grep -q '^bram-check: 0 passed, 1 failed$$' $(BRAM)/planted.log
	@echo "bram-check: the model gives every read, and the planted copy was caught"

# unit netlists, each run on its own testbench in minutes. Every unit with a block ram runs a
# second time with the library alone, where the ram is a black box, and that run must fail
UNIT := $(BUILD)/unit
NET_TESTS := $(ROOT)/tests/rtl/net
CTRL_TESTS := $(ROOT)/tests/rtl/ctrl
read = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(1) --eval='print-$(2): ; @echo $$($(2))' print-$(2))

net_TOP := eth_mac
net_SOURCES := $(call read,$(NET_TESTS),SOURCES)
net_BENCH := $(NET_TESTS)/tb_mac.cpp
net_HEADERS := $(NET_TESTS)/frames.h
step_TOP := step_control
step_SOURCES := $(call read,$(CTRL_TESTS),STEP_SOURCES)
step_BENCH := $(CTRL_TESTS)/tb_step_control.cpp
mgmt_TOP := mgmt
mgmt_SOURCES := $(call read,$(CTRL_TESTS),MGMT_SOURCES)
mgmt_PARAMETERS := $(call read,$(CTRL_TESTS),MGMT_TIMES)
mgmt_BENCH := $(CTRL_TESTS)/tb_mgmt.cpp
mgmt_DEFINES := -CFLAGS -DPOLL_CYCLES=$(call read,$(CTRL_TESTS),MGMT_POLL)

UNIT_FLAGS := --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I$(LIBRARY) \
  -CFLAGS "-std=c++17 -O1"

units: unit-net unit-step unit-mgmt

unit-net unit-step unit-mgmt: unit-%: $(UNIT)/%/result
	@cat $<

.SECONDEXPANSION:
$(UNIT)/%/netlist.v: $$($$*_SOURCES)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -D SYNTHESIS --empty-blackboxes --top $($*_TOP) $(subst -G,-G ,$($*_PARAMETERS)) \
	  -v $(LIBRARY)/cells_bb.v $($*_SOURCES); \
	  hierarchy -top $($*_TOP); synth_ecp5 -top $($*_TOP) -nowidelut -cmp2softlogic; tee -o $(dir $@)stat.txt stat; \
	  write_verilog -noattr $@.partial"
	mv $@.partial $@

$(UNIT)/%/result: $(UNIT)/%/netlist.v DP16KD.v $$($$*_BENCH) $$($$*_HEADERS) $(ROOT)/tests/rtl/common/checks.h
	rm -f $@
	verilator $(UNIT_FLAGS) $($*_DEFINES) --top-module $($*_TOP) -Mdir $(UNIT)/$*/model -o bench \
	  $(CURDIR)/DP16KD.v $(LIBRARY)/cells_sim.v $< $($*_BENCH) > $(UNIT)/$*/model.build.log 2>&1 || \
	  { tail -20 $(UNIT)/$*/model.build.log; exit 1; }
	$(UNIT)/$*/model/bench > $(UNIT)/$*/model.log 2>&1 || { grep -v '^ok' $(UNIT)/$*/model.log | head -20; exit 1; }
	grep -q '^all checks passed' $(UNIT)/$*/model.log
	if grep -q '^ *[0-9]* *DP16KD$$' $(UNIT)/$*/stat.txt; then \
	  grep -q "MODDUP: $(LIBRARY)/cells_sim.v:[0-9:]* Duplicate declaration of module: 'DP16KD'" \
	    $(UNIT)/$*/model.build.log || exit 1; \
	  verilator $(UNIT_FLAGS) $($*_DEFINES) --top-module $($*_TOP) -Mdir $(UNIT)/$*/library -o bench \
	    $(LIBRARY)/cells_sim.v $< $($*_BENCH) > $(UNIT)/$*/library.build.log 2>&1 || exit 1; \
	  ! $(UNIT)/$*/library/bench > $(UNIT)/$*/library.log 2>&1 || exit 1; \
	  echo "unit-$*: $($*_TOP) netlist passes its testbench, and fails it with the library's black box ram" > $@.partial; \
	else \
	  echo "unit-$*: $($*_TOP) netlist passes its testbench, and has no block ram" > $@.partial; \
	fi
	grep -h '^DP16KD collision' $(UNIT)/$*/model.log >> $@.partial || true
	mv $@.partial $@
