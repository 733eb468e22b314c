root := $(abspath ../..)
build := $(root)/build/perf
bin := $(root)/build/model/bin
systems := $(build)/systems
results := $(build)/results

CXX := g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra

sources := main.cpp system.cpp sdram.cpp engine.cpp
objects := $(sources:%.cpp=$(build)/%.o)
perf := $(build)/sdm-perf

all: $(perf)

$(perf): $(objects)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(build)/%.o: %.cpp perf.h | $(build)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(build) $(systems) $(results):
	mkdir -p $@

# test systems come from sdm-sysgen, and the 4 x 4 x 4 grid is cut from the full dense box
systems: | $(systems)
	$(MAKE) -C $(root)/model
	$(bin)/sdm-sysgen --kind dense --size full --out $(systems)/dense-full.sys
	$(bin)/sdm-sysgen --kind full64 --size full --out $(systems)/full64-full.sys
	$(bin)/sdm-sysgen --kind exclusions --size full --out $(systems)/exclusions-full.sys
	$(bin)/sdm-sysgen --kind dense --size reduced --out $(systems)/dense-reduced.sys
	python3 crop.py $(systems)/dense-full.sys 4 $(systems)/dense-cut4.sys

run-full: $(perf) systems | $(results)
	$(perf) --system $(systems)/dense-full.sys --name dense-full --require-use 0.80 --require-step-ms 14.29 > $(results)/dense-full.txt || { cat $(results)/dense-full.txt; exit 1; }
	$(perf) --system $(systems)/full64-full.sys --name full64-full > $(results)/full64-full.txt
	$(perf) --system $(systems)/exclusions-full.sys --name exclusions-full > $(results)/exclusions-full.txt
	$(perf) --system $(systems)/dense-reduced.sys --name dense-reduced > $(results)/dense-reduced.txt
	$(perf) --system $(systems)/dense-cut4.sys --name dense-cut4 > $(results)/dense-cut4.txt
	$(perf) --system $(systems)/dense-full.sys --name dense-full-naive --naive-reload --no-planes > $(results)/dense-full-naive.txt
	for name in dense-full exclusions-full; do \
	  $(bin)/sdm-tablegen --system $(systems)/$$name.sys --force-lsb-exp 20 --out $(systems)/$$name.setup > /dev/null && \
	  $(bin)/sdm-model --system $(systems)/$$name.sys --setup $(systems)/$$name.setup --out $(systems)/$$name.forces --summary > $(results)/$$name-model.txt && \
	  ./compare.sh $(results)/$$name.txt $(results)/$$name-model.txt candidates filter_passed in_range || exit 1; \
	done
	cat $(results)/dense-full.txt
	grep -h -E '^(system|pipeline_use|step_ms|result)=' $(results)/full64-full.txt $(results)/exclusions-full.txt $(results)/dense-reduced.txt $(results)/dense-cut4.txt $(results)/dense-full-naive.txt

check: $(perf) systems
	./check.sh $(perf) $(systems) $(build)/check

.PHONY: all systems run-full check clean
clean:
	rm -rf $(build)
