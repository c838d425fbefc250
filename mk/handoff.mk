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
