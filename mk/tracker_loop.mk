# Tracker loop: cycles from a row's last beat to its first remap read, on revision A's RTL and the grade's

TRACKER_LOOP := $(BUILD)/tracker-loop
TRACKER_LOOP_BENCH = $(BENCH_FILES) scripts/tracker_loop_tb.sv
TRACKER_LOOP_TESTS := workload tracker
TRACKER_LOOP_REVA_RTL = $(BENCH_RTL)
TRACKER_LOOP_GRADE90_RTL = $(addprefix $(GRADE90_RTL)/,$(notdir $(filter rtl/%,$(BENCH_RTL)))) $(filter-out rtl/%,$(BENCH_RTL))

# Cycles from the last beat's acceptance on s_pix to the first remap read
# The beat reaches the line buffer two cycles after it is accepted (port
# register, then the write), which the line period tables count from.
TRACKER_LOOP_REVA := 9
TRACKER_LOOP_GRADE90 := 10

# One testbench run under the loop monitor
# $(1) run folder, $(2) design files, $(3) name of the level, $(4) pix_clk period, $(5) test, $(6) expected cycles
# A run whose testbench did not pass measured nothing that counts, so it is BROKEN.
define tracker_loop
	$(call xsim_run,$(1),$(2),$(TRACKER_LOOP_BENCH),swi_tracker_loop_tb,+test=$(5) +period_ns=$(4) +level=$(3) +loop_cycles=$(6)); \
	$(call xsim_verdict,$(1)/sim.log,LOOP,^$$); \
	if [ $$verdict != BROKEN ] && ! grep -qx 'BENCH PASS' $(1)/sim.log; then verdict=BROKEN; fi; \
	grep '^LOOP \|^ERROR: \|^BENCH ' $(1)/sim.log | head -16 || tail -20 $(1)/sim.log; \
	echo "tracker loop of $(3), test $(5): $$verdict in $$seconds s"
endef

.PHONY: tracker-loop tracker-loop-fails
tracker-loop: $(GRADE90_RTL_FILES)
	@passed=0; failed=0; \
	for test in $(TRACKER_LOOP_TESTS); do \
	    $(call tracker_loop,$(TRACKER_LOOP)/reva-$$test,$(TRACKER_LOOP_REVA_RTL),reva,$(BENCH_PERIOD),$$test,$(TRACKER_LOOP_REVA)); \
	    if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    $(call tracker_loop,$(TRACKER_LOOP)/grade90-$$test,$(TRACKER_LOOP_GRADE90_RTL),grade90,$(GRADE90_PERIOD),$$test,$(TRACKER_LOOP_GRADE90)); \
	    if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "tracker-loop: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The monitor must fail on the grade's RTL when it expects one cycle less,
# on every row of the tracker test and for no other reason. The test sends
# 76 good rows.
TRACKER_LOOP_FAILS_TEST := tracker
TRACKER_LOOP_FAILS_ROWS := 76
TRACKER_LOOP_SHORT = $(shell expr $(TRACKER_LOOP_GRADE90) - 1)
TRACKER_LOOP_FAILS_LOG := $(TRACKER_LOOP)/grade90-short/sim.log

tracker-loop-fails: $(GRADE90_RTL_FILES)
	@$(call tracker_loop,$(TRACKER_LOOP)/grade90-short,$(TRACKER_LOOP_GRADE90_RTL),grade90,$(GRADE90_PERIOD),$(TRACKER_LOOP_FAILS_TEST),$(TRACKER_LOOP_SHORT)); \
	test $$verdict = FAIL
	grep -x 'LOOP FAIL frame 1 row 0: first remap read $(TRACKER_LOOP_GRADE90) cycles after the last beat, expected $(TRACKER_LOOP_SHORT)' \
	  $(TRACKER_LOOP_FAILS_LOG)
	grep -x 'LOOP FAIL $(TRACKER_LOOP_FAILS_ROWS) of $(TRACKER_LOOP_FAILS_ROWS) rows off the figure, 0 reads without first_read, 0 sequencer counts apart, 0 stray first_read, 0 rows unread' \
	  $(TRACKER_LOOP_FAILS_LOG)
	@echo "The tracker loop monitor failed on the grade's RTL when it expects $(TRACKER_LOOP_SHORT) cycles, as it must."
