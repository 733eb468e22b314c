ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/net
RTL ?= $(ROOT)/rtl/net
LIB = $(wildcard $(ROOT)/rtl/lib/*.sv)
SOURCES = $(RTL)/net_pkg.sv $(RTL)/rgmii_rx.sv $(RTL)/rgmii_tx.sv $(RTL)/eth_rx.sv $(RTL)/eth_tx.sv \
  $(RTL)/rx_frame_buffer.sv $(RTL)/eth_mac.sv $(LIB)
BENCH ?= $(BUILD)/tb_mac

# the project lint set, and the crossing library samples the domain resets
# that are asynchronous resets everywhere else
WARNINGS = -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET

.PHONY: test lint faults

# both benches run even when the first fails, and either failing fails the target
test: $(BENCH)/Veth_mac $(BENCH)/xcheck.vvp
	status=0; \
	$(BENCH)/Veth_mac || status=1; \
	vvp -n $(BENCH)/xcheck.vvp > $(BENCH)/xcheck.log; cat $(BENCH)/xcheck.log; \
	grep -q '^ok   xcheck' $(BENCH)/xcheck.log || status=1; \
	exit $$status

$(BENCH)/xcheck.vvp: $(SOURCES) tb_xcheck.sv
	mkdir -p $(BENCH)
	iverilog -g2012 -o $@ -s tb_xcheck $(SOURCES) tb_xcheck.sv

$(BENCH)/Veth_mac: $(SOURCES) tb_mac.cpp frames.h ../common/checks.h
	mkdir -p $(BENCH)
	verilator --cc --exe --build -j 4 $(WARNINGS) --top-module eth_mac -Mdir $(BENCH) \
	  -CFLAGS "-std=c++17 -O1" -o Veth_mac $(SOURCES) $(CURDIR)/tb_mac.cpp

lint:
	mkdir -p $(BUILD)
	verilator --lint-only $(WARNINGS) --top-module eth_mac $(SOURCES)
	iverilog -g2012 -o $(BUILD)/lint.vvp -s eth_mac $(SOURCES)
	yosys -q -p "read_slang $(SOURCES); hierarchy -top eth_mac"

faults:
	python3 faults.py

# out-of-context timing, each unit on every seed
OOC := $(BUILD)/ooc
SEEDS ?= 1 2 3 4
MHZ ?= 166
UNITS = eth_rx eth_tx rx_frame_buffer eth_mac
eth_rx_FILES = $(RTL)/net_pkg.sv $(RTL)/eth_rx.sv
eth_rx_CLOCKS = clk
eth_tx_FILES = $(RTL)/net_pkg.sv $(RTL)/eth_tx.sv
eth_tx_CLOCKS = clk
rx_frame_buffer_FILES = $(RTL)/rx_frame_buffer.sv $(LIB)
rx_frame_buffer_CLOCKS = write_clk read_clk
eth_mac_FILES = $(SOURCES)
eth_mac_CLOCKS = rx_clk tx_clk read_clk source_clk address_clk
RUNS = $(foreach u,$(UNITS),$(foreach s,$(SEEDS),$(OOC)/$(u)/seed$(s)/fmax.txt))

.PHONY: ooc
ooc: $(RUNS)
	python3 ooc_table.py $(OOC) $(MHZ) $(UNITS) -- $(SEEDS)

.SECONDEXPANSION:
$(OOC)/%/fmax.txt: $$($$(firstword $$(subst /, ,$$*))_FILES) $(ROOT)/flow/ooc.sh
	$(eval unit := $(firstword $(subst /, ,$*)))
	$(eval seed := $(patsubst seed%,%,$(lastword $(subst /, ,$*))))
	rm -rf $(OOC)/$* && mkdir -p $(OOC)/$*
	-$(ROOT)/flow/ooc.sh $(unit) $(MHZ) $(OOC)/$* $(seed) $($(unit)_FILES) > $(OOC)/$*/run.log 2>&1
	-python3 $(ROOT)/flow/fmax_check.py $(OOC)/$*/report.json $(foreach c,$($(unit)_CLOCKS),$(c) $(MHZ)) \
	  > $(OOC)/$*/check.txt 2>&1; echo "exit $$?" >> $(OOC)/$*/check.txt
	mv $(OOC)/$*/check.txt $@
