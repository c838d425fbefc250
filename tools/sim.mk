# Testbench runs in Verilator (bench) and in Poppy (bench-sim), included by the Makefile

BENCH_THREADS := 2
PDK_ROOT ?= /opt/pdk
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_RTL := $(call bench_json," ".join(d["files"]))
BENCH_FILES := $(call bench_json," ".join(d["bench"]["files"]))
BENCH_INC := $(call bench_json," ".join("-I" + i for i in d["bench"]["inc"]))
BENCH_TOP := $(call bench_json,d["bench"]["top"])
BENCH_PERIOD := $(call bench_json,d["clocks"][0]["period_ns"])
BENCH_SRAM := $(wildcard model/sram/*.v)
BENCH_SOURCES := $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_FILES)
# The SRAM models include their activity package, which no file list names
BENCH_INCLUDES := $(wildcard model/sram/*.sv)
BENCH_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=\#0

# One line per run: its plusargs, as design.json lists them
BENCH_RUNS_CMD := python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]'

# A run passes when it exits cleanly, reports no failure, and its last line of its own is BENCH PASS
define bench_verdict
	status=$$?; \
	last=$$(grep -v '^- \|^poppy: \|: warning: ' $$log | grep -v '^\s*$$' | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|ERROR' $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	fi; \
	end=$$(date +%s.%N); \
	printf '%-16s %-4s %6.1f s  %s\n' "$$name" $$verdict $$(awk "BEGIN { print $$end - $$start }") "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"
endef

.PHONY: bench bench-build bench-sim

BENCH_EXE := build/bench/obj/V$(BENCH_TOP)

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_SOURCES) $(BENCH_INCLUDES) design.json tools/sim.mk
	mkdir -p build/bench
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    $(BENCH_DEFINES) $(BENCH_INC) --top-module $(BENCH_TOP) --Mdir build/bench/obj -o V$(BENCH_TOP) \
	    $(BENCH_SRAM) -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	    $(BENCH_RTL) $(BENCH_FILES) > build/bench/build.log 2>&1 || { tail -40 build/bench/build.log; exit 1; }

bench: $(BENCH_EXE)
	@$(BENCH_RUNS_CMD) > build/bench/runs.txt; \
	passed=0; failed=0; \
	while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=build/bench/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    $(bench_verdict); \
	done < build/bench/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The simulator compiles and runs each run at once, in four states
BENCH_SIM_SEED ?= 1

build/bench-sim/files.f: $(BENCH_SOURCES) $(BENCH_INCLUDES) design.json tools/sim.mk
	mkdir -p build/bench-sim
	{ echo "--timescale 1ns/1ps"; echo "-DFUNCTIONAL"; echo "-DUNIT_DELAY=#0"; \
	  for i in $(BENCH_INC); do echo "$$i"; done; \
	  echo "-v $(BENCH_CELLS)/primitives.v"; echo "-v $(BENCH_CELLS)/sky130_fd_sc_hd.v"; \
	  for f in $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_FILES); do echo "$$f"; done; } > $@

bench-sim: build/bench-sim/files.f
	@$(BENCH_RUNS_CMD) > build/bench-sim/runs.txt; \
	passed=0; failed=0; \
	while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=build/bench-sim/$$name.log; \
	    start=$$(date +%s.%N); \
	    poppy sim -f build/bench-sim/files.f --top $(BENCH_TOP) --seed $(BENCH_SIM_SEED) \
	        --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache build/bench-sim/cache \
	        $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    $(bench_verdict); \
	done < build/bench-sim/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
