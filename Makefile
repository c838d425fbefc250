# Biarritz-SWI build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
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

# Stage stamps
# A stage runs again when the content of its inputs changes, not their
# dates: each stamp holds the inputs' hashes and is rewritten only when
# they differ from the last run. Upstream results are order-only
# prerequisites, so they are brought up to date first and then hashed.
FORCE:
.PHONY: FORCE

FLOW_FILES := Makefile tools/flow.mk flow/config.mk $(wildcard flow/*.tcl)
FLOW_SETTINGS = NUM_CORES=$(NUM_CORES) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) $(MAKEOVERRIDES) \
  OPENROAD_EXE=$(OPENROAD_EXE)

# $(1) stage, $(2) files hashed, $(3) order-only prerequisites
define stamp
$(STAMPS)/$(1).sha: FORCE | $(3) $(BUILD)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$$(FLOW_SETTINGS)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SDC_INPUTS = $(FLOW_SDC) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
$(eval $(call stamp,floorplan,$(FLOW_FILES) $(KIT_FILES) $(FLOW_NETLIST) $(SDC_INPUTS),$(KIT_FILES) $(FLOW_NETLIST)))
$(eval $(call stamp,place,$(FLOW_FILES) $(RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.odb))
$(eval $(call stamp,cts,$(FLOW_FILES) $(RESULTS)/3_place.odb,$(RESULTS)/3_place.odb))
$(eval $(call stamp,grt,$(FLOW_FILES) $(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.odb))
$(eval $(call stamp,route,$(FLOW_FILES) $(RESULTS)/5_1_grt.odb,$(RESULTS)/5_1_grt.odb))
$(eval $(call stamp,final,$(FLOW_FILES) $(RESULTS)/5_route.odb,$(RESULTS)/5_route.odb))
$(eval $(call stamp,gds,$(FLOW_FILES) scripts/gds_pin_shapes.py $(RESULTS)/6_final.def,$(RESULTS)/6_final.def))

# Stock flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) OPENSTA_EXE=$(OPENSTA_EXE) \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC))

# Netlist in, floorplan
# The netlist is copied in as the stock flow's synthesis result; the SDC is
# sourced from its place so that files it reads are found.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(FLOW)/results $(FLOW)/logs $(FLOW)/objects $(FLOW)/reports
	mkdir -p $(RESULTS) $(FLOW_REPORTS)
	cp $(FLOW_NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_4_floorplan_pdn.def $(RESULTS)/2_floorplan.def

# Global and detailed placement
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_* $(FLOW_REPORTS)/*placed*
	$(ORFS) do-place
	cp $(RESULTS)/3_5_place_dp.def $(RESULTS)/3_place.def

# Clock trunk and trees, then timing repair against the built tree
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_* $(FLOW_REPORTS)/cts_*
	$(ORFS) do-cts
	cp $(RESULTS)/4_1_cts.def $(RESULTS)/4_cts.def

# Global routing, repair on its parasitics, antennas
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(RESULTS)/5_* $(FLOW_REPORTS)/grt_*
	$(ORFS) do-5_1_grt
	grep -h 'GRT-9010\|GRT-9011\|FLW-0990' $(FLOW)/logs/sky130hd/biarritz_swi/base/5_1_grt.log \
	  > $(FLOW_REPORTS)/grt_summary.txt || true

# Detailed routing and fill cells
# Markers that the router leaves are counted here and judged by sign-off.
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	echo "router_markers $$(grep -c '^violation type' $(FLOW)/reports/sky130hd/biarritz_swi/base/5_route_drc.rpt \
	  2>/dev/null || true)" > $(FLOW_REPORTS)/route_summary.txt

# Final database, DEF, netlist and the flow's own parasitics
$(RESULTS)/6_final.def: $(STAMPS)/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish

# GDS with pin shapes copied onto the drawn metal
$(RESULTS)/6_final.gds: $(STAMPS)/gds.sha
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	$(ORFS) do-gds
	klayout -b -r scripts/gds_pin_shapes.py -rd gds=$@ -rd output=$(RESULTS)/6_final_pins.gds \
	  > $(FLOW_REPORTS)/gds_pins.txt
	mv $(RESULTS)/6_final_pins.gds $@

.PHONY: floorplan place cts grt route final gds
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

# Hand-off views
# Each corner's parasitics and timing model come from a session of their
# own, so no corner's delays leak into another's view. The timing models
# read the functional SDC without its set_driving_cell line, which would
# otherwise be counted into every arc. The SRAMs have typical views only,
# so their part of the slow and fast models is an estimate.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_FILES))
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
rc_ss_100C_1v60 := max
rc_tt_025C_1v80 := nom
rc_ff_n40C_1v95 := min
FINAL_DEF := $(RESULTS)/6_final.def
VIEW_FILES := $(VIEWS)/biarritz_swi.gds $(VIEWS)/biarritz_swi.lef $(VIEWS)/biarritz_swi.v \
  $(VIEWS)/biarritz_swi_func.sdc $(VIEWS)/biarritz_swi_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/biarritz_swi_$(corner).lib $(VIEWS)/biarritz_swi_$(corner).spef)

$(VIEWS)/biarritz_swi_%.spef: $(FINAL_DEF) flow/view_spef.tcl
	mkdir -p $(@D)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(FINAL_DEF) VIEW_CORNER=$* VIEW_RULES=$(RC_RULES).$(rc_$*).calibre \
	  VIEW_OUTPUT=$@ $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/view_spef.tcl > $(VIEWS)/spef_$*.log 2>&1
	test -s $@

$(VIEWS)/timing_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS)/biarritz_swi_%.lib: $(VIEWS)/biarritz_swi_%.spef $(VIEWS)/timing_model.sdc flow/view_liberty.tcl
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(filter %.lib,$(KIT_FILES))" \
	  VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$< VIEW_SDC=$(VIEWS)/timing_model.sdc VIEW_CORNER=$* VIEW_OUTPUT=$@ \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/view_liberty.tcl > $(VIEWS)/liberty_$*.log 2>&1
	test -s $@

$(VIEWS)/biarritz_swi.lef: $(FINAL_DEF) flow/view_lef.tcl
	mkdir -p $(@D)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(FINAL_DEF) VIEW_OUTPUT=$@ \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/view_lef.tcl > $(VIEWS)/lef.log 2>&1
	test -s $@

$(VIEWS)/biarritz_swi.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/biarritz_swi.v: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

$(VIEWS)/biarritz_swi_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(VIEW_FILES)

# pix_clk insertion delay and skew on the routed design, slow corner
CLOCK_CHECK = CLOCK_CHECK_CLOCK=pix_clk CLOCK_CHECK_LEFS="$(VIEW_LEFS)" \
  CLOCK_CHECK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT_FILES))" \
  CLOCK_CHECK_DEF=$(FINAL_DEF) CLOCK_CHECK_SPEF=$(VIEWS)/biarritz_swi_ss_100C_1v60.spef \
  CLOCK_CHECK_SDC=constraints/func.sdc CLOCK_CHECK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl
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

.PHONY: power-sources
power-sources: $(RESULTS)/2_floorplan.odb
	{ echo "# Generated by 'make power-sources' from the met5 straps of the floorplan; do not edit."; \
	  echo "[power]"; cat $(FLOW_REPORTS)/power_sources.toml; } > $(FLOW)/power_sources.toml
	if ! cmp -s $(FLOW)/power_sources.toml $(POWER_SOURCES); then \
	  cp $(FLOW)/power_sources.toml $(POWER_SOURCES); \
	  echo "$(POWER_SOURCES) did not match the floorplan and was rewritten."; exit 1; \
	fi
	@echo "$(POWER_SOURCES) matches the floorplan."

# Whole sign-off run on the routed design
.PHONY: signoff-full
signoff-full: $(FINAL_DEF) $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff-full -j $(NUM_CORES)

# Pictures of the placed and the routed design
PICTURE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_FILES))
picture_def_placed := $(RESULTS)/3_place.def
picture_def_routed := $(FINAL_DEF)

doc/images/placed.png: $(RESULTS)/3_place.odb flow/picture.tcl
doc/images/routed.png: $(FINAL_DEF) flow/picture.tcl
doc/images/%.png:
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(picture_def_$*) PICTURE_FILE=$@ LEF_FILES="$(PICTURE_LEFS)" \
	  $(PICTURE_EXE) -threads $(NUM_CORES) -exit flow/picture.tcl

.PHONY: picture
picture: doc/images/placed.png doc/images/routed.png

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
	signoff run signoff/biarritz_swi.toml -j $(NUM_CORES) --out $(FLOW)/signoff-early \
	  --early $(RESULTS)/3_place.def

# Floorplan and scan targets, held against the placed design
CHECK_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_FILES))

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def \
	  --outline $(FLOW_REPORTS)/outline.txt --config flow/config.mk $(addprefix --lef ,$(CHECK_LEFS))

# The check must fail on a wrong outline
check-floorplan-fails: $(KIT_FILES)
	mkdir -p $(FLOW)
	if python3 scripts/check_floorplan.py --def tests/cases/wrong_outline/placed.def \
	    --outline tests/cases/wrong_outline/outline.txt --config flow/config.mk --checks outline \
	    $(addprefix --lef ,$(CHECK_LEFS)) > $(FLOW)/check_floorplan_fails.log 2>&1; then \
	  cat $(FLOW)/check_floorplan_fails.log; echo "The floorplan check passed a wrong outline."; exit 1; \
	fi
	grep 'FAIL outline' $(FLOW)/check_floorplan_fails.log
	@echo "The floorplan check failed on the wrong outline, as it must."

# What CI runs of the layout
.PHONY: flow-ci
flow-ci: place check-floorplan check-floorplan-fails signoff-early

# Testbench, coverage and mutants through the sign-off command
SIGNOFF_CONFIG := signoff/biarritz_swi.toml

.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff-function

# What CI runs, in this order
CI_STEPS := signoff-function flow-ci equiv

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift and four-state reset simulations
include tools/xsim.mk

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
