# Revision B1: revision A1's counter change made from spare cells on
# revision B's routed database, and its checks
# The ECO, its settings and the patched RTL are revision A1's; only the
# base, the folders and the constraints differ, so revision A1's rules run
# with these names.
REVB1 := $(BUILD)/revb1
REVB1_ECO := $(REVB1)/eco
REVB1_RESULTS := $(REVB1_ECO)/results
REVB1_REPORTS := $(REVB1_ECO)/reports
REVB1_SDC := constraints/revb
REVB1_SIGNOFF_CORES ?= $(NUM_CORES)
# Spares that revision A1's ECO uses on release 1.6's layout of revision A
REVB1_SPARES := 12
REVB1_MAKE = $(MAKE) --no-print-directory REVA1_ECO=$(REVB1_ECO) REVA1_FROM=$(REVB_RESULTS) \
  REVA1_BASE=revB REVA1_REVISION=B1 REVA1_ECO_SDC=$(REVB1_SDC)/func.sdc REVA1_HANDOFF_REV=revB1

.PHONY: revb1 revb1-signoff
revb1: revb
	$(REVB1_MAKE) reva1

# In the top make, revision B1's results come from its rules; a recursive
# make takes them as built
ifeq ($(MAKELEVEL),0)
$(REVB1_RESULTS)/6_final.def $(REVB1_RESULTS)/6_final.gds: revb1
endif

# Whole sign-off of revision B1, against the copy of revision B that the ECO
# started from
revb1-signoff: revb1 revb-limits $(REVA1_RTL_FILES) $(REVA1_SYNTH_NETLIST)
	$(call signoff_timed,$(REVB1)/signoff.time) \
	  signoff run signoff/biarritz_swi_revb1.toml -j $(REVB1_SIGNOFF_CORES) -D revb=$(REVB1_ECO)/start --out $(REVB1)/signoff $(SIGNOFF_RECORD)

# Counter test of the register unit on revision B1's RTL, which is revision
# A1's patched copy, and on revision B's, which is revision A's; it must fail
# on revision B's RTL when it expects revision A1
REVB1_COUNTERS := $(REVB1)/counters

.PHONY: revb1-counters revb1-counters-fails
revb1-counters: $(REVA1_RTL_FILES)
	@passed=0; failed=0; \
	$(call reva1_counters,$(REVB1_COUNTERS)/revb1,$(REVA1_RTL),A1,revision B1's RTL against revision A1); \
	if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	$(call reva1_counters,$(REVB1_COUNTERS)/revb,rtl,A,revision B's RTL against revision A); \
	if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "revb1-counters: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

revb1-counters-fails:
	@$(call reva1_counters,$(REVB1_COUNTERS)/revb_as_revb1,rtl,A1,revision B's RTL against revision A1); \
	test $$verdict = FAIL; \
	grep '^COUNT FAIL $(REVA1_MEETINGS) of [0-9]* cases, $(REVA1_MEETINGS) of them a clear meeting an increment$$' \
	  $(REVB1_COUNTERS)/revb_as_revb1/sim.log
	@echo "The counter test failed on revision B's RTL when it expects revision A1, as it must."

# The project's own checks of revision B1's routed layout: the m_def pins in
# revision B's order and place, pix_clk beside revision B's figures, whose
# tree the frozen table holds, and the scan shift and four-state reset
# simulations on its netlist, whose chains are revision A's
REVB1_CHECK = NUM_CORES=$(REVB_THREADS) HANDOFF=$(REVB1)/views HANDOFF_RESULTS_revB1=$(REVB1_RESULTS) \
  SCAN_SIM_DEF=$(REVB1_RESULTS)/6_final.def SCAN_SIM=$(REVB1)/scan-sim SCAN_SIM_CHAINS=$(REVB_CHAINS)

.PHONY: revb1-check revb1-pins revb1-spares revb1-spares-fails revb1-check-clock revb1-check-scan revb1-check-reset
revb1-check: revb1-pins revb1-spares revb1-spares-fails revb1-check-clock revb1-check-scan revb1-check-reset

# Revision B's ECO must have left every spare on its tie net, and revision
# B1 must use the spares that revision A1 uses; the check must fail on
# revision A1's layout when it expects no spare in use
revb1-spares: $(REVB1_RESULTS)/6_final.def
	mkdir -p $(REVB1)/spares
	python3 scripts/spare_ties.py --def $(REVB_RESULTS)/6_final.def --used 0 | tee $(REVB1)/spares/revB.txt
	python3 scripts/spare_ties.py --def $(REVA1_ECO_RESULTS)/6_final.def --used $(REVB1_SPARES) > $(REVB1)/spares/revA1.txt
	python3 scripts/spare_ties.py --def $(REVB1_RESULTS)/6_final.def --used $(REVB1_SPARES) | tee $(REVB1)/spares/revB1.txt
	diff <(sed 1d $(REVB1)/spares/revA1.txt) <(sed 1d $(REVB1)/spares/revB1.txt)
	@echo "Revision B used no spare, and revision B1 uses revision A1's."

revb1-spares-fails: $(REVA1_ECO_RESULTS)/6_final.def
	mkdir -p $(REVB1)/spares
	if python3 scripts/spare_ties.py --def $(REVA1_ECO_RESULTS)/6_final.def --used 0 > $(REVB1)/spares/fails.txt; then \
	  cat $(REVB1)/spares/fails.txt; echo "The spare check passed revision A1's layout as unused."; exit 1; \
	fi
	grep '^FAIL: $(REVB1_SPARES) spare cells in use, expected 0' $(REVB1)/spares/fails.txt
	@echo "The spare check failed on revision A1's layout, as it must."

revb1-pins: $(REVB1_RESULTS)/6_final.def scripts/handoff_pins.py
	mkdir -p $(REVB1)/pins
	python3 scripts/handoff_pins.py --def $(REVB1_RESULTS)/6_final.def --out $(REVB1)/pins/revB1_pins.txt \
	  --title "pin order of revB1"
	python3 scripts/revb_pins.py --pins $(REVB1)/pins/revB1_pins.txt

# Insertion and skew must equal revision B's, since the tree is not touched
revb1-check-clock: $(REVB1_RESULTS)/6_final.def
	mkdir -p $(REVB1)/check/reports
	$(MAKE) --no-print-directory revb-check-clock
	$(MAKE) --no-print-directory check-clock $(REVB1_CHECK) CLOCK_CHECK_SDC_FILE=$(REVB1_SDC)/func.sdc \
	  FINAL_DEF=$(REVB1_RESULTS)/6_final.def VIEWS=$(REVB1)/views/revB1 FLOW=$(REVB1)/check
	@echo "pix_clk at the slow corner, revision B then revision B1:"
	@grep -h '^pix_clk:' $(REVB)/check/check_clock.log $(REVB1)/check/check_clock.log
	test "$$(grep -h '^pix_clk:' $(REVB)/check/check_clock.log | cut -d'(' -f1)" = \
	  "$$(grep -h '^pix_clk:' $(REVB1)/check/check_clock.log | cut -d'(' -f1)"

revb1-check-scan: $(REVB1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-sim scan-sim-fails $(REVB1_CHECK)

revb1-check-reset: $(REVB1_RESULTS)/6_final.def $(REVA1_RTL_FILES)
	$(MAKE) --no-print-directory xsim $(REVB1_CHECK) XSIM_NETLIST=$(REVB1)/scan-sim/6_final.v XSIM=$(REVB1)/xsim \
	  XSIM_RTL="$(addprefix $(REVA1_RTL)/,$(notdir $(filter rtl/%,$(XSIM_RTL)))) $(filter-out rtl/%,$(XSIM_RTL))"

# Picture of the routed revision B1, its rerouted nets drawn
picture_def_routed_revb1 := $(REVB1_RESULTS)/6_final.def
picture_env_routed_revb1 = PICTURE_HIDE_ROUTING=1 \
  PICTURE_NETS="$$(sed -n '/^Nets rerouted/,/^[A-Z]/p' $(REVB1_REPORTS)/eco.txt | sed -n 's/^  //p' | tr '\n' ' ')"
doc/images/routed_revb1.png: $(REVB1_RESULTS)/6_final.def flow/picture.tcl

.PHONY: revb1-picture
revb1-picture: doc/images/routed_revb1.png

# The ECO's failing cases on revision B's layout
.PHONY: revb1-eco-fails
revb1-eco-fails: revb1
	$(REVB1_MAKE) reva1-eco-fails REVA1_FAILS=$(REVB1)/eco-fails
