# Compact derivative: revision A1's RTL and netlist, laid out anew at 60%
# utilization with revision A's budgets, clocks, modes and pins

COMPACT := $(BUILD)/compact
COMPACT_DESIGN := design_compact.json
COMPACT_CONFIG := signoff/biarritz_swi_compact.toml
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_RESULTS := $(COMPACT_FLOW)/results/sky130hd/biarritz_swi/base
COMPACT_FLOW_CONFIG := flow/config_compact.mk
COMPACT_POWER_SOURCES := signoff/power_sources_compact.toml
COMPACT_RTL := $(REVA1_RTL)
COMPACT_RTL_FILES = $(REVA1_RTL_FILES)
COMPACT_NETLIST = $(REVA1_SYNTH_NETLIST)

# Design file: design.json with revision A1's RTL and the derivative's
# flow settings. The committed copy must equal what this rule writes; when
# it does not, it is rewritten and the target fails, so that the new copy
# gets committed.
.PHONY: compact-design
compact-design: design.json
	mkdir -p $(COMPACT)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(COMPACT_RTL)/" + name[4:] if name.startswith("rtl/") else name for name in design["files"]]; \
	  design["flow"] = {"config": "$(COMPACT_FLOW_CONFIG)", "sdc": ["constraints/func.sdc"]}; \
	  json.dump(design, sys.stdout, indent=2); print()' > $(COMPACT)/design.json
	if ! cmp -s $(COMPACT)/design.json $(COMPACT_DESIGN); then \
	  cp $(COMPACT)/design.json $(COMPACT_DESIGN); \
	  echo "$(COMPACT_DESIGN) did not match design.json and was rewritten."; exit 1; \
	fi
	@echo "$(COMPACT_DESIGN) matches design.json with the RTL of $(COMPACT_RTL) and the derivative's flow."

# Layout: the project's stages and checks in the derivative's own folders,
# with revision A's constraints, the derivative's settings and feed points,
# and the project's bound of 3.35 ns on pix_clk's insertion delay
COMPACT_MAX_INSERTION := 3.35
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW=$(COMPACT_FLOW) HANDOFF=$(COMPACT)/handoff \
  FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_SDC=constraints/flow.sdc FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) \
  FLOOR_CHECK_CONFIG=$(COMPACT_FLOW_CONFIG) POWER_SOURCES=$(COMPACT_POWER_SOURCES) POWER_SOURCES_TARGET=compact-power-sources \
  SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_OUT=$(COMPACT)/signoff CLOCK_MAX_INSERTION=$(COMPACT_MAX_INSERTION)

compact-%: $(COMPACT_RTL_FILES)
	$(COMPACT_MAKE) $*

# Sign-off and the project's own checks of the derivative's routed layout,
# in its own folders, with revision A1's RTL for the four-state reset
# simulation
COMPACT_CHECKS = $(COMPACT_MAKE) \
  SCAN_SIM=$(COMPACT)/scan-sim FINAL_NETLIST=$(COMPACT)/scan-sim/6_final.v XSIM=$(COMPACT)/xsim \
  XSIM_RTL="$(addprefix $(COMPACT_RTL)/,$(notdir $(filter rtl/%,$(XSIM_RTL)))) $(filter-out rtl/%,$(XSIM_RTL))" \
  PATHS=$(COMPACT)/paths

.PHONY: compact-layout compact-signoff compact-check-final compact-checks
compact-layout: $(COMPACT_RTL_FILES)
	$(COMPACT_MAKE) gds

compact-signoff: $(COMPACT_RTL_FILES) compact-design
	$(COMPACT_MAKE) power-sources signoff-full

compact-check-final: $(COMPACT_RTL_FILES)
	$(COMPACT_CHECKS) check-final

compact-checks: $(COMPACT_RTL_FILES)
	$(COMPACT_CHECKS) -k worst-paths clock-paths check-floorplan spare-report spare-reach

# Worst setup paths by class at the slow corner, on the placed layout with
# estimated wires and after the tree with propagated clocks
COMPACT_RC := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
COMPACT_SLOW_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT_FILES))

.PHONY: compact-classes-placed compact-classes-cts
compact-classes-placed: $(COMPACT_RESULTS)/3_place.odb
	CLASSES_ODB=$< CLASSES_LIBS="$(COMPACT_SLOW_LIBS)" CLASSES_SDC=constraints/func.sdc CLASSES_RC=$(COMPACT_RC) \
	  CLASSES_REPORT=$(COMPACT_FLOW)/reports/classes_placed.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/path_classes.tcl > $(COMPACT_FLOW)/classes_placed.log 2>&1 \
	  || { tail -5 $(COMPACT_FLOW)/classes_placed.log; exit 1; }
	cat $(COMPACT_FLOW)/reports/classes_placed.txt

compact-classes-cts: $(COMPACT_RESULTS)/4_cts.odb
	CLASSES_ODB=$< CLASSES_LIBS="$(COMPACT_SLOW_LIBS)" CLASSES_SDC=constraints/func.sdc CLASSES_RC=$(COMPACT_RC) \
	  CLASSES_TREE=1 CLASSES_REPORT=$(COMPACT_FLOW)/reports/classes_cts.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/path_classes.tcl > $(COMPACT_FLOW)/classes_cts.log 2>&1 \
	  || { tail -5 $(COMPACT_FLOW)/classes_cts.log; exit 1; }
	cat $(COMPACT_FLOW)/reports/classes_cts.txt

# Counter test of the register unit on the derivative's RTL, with revision
# A1's expectation
.PHONY: compact-counters
compact-counters: $(COMPACT_RTL_FILES)
	@$(call reva1_counters,$(COMPACT)/counters,$(COMPACT_RTL),A1,the derivative's RTL against revision A1); \
	test $$verdict = pass

# Outline from the derivative's netlist
# The floorplan's core must follow the utilization rule, and its die the
# figures that the specification fixes. The check must fail on revision A's
# outline against the derivative's netlist.
COMPACT_DIE := 1679.000 2510.560
COMPACT_OUTLINE_CHECKS := outline,macros,pins

.PHONY: compact-outline compact-outline-fails
compact-outline: $(KIT_FILES) $(COMPACT_RTL_FILES)
	$(COMPACT_MAKE) floorplan
	python3 scripts/check_floorplan.py --def $(COMPACT_RESULTS)/2_floorplan.def \
	  --outline $(COMPACT_FLOW)/reports/outline.txt --config $(COMPACT_FLOW_CONFIG) \
	  --checks $(COMPACT_OUTLINE_CHECKS) $(addprefix --lef ,$(CHECK_LEFS))
	die="$$(sed -n 's/^die_width_um //p' $(COMPACT_FLOW)/reports/outline.txt) $$(sed -n 's/^die_height_um //p' $(COMPACT_FLOW)/reports/outline.txt)"; \
	  test "$$die" = "$(COMPACT_DIE)" || { echo "FAIL die $$die um, fixed at $(COMPACT_DIE) um"; exit 1; }
	grep -x 'source computed' $(COMPACT_FLOW)/reports/outline.txt
	@echo "The derivative's outline follows the rule from its netlist: die $(COMPACT_DIE) um."

compact-outline-fails: $(KIT_FILES)
	mkdir -p $(COMPACT)
	if python3 scripts/check_floorplan.py --def tests/cases/compact_outline/floorplan.def \
	    --outline tests/cases/compact_outline/outline.txt --config $(COMPACT_FLOW_CONFIG) --checks outline \
	    $(addprefix --lef ,$(CHECK_LEFS)) > $(COMPACT)/outline_fails.log 2>&1; then \
	  cat $(COMPACT)/outline_fails.log; echo "The outline check passed revision A's outline."; exit 1; \
	fi
	grep 'FAIL outline: core width 1922.800 um, the rule gives 1658' $(COMPACT)/outline_fails.log
	@echo "The derivative's outline check failed on revision A's outline, as it must."

# Tracker loop on the derivative's RTL: revision A's figure, inside the
# specification's 14 cycles
COMPACT_TRACKER_LOOP := $(TRACKER_LOOP_REVA)
COMPACT_TRACKER_LOOP_MOST := 14
COMPACT_TRACKER_LOOP_RTL = $(addprefix $(COMPACT_RTL)/,$(notdir $(filter rtl/%,$(BENCH_RTL)))) $(filter-out rtl/%,$(BENCH_RTL))

.PHONY: compact-tracker-loop
compact-tracker-loop: $(COMPACT_RTL_FILES)
	test $(COMPACT_TRACKER_LOOP) -le $(COMPACT_TRACKER_LOOP_MOST)
	@passed=0; failed=0; \
	for test in $(TRACKER_LOOP_TESTS); do \
	    $(call tracker_loop,$(COMPACT)/tracker-loop/$$test,$(COMPACT_TRACKER_LOOP_RTL),compact,$(BENCH_PERIOD),$$test,$(COMPACT_TRACKER_LOOP)); \
	    if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "compact-tracker-loop: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# What CI runs of the derivative: its design file, the counter test of its
# RTL and its outline from the netlist, with their failing cases
COMPACT_CI_STEPS := compact-design compact-counters compact-outline compact-outline-fails

# Pictures of the placed and routed layout, and its congestion map at
# global routing
picture_def_placed_compact = $(COMPACT_RESULTS)/3_place.def
picture_def_routed_compact = $(COMPACT_RESULTS)/6_final.def
doc/images/placed_compact.png: $(COMPACT_RESULTS)/3_place.odb flow/picture.tcl
doc/images/routed_compact.png: $(COMPACT_RESULTS)/6_final.def flow/picture.tcl

doc/images/congestion_compact.png: $(COMPACT_RESULTS)/5_1_grt.odb scripts/congestion_map.py
	mkdir -p $(@D) $(COMPACT_FLOW)/reports
	python3 scripts/congestion_map.py --def $(COMPACT_RESULTS)/5_1_grt.def --guides $(COMPACT_RESULTS)/route.guide \
	  $(addprefix --lef ,$(SRAM_LEFS)) --png $@ | tee $(COMPACT_FLOW)/reports/congestion.txt

.PHONY: compact-picture
compact-picture: doc/images/placed_compact.png doc/images/routed_compact.png doc/images/congestion_compact.png

# SRAM wire lengths of the placed and routed layouts
.PHONY: compact-sram-wires
compact-sram-wires: $(COMPACT_RESULTS)/3_place.odb
	for stage in 3_place 6_final; do \
	  test -f $(COMPACT_RESULTS)/$$stage.def || continue; \
	  SRAM_WIRES_LEFS="$(VIEW_LEFS)" SRAM_WIRES_DEF=$(COMPACT_RESULTS)/$$stage.def \
	    SRAM_WIRES_REPORT=$(COMPACT_FLOW)/reports/sram_wires_$$stage.txt \
	    $(PICTURE_EXE) -no_splash -threads $(NUM_CORES) -exit scripts/sram_wires.tcl > $(COMPACT_FLOW)/sram_wires_$$stage.log 2>&1 \
	    || { tail -5 $(COMPACT_FLOW)/sram_wires_$$stage.log; exit 1; }; \
	  echo "$$stage:"; cat $(COMPACT_FLOW)/reports/sram_wires_$$stage.txt; \
	done
