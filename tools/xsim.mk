# Scan shift and reset simulations in poppy, included by the Makefile

XSIM_THREADS := 2
XSIM_TIMEOUT_S := 900
XSIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XSIM_SRAM := $(wildcard model/sram/*.v)

# One run in four states from an unknown start, with the kit's cell models
# $(1) run folder, $(2) design files, $(3) testbench, $(4) its top, $(5) plusargs
# Errors do not change the exit status, so that a nonzero status means that
# the run did not reach its end (compile error, $fatal, crash or time-out).
define xsim_run
	rm -rf $(1)/sim.log; mkdir -p $(1); \
	{ echo "--timescale 1ns/1ps"; echo "-DFUNCTIONAL"; echo "-DUNIT_DELAY=#0"; \
	  echo "-v $(XSIM_CELLS)/primitives.v"; echo "-v $(XSIM_CELLS)/sky130_fd_sc_hd.v"; \
	  for file in $(XSIM_SRAM) $(2) $(3); do echo "$$file"; done; } > $(1)/files.f; \
	start=$$(date +%s.%N); status=0; \
	timeout $(XSIM_TIMEOUT_S) poppy sim -f $(1)/files.f --top $(4) --seed 1 -nospecify --error-exit 0 \
	    --threads $(XSIM_THREADS) --build-threads $(XSIM_THREADS) --cache $(1)/cache $(5) \
	    > $(1)/sim.log 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")
endef

# Verdict of a run: pass; FAIL when the testbench ran to its end and found a
# fault; BROKEN when it did not run to its end
# $(1) log, $(2) the testbench's word (SCAN or XSIM), $(3) pattern of the
# error messages that may stand
define xsim_verdict
	last=$$(grep -v '^poppy: \|: warning: \|^\s' $(1) | grep -v '^\s*$$' | tail -1); \
	errors=$$(grep -c '^ERROR: \|^FATAL: ' $(1) || true); \
	allowed=$$(grep '^ERROR: ' $(1) | grep -c -e '$(3)' || true); \
	if [ $$status -ne 0 ] || ! echo "$$last" | grep -q '^$(2) \(PASS\|FAIL\)'; then \
	    verdict=BROKEN; \
	elif [ "$$last" = "$(2) PASS" ] && [ $$errors -eq $$allowed ] && ! grep -q '^$(2) .*FAIL' $(1); then \
	    verdict=pass; \
	else \
	    verdict=FAIL; \
	fi
endef

# Scan shift of a netlist
# $(1) run folder, $(2) netlist, $(3) chain report
# With random data in every flop, the SRAM model reports port 0 writing the
# word that port 1 reads in the same cycle. That read is undefined in shift
# and nothing captures it, so those errors may stand.
SCAN_SHIFT_ALLOWED := port 0 writes and port 1 reads address
define scan_shift
	mkdir -p $(1); status=0; \
	python3 scripts/scan_chains.py plusargs --report $(3) --netlist $(2) > $(1)/plusargs.txt || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    $(call xsim_run,$(1),$(2),scripts/scan_shift_tb.sv,swi_scan_shift_tb,$$(cat $(1)/plusargs.txt)); \
	    $(call xsim_verdict,$(1)/sim.log,SCAN,$(SCAN_SHIFT_ALLOWED)); \
	else \
	    verdict=BROKEN; seconds=0; echo "no chain lengths for $(2)" > $(1)/sim.log; \
	fi; \
	grep '^SCAN ' $(1)/sim.log || tail -20 $(1)/sim.log; \
	echo "scan shift of $(2): $$verdict in $$seconds s, $$(grep -c '$(SCAN_SHIFT_ALLOWED)' $(1)/sim.log || true) SRAM port collisions"
endef

# Reset of a design with idle inputs; nothing may stand in its log
# $(1) run folder, $(2) design files, $(3) name of the design
define reset_x
	$(call xsim_run,$(1),$(2),scripts/reset_x_tb.sv,swi_reset_x_tb,); \
	$(call xsim_verdict,$(1)/sim.log,XSIM,^$$); \
	grep '^XSIM \|^ERROR: ' $(1)/sim.log || tail -20 $(1)/sim.log; \
	echo "reset of the $(3): $$verdict in $$seconds s"
endef
