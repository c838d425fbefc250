# Revision A1: revision A's RTL with the counter change, its register-unit test and design file

REVA1 := $(BUILD)/reva1
REVA1_PATCH := eco/reva1_rtl.patch
REVA1_RTL := $(REVA1)/rtl
REVA1_RTL_FILES := $(patsubst rtl/%,$(REVA1_RTL)/%,$(wildcard rtl/*.sv))

# Patched copy of rtl/
# It is made again when the content of rtl/ or of the patch changes, and a
# patch that does not apply exactly stops the build.
$(REVA1)/rtl.sha: FORCE | $(BUILD)
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv $(REVA1_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision A1 RTL: inputs changed"; fi

$(REVA1_RTL_FILES) &: $(REVA1)/rtl.sha
	rm -rf $(REVA1_RTL) $(REVA1)/patching
	mkdir -p $(REVA1)/patching
	cp -r rtl $(REVA1)/patching/
	patch --forward --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(REVA1)/patching -i $(abspath $(REVA1_PATCH))
	mv $(REVA1)/patching/rtl $(REVA1_RTL)
	rmdir $(REVA1)/patching

.PHONY: reva1-rtl
reva1-rtl: $(REVA1_RTL_FILES)

# Counter test of the register unit
REVA1_COUNTERS := $(REVA1)/counters
REVA1_COUNTER_RTL := swi_sync.sv swi_clock_gate.sv swi_regs.sv
REVA1_COUNTER_TB := tb/swi_regs_counter_tb.sv

# $(1) run folder, $(2) RTL folder, $(3) expected revision (A or A1), $(4) name of the run
define reva1_counters
	$(call xsim_run,$(1),$(addprefix $(2)/,$(REVA1_COUNTER_RTL)),$(REVA1_COUNTER_TB),swi_regs_counter_tb,+revision=$(3)); \
	$(call xsim_verdict,$(1)/sim.log,COUNT,^$$); \
	grep '^ERROR: ' $(1)/sim.log | head -4 || true; \
	grep '^COUNT ' $(1)/sim.log || tail -20 $(1)/sim.log; \
	echo "counters of $(4): $$verdict in $$seconds s"
endef

.PHONY: reva1-counters reva1-counters-fails
reva1-counters: $(REVA1_RTL_FILES)
	@passed=0; failed=0; \
	$(call reva1_counters,$(REVA1_COUNTERS)/reva1,$(REVA1_RTL),A1,revision A1's RTL against revision A1); \
	if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	$(call reva1_counters,$(REVA1_COUNTERS)/reva,rtl,A,revision A's RTL against revision A); \
	if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "reva1-counters: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The test must fail when it expects revision A1 from revision A's RTL, on
# every clear that meets an increment and on nothing else
REVA1_MEETINGS := 27

reva1-counters-fails:
	@$(call reva1_counters,$(REVA1_COUNTERS)/reva_as_reva1,rtl,A1,revision A's RTL against revision A1); \
	test $$verdict = FAIL; \
	grep '^ERROR: .*COUNT ROWS_DROPPED clear with an increment of 1 at 0000 reads 0000, expected 0001' \
	  $(REVA1_COUNTERS)/reva_as_reva1/sim.log; \
	grep '^COUNT FAIL $(REVA1_MEETINGS) of [0-9]* cases, $(REVA1_MEETINGS) of them a clear meeting an increment$$' \
	  $(REVA1_COUNTERS)/reva_as_reva1/sim.log
	@echo "The counter test failed on revision A's RTL when it expects revision A1, as it must."

# Revision A1's design file
# design.json with its RTL files in the patched copy. The committed copy must
# equal what this rule writes; when it does not, it is rewritten and the
# target fails, so that the new copy gets committed.
REVA1_DESIGN := design_reva1.json

.PHONY: reva1-design
reva1-design: design.json
	mkdir -p $(REVA1)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(REVA1_RTL)/" + name[4:] if name.startswith("rtl/") else name for name in design["files"]]; \
	  json.dump(design, sys.stdout, indent=2); print()' > $(REVA1)/design.json
	if ! cmp -s $(REVA1)/design.json $(REVA1_DESIGN); then \
	  cp $(REVA1)/design.json $(REVA1_DESIGN); \
	  echo "$(REVA1_DESIGN) did not match design.json and was rewritten."; exit 1; \
	fi
	@echo "$(REVA1_DESIGN) matches design.json with the RTL of $(REVA1_RTL)."

# Testbench on the patched RTL through the sign-off command
# The scratch configuration is revision A's with revision A1's design file.
# Its include paths count from the project's root, as the original's do.
REVA1_SIGNOFF_CONFIG := $(REVA1)/$(notdir $(SIGNOFF_CONFIG))

.PHONY: reva1-bench
reva1-bench: reva1-design $(REVA1_RTL_FILES)
	sed 's/^design = "design.json"$$/design = "$(REVA1_DESIGN)"/' $(SIGNOFF_CONFIG) > $(REVA1_SIGNOFF_CONFIG)
	grep -q '^design = "$(REVA1_DESIGN)"$$' $(REVA1_SIGNOFF_CONFIG)
	signoff run $(REVA1_SIGNOFF_CONFIG) --only design,bench -j 4 --out $(REVA1)/so-bench
