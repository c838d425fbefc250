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

# Revision A1: the patched copy of the RTL, with the same script and settings
# Its files are made by mk/reva1.mk, so the run is keyed in the recipe, once
# they exist.
REVA1_SYNTH_DIR := build/reva1/synth
REVA1_SYNTH_SOURCES := $(patsubst rtl/%,build/reva1/rtl/%,$(SYNTH_SOURCES))
REVA1_SYNTH_NETLIST := $(REVA1_SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: reva1-synth

$(REVA1_SYNTH_DIR)/inputs.sha: FORCE $(REVA1_SYNTH_SOURCES)
	@mkdir -p $(@D)
	@{ echo $(REVA1_SYNTH_SOURCES) lanes$(SYNTH_LANES) threads$(SYNTH_THREADS); \
	  cat $(REVA1_SYNTH_SOURCES) constraints/func.sdc tools/synth.tcl tools/synth.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision A1 synthesis: inputs changed"; fi

$(REVA1_SYNTH_NETLIST): $(REVA1_SYNTH_DIR)/inputs.sha
	rm -rf $(REVA1_SYNTH_DIR)/stages $(REVA1_SYNTH_DIR)/hints $(REVA1_SYNTH_DIR)/reports $@
	printf '%s\n' $(REVA1_SYNTH_SOURCES) > $(REVA1_SYNTH_DIR)/sources.txt
	gatesyn --run-record $(REVA1_SYNTH_DIR)/run.json tools/synth.tcl sources=$(REVA1_SYNTH_DIR)/sources.txt \
	    out=$(REVA1_SYNTH_DIR) lanes=$(SYNTH_LANES) threads=$(SYNTH_THREADS) > $(REVA1_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(REVA1_SYNTH_DIR)/synth.log; exit 1; }
	grep -h '\[FLOW-040\]' $(REVA1_SYNTH_DIR)/synth.log

# Cell count beside revision A's
reva1-synth: $(REVA1_SYNTH_NETLIST)
	@for dir in $(SYNTH_DIR) $(REVA1_SYNTH_DIR); do \
	    count=$$(awk '$$3 == "cells" && NF == 3 { print $$1 }' $$dir/reports/cells.txt); \
	    test -n "$$count" || { echo "no cell count in $$dir/reports/cells.txt"; exit 1; }; \
	    echo "$$dir: $$count cells, $$(sed -n 's/^registers //p' $$dir/reports/results.txt) registers"; \
	done

# 90 MHz grade: the grade's copy of the RTL and its constraints, with the
# same script and settings
GRADE90_SYNTH_DIR := build/grade90/synth
GRADE90_SYNTH_SOURCES := $(patsubst rtl/%,build/grade90/rtl/%,$(SYNTH_SOURCES))
GRADE90_SYNTH_NETLIST := $(GRADE90_SYNTH_DIR)/$(SYNTH_TOP).v
GRADE90_SYNTH_SDC := constraints/grade90/func.sdc
# Paths between registers are taken 10% longer: at 11.111 ns the layout of
# the trial came out 0.6 to 0.9 ns slower than the estimate on the worst
# adder chains, which synthesis had built of ripple cells.
GRADE90_SYNTH_DERATE := 0.1

.PHONY: grade90-synth grade90-equiv grade90-equiv-synth

$(GRADE90_SYNTH_DIR)/inputs.sha: FORCE $(GRADE90_SYNTH_SOURCES)
	@mkdir -p $(@D)
	@{ echo $(GRADE90_SYNTH_SOURCES) lanes$(SYNTH_LANES) threads$(SYNTH_THREADS); \
	  cat $(GRADE90_SYNTH_SOURCES) $(GRADE90_SYNTH_SDC) constraints/sram_corners.sdc tools/synth.tcl tools/synth.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "90 MHz grade synthesis: inputs changed"; fi

$(GRADE90_SYNTH_NETLIST): $(GRADE90_SYNTH_DIR)/inputs.sha
	rm -rf $(GRADE90_SYNTH_DIR)/stages $(GRADE90_SYNTH_DIR)/hints $(GRADE90_SYNTH_DIR)/reports $@
	printf '%s\n' $(GRADE90_SYNTH_SOURCES) > $(GRADE90_SYNTH_DIR)/sources.txt
	gatesyn --run-record $(GRADE90_SYNTH_DIR)/run.json tools/synth.tcl sources=$(GRADE90_SYNTH_DIR)/sources.txt \
	    out=$(GRADE90_SYNTH_DIR) lanes=$(SYNTH_LANES) threads=$(SYNTH_THREADS) sdc=$(GRADE90_SYNTH_SDC) \
	    derate=$(GRADE90_SYNTH_DERATE) \
	    > $(GRADE90_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(GRADE90_SYNTH_DIR)/synth.log; exit 1; }
	grep -h '\[FLOW-040\]' $(GRADE90_SYNTH_DIR)/synth.log

grade90-synth: $(GRADE90_SYNTH_NETLIST)

# Equivalence of the grade's netlists with its RTL
GRADE90_EQ_DEF ?= build/grade90/flow/results/sky130hd/$(SYNTH_TOP)/base/3_place.def
GRADE90_EQ_ARGS = sources=$(GRADE90_SYNTH_DIR)/sources.txt hints=$(GRADE90_SYNTH_DIR)/hints lanes=$(SYNTH_LANES) \
    threads=$(SYNTH_THREADS) wall=$(EQ_WALL_S)

grade90-equiv: $(GRADE90_SYNTH_NETLIST) $(GRADE90_EQ_DEF)
	tclsh tools/eqcheck.tcl def=$(GRADE90_EQ_DEF) out=build/grade90/eq/flow $(GRADE90_EQ_ARGS)

grade90-equiv-synth: $(GRADE90_SYNTH_NETLIST)
	tclsh tools/eqcheck.tcl netlist=$(GRADE90_SYNTH_NETLIST) out=build/grade90/eq/synth $(GRADE90_EQ_ARGS)

# Equivalence of the derivative's placed and routed netlists with its RTL
COMPACT_EQ_ARGS = sources=$(REVA1_SYNTH_DIR)/sources.txt hints=$(REVA1_SYNTH_DIR)/hints lanes=$(SYNTH_LANES) \
    threads=$(SYNTH_THREADS) wall=$(EQ_WALL_S)

.PHONY: compact-equiv compact-equiv-routed
compact-equiv: $(REVA1_SYNTH_NETLIST)
	$(COMPACT_MAKE) place
	tclsh tools/eqcheck.tcl def=$(COMPACT_RESULTS)/3_place.def out=$(COMPACT)/eq/placed $(COMPACT_EQ_ARGS)

compact-equiv-routed: $(REVA1_SYNTH_NETLIST)
	$(COMPACT_MAKE) final
	tclsh tools/eqcheck.tcl def=$(COMPACT_RESULTS)/6_final.def out=$(COMPACT)/eq/routed $(COMPACT_EQ_ARGS)

# The derivative's synthesized netlist against its RTL; sign-off's equiv
# check proves its routed netlist equal to this one, register by register
.PHONY: compact-equiv-synth
compact-equiv-synth: $(REVA1_SYNTH_NETLIST)
	tclsh tools/eqcheck.tcl netlist=$(REVA1_SYNTH_NETLIST) out=$(COMPACT)/eq/synth $(COMPACT_EQ_ARGS)
