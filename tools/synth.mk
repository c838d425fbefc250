# Synthesis (gatesyn) and equivalence check (eqcheck), included by the Makefile

SYNTH_TOP := biarritz_swi
SYNTH_LANES ?= 4
SYNTH_THREADS := 4
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A run is redone when the content of its inputs changes, not their dates
SYNTH_INPUTS := $(SYNTH_SOURCES) constraints/func.sdc tools/synth.tcl tools/synth.mk
SYNTH_KEY := $(shell { echo $(SYNTH_SOURCES); cat $(SYNTH_INPUTS); } 2>/dev/null | sha256sum | cut -c1-16)-lanes$(SYNTH_LANES)
SYNTH_STAMP := $(SYNTH_DIR)/stamps/$(SYNTH_KEY)

.PHONY: synth synth-lanes equiv equiv-synth equiv-fault

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_STAMP)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR)/stamps $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/stamps
	printf '%s\n' $(SYNTH_SOURCES) > $(SYNTH_DIR)/sources.txt
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl sources=$(SYNTH_DIR)/sources.txt \
	    out=$(SYNTH_DIR) lanes=$(SYNTH_LANES) threads=$(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log
	touch $@

# Trial synthesis at both lane counts, for choosing L
synth-lanes:
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(SYNTH_SOURCES) > $(SYNTH_DIR)/sources.txt
	for lanes in 3 4; do \
	    rm -rf $(SYNTH_DIR)/lanes$$lanes; \
	    gatesyn tools/synth.tcl sources=$(SYNTH_DIR)/sources.txt out=$(SYNTH_DIR)/lanes$$lanes \
	        lanes=$$lanes threads=$(SYNTH_THREADS) > $(SYNTH_DIR)/lanes$$lanes.log 2>&1 \
	        || { tail -20 $(SYNTH_DIR)/lanes$$lanes.log; exit 1; }; \
	    echo "lanes $$lanes: $$(grep -h '\[FLOW-040\]' $(SYNTH_DIR)/lanes$$lanes.log)"; \
	done

# Equivalence of the flow's last layout with the RTL
EQ_DEF ?= build/flow/results/sky130hd/$(SYNTH_TOP)/base/3_place.def
EQ_WALL_S := 3600
EQ_ARGS = sources=$(SYNTH_DIR)/sources.txt hints=$(SYNTH_DIR)/hints lanes=$(SYNTH_LANES) \
    threads=$(SYNTH_THREADS) wall=$(EQ_WALL_S)

equiv: $(SYNTH_NETLIST) $(EQ_DEF)
	tclsh tools/eqcheck.tcl def=$(EQ_DEF) out=build/eq/flow $(EQ_ARGS)

equiv-synth: $(SYNTH_NETLIST)
	tclsh tools/eqcheck.tcl netlist=$(SYNTH_NETLIST) out=build/eq/synth $(EQ_ARGS)

# The check must fail on a netlist with one gate changed (NAND to NOR)
equiv-fault: $(SYNTH_NETLIST)
	mkdir -p build/eq
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(SYNTH_NETLIST) > build/eq/fault.v
	! cmp -s $(SYNTH_NETLIST) build/eq/fault.v
	status=0; tclsh tools/eqcheck.tcl netlist=build/eq/fault.v out=build/eq/fault $(EQ_ARGS) || status=$$?; \
	    echo "eqcheck exit $$status on the changed netlist"; test $$status -eq 1
