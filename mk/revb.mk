# Revision B: the ECO on revision A's routed database and its checks

# Folders
# REVB_FROM holds revision A's routed layout (6_final.odb and .def); a copy of
# it may be named instead, so that a run keeps its start while revision A is
# being rebuilt.
REVB := $(BUILD)/revb
REVB_RESULTS := $(REVB)/results
REVB_REPORTS := $(REVB)/reports
REVB_STAMPS := $(REVB)/stamps
REVB_FROM ?= $(REVA_RESULTS)
REVB_CHAINS ?= $(REVA_REPORTS)/scan_chains.txt
REVB_THREADS := 4

# Settings
# Pins, layers, port buffer and diodes as revision A's flow has them
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
REVB_SLOW_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT_FILES))
REVB_FAST_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(filter %.lib,$(KIT_FILES))
REVB_RULES = TIMING_SLOW_LIBS="$(REVB_SLOW_LIBS)" TIMING_FAST_LIBS="$(REVB_FAST_LIBS)" \
  TIMING_RULES_SLOW=$(RC_RULES).max.calibre TIMING_RULES_FAST=$(RC_RULES).min.calibre
REVB_SETTINGS := REVB_SLOW_LIBS="$(REVB_SLOW_LIBS)" REVB_FAST_LIBS="$(REVB_FAST_LIBS)" \
  REVB_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
  REVB_RULES_SLOW=$(RC_RULES).max.calibre REVB_RULES_FAST=$(RC_RULES).min.calibre \
  REVB_SIGNAL_LAYERS=$(call flow_setting,MIN_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
  REVB_CLOCK_LAYERS=$(call flow_setting,MIN_CLK_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
  REVB_PIN_LAYER=$(call flow_setting,EAST_PIN_LAYER) REVB_PIN_PITCH=$(call flow_setting,PIN_PITCH) \
  REVB_PIN_SOUTH=40 REVB_STRIP=$(call flow_setting,MACRO_EAST_KEEPOUT) \
  REVB_BUFFER=$(call flow_setting,PORT_BUFFER) REVB_STRONG_BUFFER=sky130_fd_sc_hd__buf_8 \
  REVB_SPACING=500 REVB_COLUMN_PITCH=3.0 REVB_REPAIR_ROUNDS=2 \
  REVB_DIODE=$(call flow_setting,ANTENNA_DIODE) REVB_ANTENNA_MARGIN=$(call flow_setting,ANTENNA_MARGIN) \
  REVB_ANTENNA_ROUNDS=3 REVB_FILL_CELLS="sky130_fd_sc_hd__fill_*" \
  REVB_SDC=constraints/revb/func.sdc

# The ECO runs again when the content of its inputs changes
REVB_SDC_FILES = $(wildcard constraints/revb/*.sdc) $(wildcard constraints/*.sdc) $(SIGNOFF_HOME)/sdc.tcl
REVB_ECO_INPUTS = $(REVB_FROM)/6_final.odb eco/revb.tcl $(REVB_SDC_FILES) $(KIT_FILES)

$(REVB_STAMPS)/eco.sha: FORCE | $(REVB_FROM)/6_final.def $(KIT_FILES) $(BUILD)
	@mkdir -p $(@D)
	@{ sha256sum $(REVB_ECO_INPUTS); echo '$(REVB_SETTINGS) $(OPENROAD_EXE)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision B ECO: inputs changed"; fi

# ECO on a copy of revision A's database
$(REVB_RESULTS)/6_final.odb $(REVB_RESULTS)/6_final.def $(REVB_RESULTS)/6_final.v &: $(REVB_STAMPS)/eco.sha
	rm -rf $(REVB_RESULTS) $(REVB_REPORTS)/eco
	mkdir -p $(REVB_RESULTS) $(REVB_REPORTS)/eco
	cp $(REVB_FROM)/6_final.odb $(REVB)/start.odb
	$(REVB_SETTINGS) REVB_START=$(REVB)/start.odb REVB_RESULTS=$(REVB_RESULTS) REVB_REPORTS=$(REVB_REPORTS)/eco \
	  $(OPENROAD_EXE) -threads $(REVB_THREADS) -exit eco/revb.tcl > $(REVB)/eco.log 2>&1 \
	  || { grep -h 'ERROR\|rror:' $(REVB)/eco.log; rm -f $(REVB_RESULTS)/*; exit 1; }
	rm $(REVB)/start.odb
	grep -h 'FLW-110[146]' $(REVB)/eco.log

# GDS
# The stock flow's merge, in a flow variant of its own, reads the DEF from
# its results folder, to which the layer file's LEF paths count. Pin shapes
# are then copied onto drawn metal as in revision A.
REVB_FLOW := $(REVB)/flow
REVB_GDS_DIR := $(REVB_FLOW)/results/sky130hd/biarritz_swi/revb
REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(REVB_FLOW) FLOW_VARIANT=revb \
  NUM_CORES=$(REVB_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) OPENSTA_EXE=$(OPENSTA_EXE)

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.def scripts/gds_pin_shapes.py
	rm -rf $(REVB_FLOW) $@
	mkdir -p $(REVB_GDS_DIR) $(REVB_FLOW)/logs/sky130hd/biarritz_swi/revb $(REVB_REPORTS)
	cp $(REVB_RESULTS)/6_final.def $(REVB_GDS_DIR)/6_final.def
	$(REVB_ORFS) do-gds > $(REVB)/gds.log 2>&1 || { tail -20 $(REVB)/gds.log; exit 1; }
	klayout -b -r scripts/gds_pin_shapes.py -rd gds=$(REVB_GDS_DIR)/6_final.gds \
	  -rd output=$(REVB_GDS_DIR)/6_final_pins.gds > $(REVB_REPORTS)/gds_pins.txt
	mv $(REVB_GDS_DIR)/6_final_pins.gds $@

# Stream port slack
# Revision A's layout and revision B's, each under revision A's and
# revision B's functional budgets, and revision B's in scan shift. A miss
# fails only on revision B's layout under its own constraints.
# $(1) report, $(2) database, $(3) SDC, $(4) 1 where a miss fails
define revb_timing
$(REVB_REPORTS)/timing_$(1).txt: $(2) $(3) eco/revb_timing.tcl $(REVB_SDC_FILES) | $(KIT_FILES)
	mkdir -p $$(@D)
	$(REVB_RULES) TIMING_DB=$(2) TIMING_SDC=$(3) TIMING_REPORT=$$@.new TIMING_REQUIRED=$(4) \
	  $(OPENROAD_EXE) -threads $(REVB_THREADS) -exit eco/revb_timing.tcl > $$(@:.txt=.log) 2>&1 \
	  || { grep -h 'ERROR\|rror:' $$(@:.txt=.log); cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(eval $(call revb_timing,reva_func,$(REVB_FROM)/6_final.odb,constraints/func.sdc,0))
$(eval $(call revb_timing,reva_func_revb,$(REVB_FROM)/6_final.odb,constraints/revb/func.sdc,0))
$(eval $(call revb_timing,revb_func_reva,$(REVB_RESULTS)/6_final.odb,constraints/func.sdc,0))
$(eval $(call revb_timing,revb_func,$(REVB_RESULTS)/6_final.odb,constraints/revb/func.sdc,1))
$(eval $(call revb_timing,revb_shift,$(REVB_RESULTS)/6_final.odb,constraints/revb/shift.sdc,1))
REVB_TIMING := $(foreach name,reva_func reva_func_revb revb_func_reva revb_func revb_shift,$(REVB_REPORTS)/timing_$(name).txt)

.PHONY: revb revb-timing
revb-timing: $(REVB_TIMING)
	@for report in $(REVB_TIMING); do echo "== $$(basename $$report .txt)"; cat $$report; done

# pix_clk at the slow corner on the routed result, in revision B's folder,
# on its hand-off extraction
$(eval $(call clock_stage,$(REVB),routed,$(REVB_RESULTS)/6_final.def,$(HANDOFF)/revB/biarritz_swi_ss_100C_1v60.spef,constraints/revb/func.sdc))

revb: $(REVB_RESULTS)/6_final.gds revb-timing $(REVB)/clock/routed.pass

# Whole sign-off of revision B
.PHONY: revb-signoff
revb-signoff: revb revb-limits
	$(call signoff_timed,$(REVB)/signoff.time) \
	  signoff run signoff/biarritz_swi_revb.toml -j $(NUM_CORES) -D reva=$(REVB_FROM) --out $(REVB)/signoff $(SIGNOFF_RECORD)

# The project's own checks on revision B, as check-final runs them on
# revision A: the clock check beside revision A's, and the scan shift and
# four-state reset simulations on the final netlist. Each runs in folders
# under $(REVB), the parasitics of the clock check too. Revision A's clock
# figures are only shown here; its own check is check-final.
REVB_CHECK = NUM_CORES=$(REVB_THREADS) REVB_FROM=$(REVB_FROM) REVB_CHAINS=$(REVB_CHAINS) \
  HANDOFF=$(REVB)/views HANDOFF_RESULTS_revA=$(REVB_FROM) HANDOFF_RESULTS_revB=$(REVB_RESULTS)

REVB_NETLIST = SCAN_SIM_DEF=$(REVB_RESULTS)/6_final.def SCAN_SIM=$(REVB)/scan-sim SCAN_SIM_CHAINS=$(REVB_CHAINS)

.PHONY: revb-check revb-check-clock revb-check-scan revb-check-reset
revb-check: revb-limits revb-pins revb-pins-fails revb-check-clock revb-check-scan revb-check-reset

# The m_def pins of revision B's layout in the specification's order and
# place, which the frozen table excepts; the check must fail on revision A's
.PHONY: revb-pins revb-pins-fails
REVB_PINS := $(REVB)/pins

$(REVB_PINS)/%_pins.txt: scripts/handoff_pins.py
	mkdir -p $(@D)
	python3 scripts/handoff_pins.py --def $(if $(filter revB,$*),$(REVB_RESULTS),$(REVB_FROM))/6_final.def \
	  --out $@ --title "pin order of $*"
$(REVB_PINS)/revB_pins.txt: $(REVB_RESULTS)/6_final.def
$(REVB_PINS)/revA_pins.txt: $(REVB_FROM)/6_final.def

revb-pins: $(REVB_PINS)/revB_pins.txt
	python3 scripts/revb_pins.py --pins $<

revb-pins-fails: $(REVB_PINS)/revA_pins.txt
	if python3 scripts/revb_pins.py --pins $< > $(REVB_PINS)/fails.log; then \
	  cat $(REVB_PINS)/fails.log; echo "The pin check passed revision A's pins."; exit 1; \
	fi
	tail -1 $(REVB_PINS)/fails.log
	@echo "The pin check failed on revision A's pins, as it must."

# Revision B's limits
# Revision A's locked limits with revision B's stream budgets in place of
# revision A's. The committed copy must equal what the script writes; when it
# does not, it is rewritten and the target fails, so that the new copy gets
# committed.
REVB_LIMITS := signoff/biarritz_swi_revb.limits.toml

.PHONY: revb-limits
revb-limits: scripts/revb_limits.py signoff/biarritz_swi.limits.toml
	mkdir -p $(REVB)
	python3 scripts/revb_limits.py --limits signoff/biarritz_swi.limits.toml --out $(REVB)/limits.toml
	if ! cmp -s $(REVB)/limits.toml $(REVB_LIMITS); then \
	  cp $(REVB)/limits.toml $(REVB_LIMITS); \
	  echo "$(REVB_LIMITS) did not match revision A's limits and was rewritten."; exit 1; \
	fi
	signoff validate $(REVB_LIMITS)
	@echo "$(REVB_LIMITS) matches revision A's limits with revision B's stream budgets."

revb-check-clock: $(REVB_RESULTS)/6_final.def
	mkdir -p $(REVB)/reva/reports $(REVB)/check/reports
	$(MAKE) --no-print-directory check-clock $(REVB_CHECK) \
	  FINAL_DEF=$(REVB_FROM)/6_final.def VIEWS=$(REVB)/views/revA FLOW=$(REVB)/reva \
	  || echo "Revision A fails its clock check; revision B's check follows."
	$(MAKE) --no-print-directory check-clock check-clock-fails $(REVB_CHECK) \
	  FINAL_DEF=$(REVB_RESULTS)/6_final.def VIEWS=$(REVB)/views/revB FLOW=$(REVB)/check \
	  || { grep -h '^pix_clk:\|^FAIL' $(REVB)/reva/check_clock.log $(REVB)/check/check_clock.log; exit 1; }
	@echo "pix_clk at the slow corner, revision A then revision B:"
	@grep -h '^pix_clk:' $(REVB)/reva/check_clock.log $(REVB)/check/check_clock.log

revb-check-scan: $(REVB_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-sim scan-sim-fails $(REVB_CHECK) $(REVB_NETLIST)

revb-check-reset: $(REVB_RESULTS)/6_final.def
	$(MAKE) --no-print-directory xsim $(REVB_CHECK) $(REVB_NETLIST) \
	  XSIM_NETLIST=$(REVB)/scan-sim/6_final.v XSIM=$(REVB)/xsim

# Picture of the routed revision B
picture_def_routed_revb = $(REVB_RESULTS)/6_final.def
doc/images/routed_revb.png: $(REVB_RESULTS)/6_final.def flow/picture.tcl

.PHONY: revb-picture
revb-picture: doc/images/routed_revb.png
