# pix_clk at the slow corner after the clock tree and after routing
# Both are steps of the layout: cts and gds bring them up to date in the
# layout's own folder, so every layout that reaches a tree is measured, and
# each ECO's target does the same on its routed result. The tree step runs
# on placement estimates, the routed steps on the hand-off extraction, and
# all hold the bounds of check-clock. Each report is kept when its check
# fails; only the pass file is the step's target.

# $(1) folder, $(2) step, $(3) DEF, $(4) parasitics, or nothing for placement
# estimates, $(5) SDC
define clock_stage
$(1)/clock/$(2).pass: $(3) $(4) scripts/clock_tree_check.tcl $(5)
	mkdir -p $$(@D)
	rm -f $$@
	$$(CLOCK_CHECK) CLOCK_CHECK_DEF=$(3) CLOCK_CHECK_SPEF=$(4) CLOCK_CHECK_SDC=$(5) \
	  CLOCK_MAX_INSERTION=$$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$$(CLOCK_MAX_SKEW) \
	  CLOCK_CHECK_REPORT=$(1)/clock/$(2).txt \
	  $$(OPENROAD_EXE) -threads $$(NUM_CORES) -exit scripts/clock_tree_check.tcl > $(1)/clock/$(2).log 2>&1 \
	  || { grep -h '^pix_clk:\|FAIL\|rror' $(1)/clock/$(2).log; exit 1; }
	grep -h '^pix_clk:' $(1)/clock/$(2).log | sed 's/^/$(2): /' | tee $$@
endef

CLOCK_STAGE := $(FLOW)/clock
$(eval $(call clock_stage,$(FLOW),tree,$(RESULTS)/4_cts.def,,$(CLOCK_CHECK_SDC_FILE)))
$(eval $(call clock_stage,$(FLOW),routed,$(FINAL_DEF),$(VIEWS)/biarritz_swi_ss_100C_1v60.spef,$(CLOCK_CHECK_SDC_FILE)))

cts: $(CLOCK_STAGE)/tree.pass
gds: $(CLOCK_STAGE)/tree.pass $(CLOCK_STAGE)/routed.pass

# The step must fail with an insertion bound 1 ps under the figure it measured
.PHONY: clock-stage-fails
clock-stage-fails: $(CLOCK_STAGE)/tree.pass
	measured=$$(sed -n 's/^insertion_delay_ns //p' $(CLOCK_STAGE)/tree.txt); test -n "$$measured"; \
	bound=$$(awk "BEGIN { printf \"%.3f\", $$measured - 0.001 }"); \
	if $(CLOCK_CHECK) CLOCK_CHECK_DEF=$(RESULTS)/4_cts.def CLOCK_CHECK_SPEF= \
	    CLOCK_MAX_INSERTION=$$bound CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_CHECK_REPORT=$(CLOCK_STAGE)/fails.txt \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/clock_tree_check.tcl > $(CLOCK_STAGE)/fails.log 2>&1; then \
	  cat $(CLOCK_STAGE)/fails.log; echo "The clock step passed an insertion bound of $$bound ns."; exit 1; \
	fi; \
	grep -h "^FAIL insertion delay $$measured ns is over $$bound ns" $(CLOCK_STAGE)/fails.log
	@echo "The clock step failed on an insertion bound under its measured figure, as it must."
