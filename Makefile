# Biarritz-SWI build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SIGNOFF_HOME ?= /opt/signoff
export FLOW_HOME PDK_ROOT

# Thread count of every tool call
NUM_CORES := 8

include tools/flow.mk
include tools/synth.mk
include tools/sim.mk

# Hand-off from synthesis
FLOW_NETLIST ?= build/synth/biarritz_swi.v
FLOW_SDC ?= $(firstword $(wildcard constraints/flow.sdc) constraints/func.sdc)

# Build folders
BUILD := build
KIT := $(BUILD)/kit
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
FLOW_REPORTS := $(FLOW)/reports
RESULTS := $(FLOW)/results/sky130hd/biarritz_swi/base

# Revision A's layout, which the ECOs start from, wherever FLOW points
REVA_RESULTS := $(BUILD)/flow/results/sky130hd/biarritz_swi/base
REVA_REPORTS := $(BUILD)/flow/reports

# build/ is normally a link to a cache; a missing one becomes a folder
$(BUILD):
	if [ -L $@ ]; then mkdir -p "$$(readlink -f $@)"; else mkdir -p $@; fi

# Run-time copies of kit files
# The SRAM LEFs get an antenna gate area on each input pin, so the router
# protects the nets into them. The SRAM Liberty drops the 0.04 ns
# transition limit on the address and mask pins, which no cell meets; the
# SDC sets a limit of its own there.
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_FILES := $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef $(KIT)/$(sram)_TT_1p8V_25C.lib)

$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef | $(BUILD)
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	grep -q ANTENNAGATEAREA $@.tmp
	mv $@.tmp $@

$(KIT)/%.lib: $(SRAM_DIR)/lib/%.lib | $(BUILD)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

.PHONY: kit
kit: $(KIT_FILES)

# Layout stages and hand-off views
include mk/layout.mk
include mk/handoff.mk

# pix_clk insertion delay and skew on the routed design, slow corner
CLOCK_CHECK_SDC_FILE := constraints/func.sdc
CLOCK_CHECK = CLOCK_CHECK_CLOCK=pix_clk CLOCK_CHECK_LEFS="$(VIEW_LEFS)" \
  CLOCK_CHECK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT_FILES))" \
  CLOCK_CHECK_DEF=$(FINAL_DEF) CLOCK_CHECK_SPEF=$(VIEWS)/biarritz_swi_ss_100C_1v60.spef \
  CLOCK_CHECK_SDC=$(CLOCK_CHECK_SDC_FILE) CLOCK_CHECK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl
CLOCK_MAX_INSERTION := 3.5
CLOCK_MAX_SKEW := 0.7

.PHONY: check-clock check-clock-fails
check-clock: $(FINAL_DEF) $(VIEWS)/biarritz_swi_ss_100C_1v60.spef
	$(CLOCK_CHECK) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	  CLOCK_CHECK_REPORT=$(FLOW_REPORTS)/clock_tree.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/clock_tree_check.tcl > $(FLOW)/check_clock.log 2>&1 \
	  || { grep -h 'FAIL\|rror' $(FLOW)/check_clock.log; exit 1; }
	grep -h '^pix_clk:\|^PASS' $(FLOW)/check_clock.log

# The check must fail on a skew bound that no tree meets
check-clock-fails: $(FINAL_DEF) $(VIEWS)/biarritz_swi_ss_100C_1v60.spef
	if $(CLOCK_CHECK) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=0.05 \
	    CLOCK_CHECK_REPORT=$(FLOW)/clock_tree_fails.txt \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/clock_tree_check.tcl > $(FLOW)/check_clock_fails.log 2>&1; then \
	  cat $(FLOW)/check_clock_fails.log; echo "The clock check passed a skew bound of 0.05 ns."; exit 1; \
	fi
	grep -h '^FAIL skew' $(FLOW)/check_clock_fails.log
	@echo "The clock check failed on a skew bound of 0.05 ns, as it must."

include mk/clock_stage.mk
include mk/revb.mk

# Where pix_clk's insertion delay sits: the latest sinks' paths, cut into
# trunk, tree, clock gate and gated tree (run record clock-tree-2)
CLOCK_PATHS_COUNT := 6

.PHONY: clock-paths
clock-paths: $(FINAL_DEF) $(VIEWS)/biarritz_swi_ss_100C_1v60.spef
	$(CLOCK_CHECK) CLOCK_PATHS_REPORT=$(FLOW_REPORTS)/clock_paths.txt CLOCK_PATHS_COUNT=$(CLOCK_PATHS_COUNT) \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/clock_tree_paths.tcl > $(FLOW)/clock_paths.log 2>&1 \
	  || { tail -5 $(FLOW)/clock_paths.log; exit 1; }
	sed -n '1,/^latest $(CLOCK_PATHS_COUNT) sinks/p' $(FLOW_REPORTS)/clock_paths.txt

# Checks of the routed design that the project makes itself: pix_clk's
# insertion delay and skew, the scan shift simulation and the four-state
# reset simulation on the final netlist, each with its failing case
FINAL_NETLIST := $(BUILD)/scan-sim/6_final.v

.PHONY: check-final
check-final: check-clock check-clock-fails
	$(MAKE) --no-print-directory scan-sim scan-sim-fails SCAN_SIM_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory xsim XSIM_NETLIST=$(FINAL_NETLIST)

# Feed points of the static drop analysis
# The floorplan writes the west and east ends of every met5 strap. The
# committed copy must equal them; when it does not, it is rewritten and the
# target fails, so that the new copy gets committed.
POWER_SOURCES := signoff/power_sources.toml
POWER_SOURCES_TARGET := power-sources

.PHONY: power-sources
power-sources: $(RESULTS)/2_floorplan.odb
	{ echo "# Generated by 'make $(POWER_SOURCES_TARGET)' from the met5 straps of the floorplan; do not edit."; \
	  echo "[power]"; cat $(FLOW_REPORTS)/power_sources.toml; } > $(FLOW)/power_sources.toml
	if ! cmp -s $(FLOW)/power_sources.toml $(POWER_SOURCES); then \
	  cp $(FLOW)/power_sources.toml $(POWER_SOURCES); \
	  echo "$(POWER_SOURCES) did not match the floorplan and was rewritten."; exit 1; \
	fi
	@echo "$(POWER_SOURCES) matches the floorplan."

# Whole sign-off run on the routed design
# Each sign-off run's wall time and peak memory, summed over its
# processes, go into a file beside its folder, which the run empties; the
# release schedules the runs by them.
SIGNOFF_OUT := $(BUILD)/signoff

# A release whose change moves the main figures renews their rows in
# runs/signoff.csv with SIGNOFF_RECORD=--record
SIGNOFF_RECORD :=
signoff_timed = mkdir -p $(dir $(1)) && scripts/run_measured.sh $(1)

.PHONY: signoff-full signoff-times
signoff-full: $(FINAL_DEF) $(RESULTS)/6_final.gds
	$(call signoff_timed,$(SIGNOFF_OUT)/biarritz_swi.time) \
	  signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/biarritz_swi -j $(NUM_CORES) $(SIGNOFF_RECORD)

signoff-times:
	@for file in $(SIGNOFF_OUT)/biarritz_swi.time $(REVB)/signoff.time $(REVA1)/signoff.time \
	    $(GRADE90)/signoff/biarritz_swi.time $(REVB1)/signoff.time $(COMPACT)/signoff/biarritz_swi.time; do \
	  test -s $$file || { echo "no time record $$file"; exit 1; }; \
	  echo "$$file: $$(cat $$file)"; \
	done

# Worst paths of the signed-off layout: setup at the slow corner and hold at
# the fast one, in both modes, from the sign-off run's database and
# parasitics
PATHS := $(BUILD)/paths
PATHS_RUN := $(SIGNOFF_OUT)/biarritz_swi
PATHS_SDC_DIR := constraints
PATHS_SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
paths_corner_slow := ss_100C_1v60
paths_corner_fast := ff_n40C_1v95
OPEN_STA_EXE ?= $(shell command -v openroad)

.PHONY: worst-paths
worst-paths: $(foreach mode,func shift,$(foreach role,slow fast,$(PATHS)/$(mode)_$(role).txt))
	cat $^

$(PATHS)/%.txt: $(PATHS_RUN)/layout/final.odb scripts/worst_paths.tcl $(PATHS_SDC_DIR)/func.sdc $(PATHS_SDC_DIR)/shift.sdc
	mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); role=$$(echo $* | cut -d_ -f2); \
	corner=$(paths_corner_slow); [ $$role = slow ] || corner=$(paths_corner_fast); \
	PATHS_ODB=$(PATHS_RUN)/layout/final.odb PATHS_SPEF=$(PATHS_RUN)/parasitics/$$corner.spef \
	  PATHS_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(PATHS_SRAM_LIBS)" \
	  PATHS_SDC=$(PATHS_SDC_DIR)/$$mode.sdc PATHS_ROLE=$$role PATHS_MODE=$$mode PATHS_REPORT=$@.tmp \
	  $(OPEN_STA_EXE) -no_splash -threads $(NUM_CORES) -exit scripts/worst_paths.tcl > $(PATHS)/$*.log 2>&1 \
	  || { tail -5 $(PATHS)/$*.log; exit 1; }
	mv $@.tmp $@

# Pictures of the placed and the routed design
PICTURE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_FILES))
picture_def_placed := $(RESULTS)/3_place.def
picture_def_routed := $(FINAL_DEF)

picture_def_spares := $(FINAL_DEF)
picture_env_spares := PICTURE_HIDE_ROUTING=1 PICTURE_INSTANCES='spare_*'
picture_def_routed_reva1 := $(BUILD)/reva1/eco/results/6_final.def
picture_env_routed_reva1 = PICTURE_HIDE_ROUTING=1 \
  PICTURE_NETS="$$(sed -n '/^Nets rerouted/,/^[A-Z]/p' $(BUILD)/reva1/eco/reports/eco.txt | sed -n 's/^  //p' | tr '\n' ' ')"
doc/images/placed.png: $(RESULTS)/3_place.odb flow/picture.tcl
doc/images/routed.png: $(FINAL_DEF) flow/picture.tcl
doc/images/spares.png: $(FINAL_DEF) flow/picture.tcl
doc/images/routed_reva1.png: $(BUILD)/reva1/eco/results/6_final.def flow/picture.tcl
doc/images/%.png:
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(picture_def_$*) PICTURE_FILE=$@ LEF_FILES="$(PICTURE_LEFS)" \
	  $(picture_env_$*) $(PICTURE_EXE) -threads $(NUM_CORES) -exit flow/picture.tcl

.PHONY: picture
picture: doc/images/placed.png doc/images/routed.png doc/images/spares.png

# Congestion map at global routing, from the router's guides
SRAM_LEFS = $(filter %.lef,$(KIT_FILES))

doc/images/congestion.png: $(RESULTS)/5_1_grt.odb scripts/congestion_map.py
	mkdir -p $(@D) $(FLOW_REPORTS)
	python3 scripts/congestion_map.py --def $(RESULTS)/5_1_grt.def --guides $(RESULTS)/route.guide \
	  $(addprefix --lef ,$(SRAM_LEFS)) --png $@ | tee $(FLOW_REPORTS)/congestion.txt

.PHONY: congestion-picture
congestion-picture: doc/images/congestion.png

.PHONY: reva1-picture
reva1-picture: doc/images/routed_reva1.png

# Revision B groundwork: the m_def flops, the port slack that revision A
# leaves, and the free rows of the east strip, on the routed design
.PHONY: revb-room
revb-room: $(FINAL_DEF) $(VIEWS)/biarritz_swi_ss_100C_1v60.spef
	REVB_LEFS="$(VIEW_LEFS)" \
	  REVB_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT_FILES))" \
	  REVB_DEF=$(FINAL_DEF) REVB_SPEF=$(VIEWS)/biarritz_swi_ss_100C_1v60.spef REVB_SDC=constraints/func.sdc \
	  REVB_STRIP=$$(sed -n 's/^export MACRO_EAST_KEEPOUT = //p' flow/config.mk) \
	  REVB_REPORT=$(FLOW_REPORTS)/revb_room.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/revb_room.tcl > $(FLOW)/revb_room.log 2>&1 \
	  || { tail -5 $(FLOW)/revb_room.log; exit 1; }
	tail -6 $(FLOW_REPORTS)/revb_room.txt

# Early sign-off of constraints and taps on the placed design
.PHONY: signoff-early
signoff-early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(FLOW)/signoff-early \
	  --early $(RESULTS)/3_place.def

# Floorplan and scan targets, held against the placed design
# FLOOR_CHECK_CONFIG names the layout settings they are held to: revision
# A's, which the 90 MHz grade shares, or the compact derivative's.
FLOOR_CHECK_CONFIG ?= flow/config.mk
CHECK_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_FILES))

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def \
	  --outline $(FLOW_REPORTS)/outline.txt --config $(FLOOR_CHECK_CONFIG) $(addprefix --lef ,$(CHECK_LEFS))

# The check must fail on a wrong outline, on the placement with its spare
# groups taken out, and on the placement with only its near groups taken
# out, which breaks the short reach and keeps the long one
check-floorplan-fails: $(KIT_FILES) $(RESULTS)/3_place.odb
	mkdir -p $(FLOW)
	if python3 scripts/check_floorplan.py --def tests/cases/wrong_outline/placed.def \
	    --outline tests/cases/wrong_outline/outline.txt --config flow/config.mk --checks outline \
	    $(addprefix --lef ,$(CHECK_LEFS)) > $(FLOW)/check_floorplan_fails.log 2>&1; then \
	  cat $(FLOW)/check_floorplan_fails.log; echo "The floorplan check passed a wrong outline."; exit 1; \
	fi
	grep 'FAIL outline' $(FLOW)/check_floorplan_fails.log
	@echo "The floorplan check failed on the wrong outline, as it must."
	sed '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_/d}' $(RESULTS)/3_place.def > $(FLOW)/placed_without_spares.def
	! grep -q '^ *- spare_[0-9a-z_]* sky130_fd_sc_hd__' $(FLOW)/placed_without_spares.def
	if python3 scripts/check_floorplan.py --def $(FLOW)/placed_without_spares.def \
	    --outline $(FLOW_REPORTS)/outline.txt --config $(FLOOR_CHECK_CONFIG) --checks spares \
	    $(addprefix --lef ,$(CHECK_LEFS)) > $(FLOW)/check_spares_fails.log 2>&1; then \
	  cat $(FLOW)/check_spares_fails.log; echo "The floorplan check passed a placement without spare cells."; exit 1; \
	fi
	grep 'FAIL spares' $(FLOW)/check_spares_fails.log
	@echo "The floorplan check failed on the placement without spare cells, as it must."
	near=$$(awk '$$2 == "near" { printf "%s%s", sep, $$1; sep = "\\|" }' $(FLOW_REPORTS)/spare_cells.txt); \
	  test -n "$$near"; \
	  sed "/^COMPONENTS/,/^END COMPONENTS/{/^ *- \($$near\)_/d}" $(RESULTS)/3_place.def > $(FLOW)/placed_without_near.def
	grep -q '^ *- spare_[0-9]*_xor2 ' $(FLOW)/placed_without_near.def
	! grep -q "^ *- $$(awk '$$2 == "near" { print $$1; exit }' $(FLOW_REPORTS)/spare_cells.txt)_tie " $(FLOW)/placed_without_near.def
	if python3 scripts/check_floorplan.py --def $(FLOW)/placed_without_near.def \
	    --outline $(FLOW_REPORTS)/outline.txt --config $(FLOOR_CHECK_CONFIG) --checks spares \
	    $(addprefix --lef ,$(CHECK_LEFS)) > $(FLOW)/check_near_fails.log 2>&1; then \
	  cat $(FLOW)/check_near_fails.log; echo "The floorplan check passed a placement without its near groups."; exit 1; \
	fi
	grep -m 3 'register .* (near reach' $(FLOW)/check_near_fails.log
	@echo "The floorplan check failed on the placement without its near groups, as it must."

# Spare cells of the routed design, leakage at the typical corner
# Their area share is given over the placed design, which the floorplan
# check's bound counts, and over the routed one. Revisions B, A1 and B1 keep
# revision A's placement and spare cells.
SPARE_REPORT_DEF ?= $(FINAL_DEF)
SPARE_REPORT_PLACED ?= $(RESULTS)/3_place.def
SPARE_REPORT ?= $(FLOW_REPORTS)/spare_report.txt

.PHONY: spare-report spare-report-ecos
spare-report: $(SPARE_REPORT_DEF) $(SPARE_REPORT_PLACED)
	mkdir -p $(dir $(SPARE_REPORT))
	python3 scripts/spare_report.py --def $(SPARE_REPORT_DEF) --placed-def $(SPARE_REPORT_PLACED) \
	  --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  $(addprefix --lef ,$(CHECK_LEFS)) > $(SPARE_REPORT) || { cat $(SPARE_REPORT); exit 1; }
	cat $(SPARE_REPORT)

spare-report-ecos:
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(REVB_RESULTS)/6_final.def SPARE_REPORT=$(REVB_REPORTS)/spare_report.txt
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(REVA1_ECO_RESULTS)/6_final.def \
	  SPARE_REPORT=$(REVA1_ECO_REPORTS)/spare_report.txt
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(REVB1_RESULTS)/6_final.def SPARE_REPORT=$(REVB1_REPORTS)/spare_report.txt

# Reach of a spare group, from the drive of the small cells beside the
# registers, on the routed design at the slow corner (specification,
# section Spare cells)
SPARE_REACH_MODULES := u_apb u_regs u_sequencer u_tracker u_cluster u_stitch u_compare u_row_out
SPARE_REACH_MARGIN := 10
SPARE_REACH_HELD := 75
SPARE_REACH_SETTINGS = SPARE_REACH_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT_FILES))" \
  SPARE_REACH_CENSUS=$(FLOW_REPORTS)/spare_reach_census.txt SPARE_REACH_MODULES="$(SPARE_REACH_MODULES)"

.PHONY: spare-reach
spare-reach: $(FINAL_DEF) $(VIEWS)/biarritz_swi_ss_100C_1v60.spef
	$(SPARE_REACH_SETTINGS) SPARE_REACH_STEP=census SPARE_REACH_LEFS="$(VIEW_LEFS)" SPARE_REACH_DEF=$(FINAL_DEF) \
	  SPARE_REACH_SPEF=$(VIEWS)/biarritz_swi_ss_100C_1v60.spef SPARE_REACH_SDC=constraints/func.sdc \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/spare_reach.tcl > $(FLOW)/spare_reach_census.log 2>&1 \
	  || { tail -5 $(FLOW)/spare_reach_census.log; exit 1; }
	$(SPARE_REACH_SETTINGS) SPARE_REACH_STEP=sweep SPARE_REACH_REPORT=$(FLOW_REPORTS)/spare_reach.txt \
	  SPARE_REACH_SLEW=0.5 SPARE_REACH_MARGIN=$(SPARE_REACH_MARGIN) SPARE_REACH_HELD=$(SPARE_REACH_HELD) \
	  SPARE_REACH_SPARE_MASTERS="$$(python3 scripts/check_floorplan.py --config $(FLOOR_CHECK_CONFIG) --print-setting SPARE_NEAR_MIX \
	    | tr ' ' '\n' | cut -d= -f2 | sort -u | tr '\n' ' ')" \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/spare_reach.tcl > $(FLOW)/spare_reach.log 2>&1 \
	  || { tail -5 $(FLOW)/spare_reach.log; exit 1; }
	cat $(FLOW_REPORTS)/spare_reach.txt

# What CI runs of the layout
.PHONY: flow-ci
flow-ci: place check-floorplan check-floorplan-fails signoff-early

# Testbench, coverage and mutants through the sign-off command
SIGNOFF_CONFIG := signoff/biarritz_swi.toml

.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff-function

# What CI runs, in this order
CI_STEPS = signoff-function flow-ci equiv reva1-counters reva1-counters-fails reva1-design revb1-counters revb1-counters-fails \
  tracker-loop tracker-loop-fails $(GRADE90_CI_STEPS) $(COMPACT_CI_STEPS)

# $(1): steps that all run; the caller fails when any of them failed
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: ci
ci:
	$(call run_steps,$(CI_STEPS))

# Sign-off of every revision from a clean checkout
# Revision A is rebuilt to GDS and signed off, then the project's own checks
# of its routed design run; revisions B and A1 are made by their ECOs on
# revision A's routed database, and revision B1 by revision A1's ECO on
# revision B's, and go the same way; the 90 MHz grade is laid out from its
# own RTL and signed off on its own limits, and so is the compact
# derivative; the hand-off views of all six come last. Each step runs even
# when an earlier one failed. The list is expanded when the target runs,
# since the derivative's steps are set in mk/compact.mk, included below.
SIGNOFF_STEPS = layouts signoff-runs signoff-times worst-paths check-final clock-paths clock-stage-fails reva1-scan-sim \
  check-floorplan check-floorplan-fails spare-report spare-report-ecos spare-reach apb-cross apb-cross-fails reva1-counters \
  reva1-counters-fails revb-check reva1-eco-fails revb1-counters revb1-counters-fails revb1-check revb1-eco-fails tracker-loop \
  tracker-loop-fails grade90-sdc grade90-design grade90-check-final grade90-checks grade90-counters grade90-equiv \
  $(COMPACT_SIGNOFF_STEPS) handoff handoff-check handoff-check-fails

.PHONY: signoff layouts signoff-runs
signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# The six layouts are built one after the other. The sign-off runs then
# go two at a time, five threads each: revisions A and B, then revision A1
# and the 90 MHz grade, then revision B1 and the compact derivative. With
# three side by side, a release run ran out of the machine's 47 GB of
# memory and revision A1's run was killed (run record release-1.3). In
# release 1.6 each run took 22 to 30 minutes and peaked at 14 to 21 GB of
# summed process memory (run record release-1.6).
layouts:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory revb
	$(MAKE) --no-print-directory reva1
	$(MAKE) --no-print-directory revb1
	$(MAKE) --no-print-directory grade90-layout
	$(MAKE) --no-print-directory compact-layout

SIGNOFF_RUN_CORES := 5

signoff-runs:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-full revb-signoff NUM_CORES=$(SIGNOFF_RUN_CORES) || status=1; \
	$(MAKE) --no-print-directory -k -j 2 reva1-signoff grade90-signoff REVA1_SIGNOFF_CORES=$(SIGNOFF_RUN_CORES) \
	  NUM_CORES=$(SIGNOFF_RUN_CORES) || status=1; \
	$(MAKE) --no-print-directory -k -j 2 revb1-signoff compact-signoff REVB1_SIGNOFF_CORES=$(SIGNOFF_RUN_CORES) \
	  NUM_CORES=$(SIGNOFF_RUN_CORES) || status=1; \
	exit $$status

# Scan shift, four-state reset and APB crossing simulations
include tools/xsim.mk
include mk/crossing.mk
include mk/reva1.mk
include mk/reva1_eco.mk
include mk/revb1.mk
include mk/grade90.mk
include mk/tracker_loop.mk
include mk/compact.mk

SCAN_SIM := $(BUILD)/scan-sim
SCAN_SIM_DEF ?= $(RESULTS)/3_place.def
SCAN_SIM_DEF_NETLIST := $(SCAN_SIM)/$(basename $(notdir $(SCAN_SIM_DEF))).v
SCAN_SIM_NETLIST ?= $(SCAN_SIM_DEF_NETLIST)
SCAN_SIM_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_SIM_RUN := $(SCAN_SIM)/$(basename $(notdir $(SCAN_SIM_NETLIST)))

# Netlist of a layout
$(SCAN_SIM_DEF_NETLIST): $(SCAN_SIM_DEF) scripts/def_netlist.tcl | $(KIT_FILES)
	mkdir -p $(@D)
	DEF_FILE=$(SCAN_SIM_DEF) NETLIST_FILE=$@.tmp \
	  LEF_FILES="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(CHECK_LEFS)" \
	  openroad -no_splash -threads 2 -exit scripts/def_netlist.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	mv $@.tmp $@

.PHONY: scan-sim scan-sim-fails
scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_SIM_CHAINS)
	@$(call scan_shift,$(SCAN_SIM_RUN),$(SCAN_SIM_NETLIST),$(SCAN_SIM_CHAINS)); \
	test $$verdict = pass

# The simulation must fail on a copy of the netlist with one chain cut, and on
# one with two chains crossed, where every chain still ends at a scan output.
SCAN_CUT := 3:617
SCAN_SWAP := 1:400 2:900

scan-sim-fails: $(SCAN_SIM_NETLIST) $(SCAN_SIM_CHAINS)
	python3 scripts/scan_chains.py break --netlist $(SCAN_SIM_NETLIST) --out $(SCAN_SIM)/cut.v --cut $(SCAN_CUT)
	python3 scripts/scan_chains.py break --netlist $(SCAN_SIM_NETLIST) --out $(SCAN_SIM)/swap.v --swap $(SCAN_SWAP)
	@$(call scan_shift,$(SCAN_SIM)/cut,$(SCAN_SIM)/cut.v,$(SCAN_SIM_CHAINS)); \
	test $$verdict = FAIL; \
	test "$$(grep -o '^SCAN chain [0-9] FAIL' $(SCAN_SIM)/cut/sim.log)" = "SCAN chain 3 FAIL"
	@$(call scan_shift,$(SCAN_SIM)/swap,$(SCAN_SIM)/swap.v,$(SCAN_SIM_CHAINS)); \
	test $$verdict = FAIL; \
	test "$$(grep -o '^SCAN chain [0-9] FAIL' $(SCAN_SIM)/swap/sim.log | tr '\n' ' ')" = "SCAN chain 1 FAIL SCAN chain 2 FAIL "
	@echo "The scan shift simulation failed on the cut and on the crossed chains, as it must."

XSIM := $(BUILD)/xsim
XSIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XSIM_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: xsim xsim-fails
xsim: $(XSIM_NETLIST)
	@passed=0; failed=0; \
	$(call reset_x,$(XSIM)/rtl,$(XSIM_RTL),RTL); \
	if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	$(call reset_x,$(XSIM)/netlist,$(XSIM_NETLIST),netlist $(XSIM_NETLIST)); \
	if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "xsim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The check must fail on the RTL without the reset of the skid buffer's output
# data, which leaves m_def_tlast unknown until the first m_def beat.
XSIM_RESET_REMOVED := tests/cases/reset_removed/swi_skid.patch

xsim-fails:
	rm -rf $(XSIM)/reset_removed
	mkdir -p $(XSIM)/reset_removed
	cp -r rtl $(XSIM)/reset_removed/
	patch --forward --batch -p1 -d $(XSIM)/reset_removed -i $(abspath $(XSIM_RESET_REMOVED))
	@$(call reset_x,$(XSIM)/reset_removed,$(addprefix $(XSIM)/reset_removed/,$(XSIM_RTL)),RTL without one reset); \
	test $$verdict = FAIL; \
	grep -q '^XSIM unknown .*m_def_tlast=x' $(XSIM)/reset_removed/sim.log
	@echo "The reset check failed on the RTL without the skid buffer's data reset, as it must."
