# Simulation of the APB slave's clock crossing, included by the Makefile

APB_CROSS := $(BUILD)/apb-cross
APB_CROSS_RTL := rtl/swi_apb.sv rtl/swi_reset_sync.sv rtl/swi_sync.sv

# $(1) run folder, $(2) design files, $(3) name of the design
define apb_cross
	$(call xsim_run,$(1),$(2),scripts/apb_cross_tb.sv,swi_apb_cross_tb,); \
	$(call xsim_verdict,$(1)/sim.log,APBX,^$$); \
	grep '^APBX \|^ERROR: ' $(1)/sim.log || tail -20 $(1)/sim.log; \
	echo "crossing of the $(3): $$verdict in $$seconds s"
endef

.PHONY: apb-cross apb-cross-fails
apb-cross:
	@$(call apb_cross,$(APB_CROSS)/rtl,$(APB_CROSS_RTL),RTL); \
	test $$verdict = pass

# The check must fail on the RTL whose held write flag follows the bus on
# every pclk edge, which changes it after the request has fallen while the
# acknowledge is still high.
APB_CROSS_WRITE_FLAG := tests/cases/apb_write_flag/swi_apb.patch

apb-cross-fails:
	rm -rf $(APB_CROSS)/write_flag
	mkdir -p $(APB_CROSS)/write_flag
	cp -r rtl $(APB_CROSS)/write_flag/
	patch --forward --batch -p1 -d $(APB_CROSS)/write_flag -i $(abspath $(APB_CROSS_WRITE_FLAG))
	@$(call apb_cross,$(APB_CROSS)/write_flag,$(addprefix $(APB_CROSS)/write_flag/,$(APB_CROSS_RTL)),RTL with a loose write flag); \
	test $$verdict = FAIL; \
	grep -q '^ERROR: .*APBX hs_write changed' $(APB_CROSS)/write_flag/sim.log; \
	grep -q '^APBX FAIL .*on hs_write' $(APB_CROSS)/write_flag/sim.log
	@echo "The crossing check failed on the RTL with the loose write flag, as it must."
