# Stage stamps
# A stage runs again when the content of its inputs changes, not their
# dates: each stamp holds the inputs' hashes and is rewritten only when
# they differ from the last run. Upstream results are order-only
# prerequisites, so they are brought up to date first and then hashed.
FORCE:
.PHONY: FORCE

# The layout repeats exactly only at one thread count, so the flow's count
# is fixed here and a NUM_CORES given to make for other steps leaves it.
override FLOW_CORES := 8

# Scripts that only read a finished layout (views, pictures) are left out, so
# that editing them never reruns a stage; flow/view_spef.tcl is in, since the
# ECO rounds after detailed routing extract with it.
# FLOW_CONFIG names the settings of the layout: revision A's, or the 90 MHz
# grade's, which include them.
FLOW_CONFIG ?= flow/config.mk
FLOW_FILES := mk/layout.mk tools/flow.mk flow/config.mk $(FLOW_CONFIG) flow/view_spef.tcl \
  $(filter-out flow/view_%.tcl flow/picture.tcl,$(wildcard flow/*.tcl))
FLOW_SETTINGS = FLOW_CORES=$(FLOW_CORES) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  OPENROAD_EXE=$(OPENROAD_EXE)

# $(1) stage, $(2) files hashed, $(3) order-only prerequisites
define stamp
$(STAMPS)/$(1).sha: FORCE | $(3) $(BUILD)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$$(FLOW_SETTINGS)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SDC_INPUTS = $(FLOW_SDC) $(wildcard constraints/*.sdc) $(SIGNOFF_HOME)/sdc.tcl
$(eval $(call stamp,floorplan,$(FLOW_FILES) $(KIT_FILES) $(FLOW_NETLIST) $(SDC_INPUTS),$(KIT_FILES) $(FLOW_NETLIST)))
$(eval $(call stamp,place,$(FLOW_FILES) $(RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.odb))
$(eval $(call stamp,cts,$(FLOW_FILES) $(RESULTS)/3_place.odb,$(RESULTS)/3_place.odb))
$(eval $(call stamp,grt,$(FLOW_FILES) $(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.odb))
$(eval $(call stamp,route,$(FLOW_FILES) $(RESULTS)/5_1_grt.odb,$(RESULTS)/5_1_grt.odb))
$(eval $(call stamp,final,$(FLOW_FILES) $(RESULTS)/5_route.odb,$(RESULTS)/5_route.odb))
$(eval $(call stamp,gds,$(FLOW_FILES) scripts/gds_pin_shapes.py $(RESULTS)/6_final.def,$(RESULTS)/6_final.def))

# Stock flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(CURDIR)/$(FLOW) \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) OPENSTA_EXE=$(OPENSTA_EXE) \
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
