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
$(eval $(call stamp,route,$(FLOW_FILES) $(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.odb))
$(eval $(call stamp,gds,$(FLOW_FILES) $(RESULTS)/5_route.odb,$(RESULTS)/5_route.odb))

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

# Later stages, set up but not yet run in this flow
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-route

$(RESULTS)/6_final.gds: $(STAMPS)/gds.sha
	$(ORFS) do-finish

.PHONY: floorplan place cts route gds
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds

# Picture of the placed design
doc/images/placed.png: $(RESULTS)/3_place.odb flow/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_FILE=$@ \
	  LEF_FILES="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_FILES))" \
	  $(PICTURE_EXE) -threads $(NUM_CORES) -exit flow/picture.tcl

.PHONY: picture
picture: doc/images/placed.png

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out $(BUILD)/signoff-function

# What CI runs, in this order
CI_STEPS := signoff-function flow-ci eqcheck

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
