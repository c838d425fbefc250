# Revision A1: the counter change made from spare cells on revision A's
# routed database, and its sign-off

# Folders
# REVA1_FROM holds revision A's routed layout with its spare cells. The ECO
# works on a copy in $(REVA1_START), which is renewed when the content of
# the layout changes, so that a run keeps its start while revision A is
# being rebuilt. Sign-off compares the result with that copy.
REVA1_ECO := $(REVA1)/eco
REVA1_START := $(REVA1_ECO)/start
REVA1_ECO_RESULTS := $(REVA1_ECO)/results
REVA1_ECO_REPORTS := $(REVA1_ECO)/reports
REVA1_ECO_STAMPS := $(REVA1_ECO)/stamps
REVA1_FROM ?= $(REVA_RESULTS)
REVA1_BASE ?= revA
REVA1_REVISION ?= A1
REVA1_ECO_SDC ?= constraints/func.sdc
REVA1_THREADS := 4
REVA1_SIGNOFF_CORES ?= $(NUM_CORES)

# Settings
# The cone script holds scan_en low, as sign-off's equivalence check does,
# and tries the spares within REVA1_RADIUS um of each register. The held
# layers are revision A's from via3 up; new wires keep to the layers below
# them.
REVA1_SLOW_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT_FILES))
REVA1_FAST_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(filter %.lib,$(KIT_FILES))
REVA1_HELD_LAYERS := via3 met4 via4 met5
REVA1_RADIUS := 160
REVA1_CONE_ARGS := --hold scan_en=0 --prefix reva1 --radius $(REVA1_RADIUS) --held-layers "$(REVA1_HELD_LAYERS)" \
  --width 2048 --seed 1
REVA1_SETTINGS := REVA1_SLOW_LIBS="$(REVA1_SLOW_LIBS)" REVA1_FAST_LIBS="$(REVA1_FAST_LIBS)" \
  REVA1_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl REVA1_ROUTE_HOOKS=tools/eco_route.tcl \
  REVA1_RULES_SLOW=$(RC_RULES).max.calibre REVA1_RULES_FAST=$(RC_RULES).min.calibre \
  REVA1_SDC=$(REVA1_ECO_SDC) REVA1_BASE=$(REVA1_BASE) REVA1_REVISION=$(REVA1_REVISION) REVA1_HELD_LAYERS="$(REVA1_HELD_LAYERS)" REVA1_ECO_LAYERS=met1-met3 \
  REVA1_CUT_WINDOW=0.35 REVA1_ACCESS_MARGIN=0.5 REVA1_ACCESS_LAYERS="li1 mcon met1" \
  REVA1_ANTENNA_ROUNDS=3 REVA1_DIODE_REACH=50

# Start
$(REVA1_START)/6_final.odb $(REVA1_START)/6_final.def $(REVA1_START)/6_final.v &: FORCE | $(REVA1_FROM)/6_final.def $(BUILD)
	@mkdir -p $(REVA1_START)
	@for file in 6_final.odb 6_final.def 6_final.v; do \
	  if ! cmp -s $(REVA1_FROM)/$$file $(REVA1_START)/$$file; then \
	    cp $(REVA1_FROM)/$$file $(REVA1_START)/$$file.new && mv $(REVA1_START)/$$file.new $(REVA1_START)/$$file; \
	    echo "revision A1: start $$file copied from $(REVA1_FROM)"; \
	  fi; \
	done
	@grep -q '^ *- spare_[0-9][0-9][0-9]_tie ' $(REVA1_START)/6_final.def \
	  || { echo "revision A1: $(REVA1_FROM)/6_final.def has no spare cells"; exit 1; }

# The ECO runs again when the content of its inputs changes
REVA1_SDC_FILES = $(wildcard constraints/*.sdc constraints/revb/*.sdc) $(SIGNOFF_HOME)/sdc.tcl
REVA1_ECO_INPUTS = $(REVA1_START)/6_final.odb $(REVA1_START)/6_final.def $(REVA1_SYNTH_NETLIST) \
  scripts/eco_cone.py eco/reva1.tcl tools/eco_route.tcl $(REVA1_SDC_FILES) $(KIT_FILES)

$(REVA1_ECO_STAMPS)/eco.sha: FORCE | $(REVA1_START)/6_final.def $(REVA1_SYNTH_NETLIST) $(KIT_FILES) $(BUILD)
	@mkdir -p $(@D)
	@{ sha256sum $(REVA1_ECO_INPUTS); echo '$(REVA1_SETTINGS) $(REVA1_CONE_ARGS) $(OPENROAD_EXE)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision A1 ECO: inputs changed"; fi

# Cone and plan, then the ECO on a copy of the start
$(REVA1_ECO_RESULTS)/6_final.odb $(REVA1_ECO_RESULTS)/6_final.def $(REVA1_ECO_RESULTS)/6_final.v &: $(REVA1_ECO_STAMPS)/eco.sha
	rm -rf $(REVA1_ECO_RESULTS) $(REVA1_ECO_REPORTS) $(REVA1_ECO)/flow
	mkdir -p $(REVA1_ECO_RESULTS) $(REVA1_ECO_REPORTS)
	python3 scripts/eco_cone.py --def $(REVA1_START)/6_final.def --netlist $(REVA1_SYNTH_NETLIST) \
	  $(addprefix --liberty ,$(REVA1_SLOW_LIBS)) $(REVA1_CONE_ARGS) \
	  --report $(REVA1_ECO_REPORTS)/cone.txt --plan $(REVA1_ECO_REPORTS)/plan.txt > $(REVA1_ECO)/cone.log 2>&1 \
	  || { grep -h 'ERROR\|Error' $(REVA1_ECO)/cone.log; tail -3 $(REVA1_ECO)/cone.log; exit 1; }
	grep -h '^Registers:\|^Spares:\|^Check:\|^WARNING' $(REVA1_ECO_REPORTS)/cone.txt
	$(REVA1_SETTINGS) REVA1_HOLD=1 REVA1_START=$(REVA1_START)/6_final.odb REVA1_PLAN=$(REVA1_ECO_REPORTS)/plan.txt \
	  REVA1_RESULTS=$(REVA1_ECO_RESULTS) REVA1_REPORTS=$(REVA1_ECO_REPORTS) \
	  $(OPENROAD_EXE) -threads $(REVA1_THREADS) -exit eco/reva1.tcl > $(REVA1_ECO)/eco.log 2>&1 \
	  || { grep -h 'ERROR\|rror:' $(REVA1_ECO)/eco.log; rm -f $(REVA1_ECO_RESULTS)/*; exit 1; }
	grep -h 'FLW-120[256]\|FLW-1214' $(REVA1_ECO)/eco.log

# GDS
# The stock flow's merge, in a flow variant of its own, reads the DEF from
# its results folder, to which the layer file's LEF paths count. Pin shapes
# are then copied onto drawn metal as in revision A.
REVA1_FLOW := $(REVA1_ECO)/flow
REVA1_GDS_DIR := $(REVA1_FLOW)/results/sky130hd/biarritz_swi/reva1
REVA1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(REVA1_FLOW) FLOW_VARIANT=reva1 \
  NUM_CORES=$(REVA1_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) OPENSTA_EXE=$(OPENSTA_EXE)

$(REVA1_ECO_RESULTS)/6_final.gds: $(REVA1_ECO_RESULTS)/6_final.def scripts/gds_pin_shapes.py
	rm -rf $(REVA1_FLOW) $@
	mkdir -p $(REVA1_GDS_DIR) $(REVA1_FLOW)/logs/sky130hd/biarritz_swi/reva1 $(REVA1_ECO_REPORTS)
	cp $(REVA1_ECO_RESULTS)/6_final.def $(REVA1_GDS_DIR)/6_final.def
	$(REVA1_ORFS) do-gds > $(REVA1_ECO)/gds.log 2>&1 || { tail -20 $(REVA1_ECO)/gds.log; exit 1; }
	klayout -b -r scripts/gds_pin_shapes.py -rd gds=$(REVA1_GDS_DIR)/6_final.gds \
	  -rd output=$(REVA1_GDS_DIR)/6_final_pins.gds > $(REVA1_ECO_REPORTS)/gds_pins.txt
	mv $(REVA1_GDS_DIR)/6_final_pins.gds $@
	rm -f $(REVA1_GDS_DIR)/6_final.gds $(REVA1_GDS_DIR)/6_1_merged.gds

# pix_clk at the slow corner on the routed result, in the ECO's folder, on
# the hand-off extraction of its revision
REVA1_HANDOFF_REV ?= revA1
$(eval $(call clock_stage,$(REVA1_ECO),routed,$(REVA1_ECO_RESULTS)/6_final.def,$(HANDOFF)/$(REVA1_HANDOFF_REV)/biarritz_swi_ss_100C_1v60.spef,$(REVA1_ECO_SDC)))

.PHONY: reva1 reva1-signoff reva1-eco-fails
reva1: $(REVA1_ECO_RESULTS)/6_final.gds $(REVA1_ECO)/clock/routed.pass
	@sed -n '/^Spare cells used/,/^Nets made/p' $(REVA1_ECO_REPORTS)/eco.txt | sed '$$d'
	@grep -h '^Nets rerouted:\|^Nets with other\|^Cells added\|^Slew and load\|^Router markers\|^Wiring' \
	  $(REVA1_ECO_REPORTS)/eco.txt
	@sed -n '/^Timing/,$$p' $(REVA1_ECO_REPORTS)/eco.txt

# Whole sign-off of revision A1, against the copy that the ECO started from
reva1-signoff: reva1 $(REVA1_RTL_FILES) $(REVA1_SYNTH_NETLIST)
	$(call signoff_timed,$(REVA1)/signoff.time) \
	  signoff run signoff/biarritz_swi_reva1.toml -j $(REVA1_SIGNOFF_CORES) -D reva=$(REVA1_START) --out $(REVA1)/signoff $(SIGNOFF_RECORD)

# The ECO's own checks must fail on what it must not do: the cone script on
# the netlist of the base layout itself, where no register changes; the ECO
# on the other revision's layout; a plan that also rewires a gate outside the
# spares; and the ECO routed without holding the other nets and the cuts.
# Revision B1's rules run the same cases on revision B's layout.
REVA1_FAILS := $(REVA1)/eco-fails
REVA1_OTHER_FROM := $(if $(filter revA,$(REVA1_BASE)),$(REVB_RESULTS),$(REVA_RESULTS))
REVA1_FAIL_RUN = $(REVA1_SETTINGS) REVA1_PLAN=$(REVA1_ECO_REPORTS)/plan.txt REVA1_HOLD=1 \
  REVA1_START=$(REVA1_START)/6_final.odb REVA1_RESULTS=$(REVA1_FAILS)/results REVA1_REPORTS=$(REVA1_FAILS)/reports

reva1-eco-fails: $(REVA1_ECO_RESULTS)/6_final.def | $(REVA1_OTHER_FROM)/6_final.odb
	rm -rf $(REVA1_FAILS)
	mkdir -p $(REVA1_FAILS)
	if python3 scripts/eco_cone.py --def $(REVA1_START)/6_final.def --netlist $(REVA1_START)/6_final.v \
	    $(addprefix --liberty ,$(REVA1_SLOW_LIBS)) $(REVA1_CONE_ARGS) \
	    --report $(REVA1_FAILS)/cone.txt --plan $(REVA1_FAILS)/plan.txt > $(REVA1_FAILS)/cone.log 2>&1; then \
	  tail -5 $(REVA1_FAILS)/cone.log; echo "The cone script found a change in the netlist of the $(REVA1_BASE) layout."; exit 1; \
	fi
	grep '^ERROR no register has a new next state' $(REVA1_FAILS)/cone.txt
	if $(REVA1_FAIL_RUN) REVA1_START=$(REVA1_OTHER_FROM)/6_final.odb \
	    $(OPENROAD_EXE) -threads $(REVA1_THREADS) -exit eco/reva1.tcl > $(REVA1_FAILS)/base.log 2>&1; then \
	  echo "The ECO of revision $(REVA1_REVISION) passed on $(REVA1_OTHER_FROM)."; exit 1; \
	fi
	grep -h 'FLW-1216' $(REVA1_FAILS)/base.log
	gate=$$(awk '/^COMPONENTS/ { on = 1 } on && $$1 == "-" && $$3 == "sky130_fd_sc_hd__nand2_1" && $$2 !~ /^spare_/ \
	  { print $$2; exit }' $(REVA1_START)/6_final.def); \
	test -n "$$gate"; \
	{ cat $(REVA1_ECO_REPORTS)/plan.txt; echo "$$gate A reva1_outside"; } > $(REVA1_FAILS)/outside_plan.txt; \
	if $(REVA1_FAIL_RUN) REVA1_PLAN=$(REVA1_FAILS)/outside_plan.txt \
	    $(OPENROAD_EXE) -threads $(REVA1_THREADS) -exit eco/reva1.tcl > $(REVA1_FAILS)/outside.log 2>&1; then \
	  echo "The ECO of revision $(REVA1_REVISION) passed a plan that rewires $$gate."; exit 1; \
	fi; \
	grep -h "FLW-1217.*$$gate/A" $(REVA1_FAILS)/outside.log
	if $(REVA1_FAIL_RUN) REVA1_HOLD=0 $(OPENROAD_EXE) -threads $(REVA1_THREADS) -exit eco/reva1.tcl \
	    > $(REVA1_FAILS)/eco.log 2>&1; then \
	  grep -h 'FLW-120[56]' $(REVA1_FAILS)/eco.log; echo "The ECO passed a route that held nothing."; exit 1; \
	fi
	grep -h 'FLW-1208\|FLW-1209' $(REVA1_FAILS)/eco.log
	rm -rf $(REVA1_FAILS)/results
	@echo "Revision $(REVA1_REVISION): the cone script failed on the base's own netlist, and the ECO on the other base,"
	@echo "on a gate outside the spares and on an unheld route, as they must."

# Scan shift simulation of revision A1's netlist, as of revision A's, with
# its failing cases: the ECO leaves the scan chains of revision A's layout
# as they are, so revision A's chain report serves
.PHONY: reva1-scan-sim
reva1-scan-sim: $(REVA1_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-sim scan-sim-fails SCAN_SIM=$(BUILD)/scan-sim-reva1 \
	  SCAN_SIM_DEF=$(REVA1_ECO_RESULTS)/6_final.def
