# Project checks

CHECK_TOOL ?= openroad -no_splash -no_init -exit

.PHONY: check-floorplan-bank check-floorplan-top check-floorplan-bad ci-check-floorplan ci-check-floorplan-bad

# $(1) level, $(2) settings, $(3) placed DEF, $(4) chain description, $(5) partition LEFs
define check_floorplan
	env CHECK_LEVEL=$(1) CHECK_SETTINGS=$(2) CHECK_LIMITS=$(ROOT)/signoff/$(1).limits.toml \
	  CHECK_DEF=$(3) CHECK_CHAINS=$(4) CHECK_BLOCK_LEFS="$(5)" \
	  $(CHECK_TOOL) $(ROOT)/scripts/check_floorplan.tcl
endef

check-floorplan-bank: $(BANK_RESULTS)/6_detail.odb
	$(call check_floorplan,wmb_bank,$(ROOT)/flow/settings/wmb_bank.tcl,$(BANK_RESULTS)/6_detail.def,$(BANK_RESULTS)/scan_chains.txt)

check-floorplan-top: $(TOP_RESULTS)/6_detail.odb
	$(call check_floorplan,wmb_top,$(ROOT)/flow/settings/wmb_top.tcl,$(TOP_RESULTS)/6_detail.def,$(TOP_RESULTS)/scan_chains.txt,$(BANK_RESULTS)/views/wmb_bank.lef)

# The check must fail on settings that route the partition above its top layer
check-floorplan-bad: $(BANK_RESULTS)/5_stitch.odb
	@if $(call check_floorplan,wmb_bank,$(ROOT)/tests/cases/wmb_bank_settings_m7.tcl,$(BANK_RESULTS)/5_stitch.def,$(BANK_RESULTS)/scan_chains.txt) > $(BANK_RESULTS)/check_bad.log 2>&1; then \
	  echo "floorplan check passed settings that route to M7"; exit 1; \
	else \
	  grep '^FAIL' $(BANK_RESULTS)/check_bad.log; \
	  grep -q '^FAIL routing layers' $(BANK_RESULTS)/check_bad.log && echo "floorplan check rejected the bad settings, as expected"; \
	fi

# CI places the partition through scan stitching only
ci-check-floorplan: $(BANK_RESULTS)/5_stitch.odb
	$(call check_floorplan,wmb_bank,$(ROOT)/flow/settings/wmb_bank.tcl,$(BANK_RESULTS)/5_stitch.def,$(BANK_RESULTS)/scan_chains.txt)

ci-check-floorplan-bad: check-floorplan-bad
