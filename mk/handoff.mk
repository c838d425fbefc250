# Hand-off views of every revision
# Every corner comes from a session of its own, so no corner's delays leak
# into another's view. The SRAMs have typical views only, so their part of
# the slow and fast timing is an estimate, scaled by the corner's derates.
HANDOFF := $(BUILD)/handoff
HANDOFF_REVS := revA revB revA1 grade90 revB1 compact
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_FILES))
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
VIEW_CUT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
rc_ss_100C_1v60 := max
rc_tt_025C_1v80 := nom
rc_ff_n40C_1v95 := min
role_ss_100C_1v60 := slow
role_tt_025C_1v80 := typical
role_ff_n40C_1v95 := fast

# Parasitics come from the open OpenROAD, as sign-off's do. The router's own
# extraction of the same layout left the worst setup slack about 0.15 ns
# below sign-off's at the slow corner.
VIEW_EXTRACT_EXE ?= $(PICTURE_EXE)

# Layout, constraints and sign-off run of each revision
REVB_RESULTS ?= $(BUILD)/revb/results
HANDOFF_RESULTS_revA ?= $(RESULTS)
HANDOFF_RESULTS_revB ?= $(REVB_RESULTS)
HANDOFF_RESULTS_revA1 ?= $(BUILD)/reva1/eco/results
HANDOFF_RESULTS_grade90 ?= $(BUILD)/grade90/flow/results/sky130hd/biarritz_swi/base
HANDOFF_RESULTS_revB1 ?= $(BUILD)/revb1/eco/results
HANDOFF_RESULTS_compact ?= $(BUILD)/compact/flow/results/sky130hd/biarritz_swi/base
HANDOFF_SDC_revA ?= constraints
HANDOFF_SDC_revB ?= constraints/revb
HANDOFF_SDC_revA1 ?= constraints
HANDOFF_SDC_grade90 ?= constraints/grade90
HANDOFF_SDC_revB1 ?= constraints/revb
HANDOFF_SDC_compact ?= constraints
HANDOFF_SIGNOFF_revA ?= $(BUILD)/signoff/biarritz_swi
HANDOFF_SIGNOFF_revB ?= $(BUILD)/revb/signoff
HANDOFF_SIGNOFF_revA1 ?= $(BUILD)/reva1/signoff
HANDOFF_SIGNOFF_grade90 ?= $(BUILD)/grade90/signoff/biarritz_swi
HANDOFF_SIGNOFF_revB1 ?= $(BUILD)/revb1/signoff
HANDOFF_SIGNOFF_compact ?= $(BUILD)/compact/signoff/biarritz_swi
HANDOFF_ECO_revB := eco/revb.tcl
HANDOFF_ECO_revA1 := eco/reva1.tcl
HANDOFF_ECO_revB1 := eco/reva1.tcl
handoff_title_revA := revision A
handoff_title_revB := revision B
handoff_title_revA1 := revision A1
handoff_title_grade90 := 90 MHz grade
handoff_title_revB1 := revision B1
handoff_title_compact := compact derivative

# Names that the Makefile's checks of revision A use
VIEWS := $(HANDOFF)/revA
FINAL_DEF := $(RESULTS)/6_final.def

# $(1) revision, $(2) folder
define handoff_files
$(2)/biarritz_swi.gds $(2)/biarritz_swi.lef $(2)/biarritz_swi.v $(2)/biarritz_swi_pins.txt \
  $(foreach corner,$(VIEW_CORNERS),$(2)/biarritz_swi_$(corner).spef $(2)/biarritz_swi_$(corner).lib \
    $(foreach mode,$(VIEW_MODES),$(2)/biarritz_swi_$(mode)_$(corner).sdc)) \
  $(if $(HANDOFF_ECO_$(1)),$(2)/$(notdir $(HANDOFF_ECO_$(1))))
endef

# $(1) revision, $(2) mode
define handoff_sdc_rule
$(HANDOFF)/$(1)/biarritz_swi_$(2)_%.sdc: $(HANDOFF)/$(1)/biarritz_swi_%.spef flow/view_sdc.tcl \
    $(wildcard $(HANDOFF_SDC_$(1))/*.sdc constraints/*.sdc) $(SIGNOFF_HOME)/sdc.tcl
	SIGNOFF_ROLE=$$(role_$$*) VIEW_LEFS="$(VIEW_LEFS)" \
	  VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$*.lib $(VIEW_SRAM_LIBS)" \
	  VIEW_DEF=$(HANDOFF_RESULTS_$(1))/6_final.def VIEW_SPEF=$$< VIEW_SDC_SOURCES=$(HANDOFF_SDC_$(1))/$(2).sdc \
	  VIEW_MODE=$(2) VIEW_CORNER=$$* VIEW_REVISION="$(handoff_title_$(1))" VIEW_OUTPUT=$$@ \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/view_sdc.tcl > $$(@D)/sdc_$(2)_$$*.log 2>&1 \
	  || { tail -5 $$(@D)/sdc_$(2)_$$*.log; exit 1; }
	rm -f $$@.effective
	! grep -n 'reference_pin\|at_mean_arrival\|/opt/\|SIGNOFF' $$@
endef

# $(1) revision
define handoff_rules
$(HANDOFF)/$(1)/biarritz_swi_%.spef: $(HANDOFF_RESULTS_$(1))/6_final.def flow/view_spef.tcl
	mkdir -p $$(@D)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$$< VIEW_CORNER=$$* VIEW_RULES=$(RC_RULES).$$(rc_$$*).calibre \
	  VIEW_CUT_LEF=$(VIEW_CUT_LEF) VIEW_OUTPUT=$$@ \
	  $(VIEW_EXTRACT_EXE) -no_splash -threads $(NUM_CORES) -exit flow/view_spef.tcl > $$(@D)/spef_$$*.log 2>&1 \
	  || { tail -5 $$(@D)/spef_$$*.log; exit 1; }
	test -s $$@

$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_sdc_rule,$(1),$(mode))))

# The timing model reads the functional SDC without its driving cells, which
# would otherwise be counted into every arc.
$(HANDOFF)/$(1)/biarritz_swi_%.lib: $(HANDOFF)/$(1)/biarritz_swi_%.spef $(HANDOFF)/$(1)/biarritz_swi_func_%.sdc \
    flow/view_liberty.tcl
	awk '/^set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$$$/ {skip = 0}' \
	  $(HANDOFF)/$(1)/biarritz_swi_func_$$*.sdc > $$(@D)/timing_model_$$*.sdc
	! grep -q set_driving_cell $$(@D)/timing_model_$$*.sdc
	SIGNOFF_ROLE=$$(role_$$*) VIEW_LEFS="$(VIEW_LEFS)" \
	  VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$*.lib $(VIEW_SRAM_LIBS)" \
	  VIEW_DEF=$(HANDOFF_RESULTS_$(1))/6_final.def VIEW_SPEF=$$< VIEW_SDC=$$(@D)/timing_model_$$*.sdc \
	  VIEW_CORNER=$$* VIEW_OUTPUT=$$@ \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/view_liberty.tcl > $$(@D)/liberty_$$*.log 2>&1 \
	  || { tail -5 $$(@D)/liberty_$$*.log; exit 1; }
	test -s $$@

$(HANDOFF)/$(1)/biarritz_swi.lef: $(HANDOFF_RESULTS_$(1))/6_final.def flow/view_lef.tcl
	mkdir -p $$(@D)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$$< VIEW_OUTPUT=$$@ \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/view_lef.tcl > $$(@D)/lef.log 2>&1 \
	  || { tail -5 $$(@D)/lef.log; exit 1; }
	test -s $$@

$(HANDOFF)/$(1)/biarritz_swi.v: $(HANDOFF_RESULTS_$(1))/6_final.def flow/view_netlist.tcl
	mkdir -p $$(@D)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$$< VIEW_OUTPUT=$$@ \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/view_netlist.tcl > $$(@D)/netlist.log 2>&1 \
	  || { tail -5 $$(@D)/netlist.log; exit 1; }
	test -s $$@

$(HANDOFF)/$(1)/biarritz_swi.gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/biarritz_swi_pins.txt: $(HANDOFF_RESULTS_$(1))/6_final.def scripts/handoff_pins.py
	mkdir -p $$(@D)
	python3 scripts/handoff_pins.py --def $$< --out $$@ \
	  --title "Biarritz-SWI $(handoff_title_$(1)) pin order, from its routed layout"

ifneq ($(HANDOFF_ECO_$(1)),)
$(HANDOFF)/$(1)/$(notdir $(HANDOFF_ECO_$(1))): $(HANDOFF_ECO_$(1))
	mkdir -p $$(@D)
	cp $$< $$@
endif

.PHONY: handoff-$(1) handoff-check-$(1) handoff-check-fails-$(1)
handoff-$(1): $(call handoff_files,$(1),$(HANDOFF)/$(1))

# A plain STA session on the hand-off folder's netlist, parasitics and SDC,
# with the kit's Liberty, must give sign-off's slack within 10 ps, in the
# worst setup and hold slack and at every port path, in each mode at each
# corner.
handoff-check-$(1): $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),handoff-check-$(1)-$(mode)-$(corner)))

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_check_rule,$(1),$(mode),$(corner)))))

# The comparison must fail on an SDC whose pixel input budget was left
# unresolved, 5.3 ns from the clock's edge at the port.
handoff-check-fails-$(1): $(HANDOFF)/$(1)/biarritz_swi.v $(HANDOFF)/$(1)/biarritz_swi_ss_100C_1v60.spef \
    $(HANDOFF)/$(1)/biarritz_swi_func_ss_100C_1v60.sdc
	mkdir -p $(HANDOFF)/$(1)/check/fails
	sed '/^set_input_delay .*pix_clk.* -max .*s_pix_tdata\[0\]/s/^set_input_delay [-0-9.]* /set_input_delay 5.300000 /' \
	  $(HANDOFF)/$(1)/biarritz_swi_func_ss_100C_1v60.sdc > $(HANDOFF)/$(1)/check/fails/unresolved.sdc
	test $$$$(diff $(HANDOFF)/$(1)/biarritz_swi_func_ss_100C_1v60.sdc \
	  $(HANDOFF)/$(1)/check/fails/unresolved.sdc | grep -c '^>') -eq 1
	$$(call handoff_sta,$(1),ss_100C_1v60,$(HANDOFF)/$(1)/check/fails/unresolved.sdc,$(HANDOFF)/$(1)/check/fails)
	if python3 scripts/handoff_compare.py --report $(HANDOFF)/$(1)/check/fails/sta.txt --signoff $(HANDOFF_SIGNOFF_$(1)) \
	    --mode func --corner ss_100C_1v60 > $(HANDOFF)/$(1)/check/fails/compare.txt; then \
	  cat $(HANDOFF)/$(1)/check/fails/compare.txt; echo "The comparison passed an unresolved input budget."; exit 1; \
	fi
	grep '^FAIL port path max from s_pix_tdata\[0\]' $(HANDOFF)/$(1)/check/fails/compare.txt
	tail -1 $(HANDOFF)/$(1)/check/fails/compare.txt
	@echo "The comparison failed on the unresolved input budget, as it must."
endef

# $(1) revision, $(2) mode, $(3) corner
define handoff_check_rule
.PHONY: handoff-check-$(1)-$(2)-$(3)
handoff-check-$(1)-$(2)-$(3): $(HANDOFF)/$(1)/biarritz_swi.v $(HANDOFF)/$(1)/biarritz_swi_$(3).spef \
    $(HANDOFF)/$(1)/biarritz_swi_$(2)_$(3).sdc
	$$(call handoff_sta,$(1),$(3),$(HANDOFF)/$(1)/biarritz_swi_$(2)_$(3).sdc,$(HANDOFF)/$(1)/check/$(2)_$(3))
	python3 scripts/handoff_compare.py --report $(HANDOFF)/$(1)/check/$(2)_$(3)/sta.txt \
	  --signoff $(HANDOFF_SIGNOFF_$(1)) --mode $(2) --corner $(3) | tee $(HANDOFF)/$(1)/check/$(2)_$(3)/compare.txt
endef

# Plain STA session on a hand-off folder
# $(1) revision, $(2) corner, $(3) SDC, $(4) output folder
define handoff_sta
mkdir -p $(4)
HANDOFF_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(VIEW_SRAM_LIBS)" \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/biarritz_swi.v HANDOFF_SPEF=$(HANDOFF)/$(1)/biarritz_swi_$(2).spef \
  HANDOFF_SDC=$(3) HANDOFF_REPORT=$(4)/sta.txt \
  $(OPENSTA_EXE) -no_splash -threads $(NUM_CORES) -exit scripts/handoff_sta.tcl > $(4)/sta.log 2>&1 \
  || { tail -5 $(4)/sta.log; exit 1; }
grep '^worst setup slack' $(4)/sta.log
endef

$(foreach rev,$(HANDOFF_REVS),$(eval $(call handoff_rules,$(rev))))

.PHONY: handoff handoff-check handoff-check-fails views
handoff: $(foreach rev,$(HANDOFF_REVS),handoff-$(rev))
handoff-check: $(foreach rev,$(HANDOFF_REVS),handoff-check-$(rev))
handoff-check-fails: handoff-check-fails-revA
views: handoff-revA
