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

# IR drop maps of both levels and workloads, from the sign-off runs
IR_MAP_PYTHON ?= python3
IR_MAP_SIGNOFF ?= $(BUILD)/signoff
IR_MAP_BANK_FUNC ?= $(IR_MAP_SIGNOFF)/wmb_bank
IR_MAP_BANK_SHIFT ?= $(IR_MAP_SIGNOFF)/wmb_bank-shift
IR_MAP_TOP_FUNC ?= $(IR_MAP_SIGNOFF)/wmb_top
IR_MAP_TOP_SHIFT ?= $(IR_MAP_SIGNOFF)/wmb_top-shift
IR_MAP_IMAGES := $(ROOT)/doc/img
IR_MAP = $(IR_MAP_PYTHON) $(ROOT)/scripts/ir_map.py
IR_MAP_BAD := $(BUILD)/ir-maps/missing-csv

.PHONY: ir-maps ir-maps-bad

ir-maps:
	@mkdir -p $(IR_MAP_IMAGES)
	$(IR_MAP) $(IR_MAP_BANK_FUNC) $(IR_MAP_IMAGES)/ir_wmb_bank_func.png
	$(IR_MAP) $(IR_MAP_BANK_SHIFT) $(IR_MAP_IMAGES)/ir_wmb_bank_shift.png
	$(IR_MAP) $(IR_MAP_TOP_FUNC) $(IR_MAP_IMAGES)/ir_wmb_top_func.png
	$(IR_MAP) $(IR_MAP_TOP_SHIFT) $(IR_MAP_IMAGES)/ir_wmb_top_shift.png

# The script must refuse a run folder whose VSS table is missing. The folder links to the partition's
# functional run without that one file.
ir-maps-bad:
	@rm -rf $(IR_MAP_BAD)
	@mkdir -p $(IR_MAP_BAD)/ir $(IR_MAP_BAD)/layout
	@ln -s $(abspath $(IR_MAP_BANK_FUNC))/report.json $(IR_MAP_BAD)/report.json
	@ln -s $(abspath $(IR_MAP_BANK_FUNC))/layout/final.def $(IR_MAP_BAD)/layout/final.def
	@ln -s $(abspath $(IR_MAP_BANK_FUNC))/ir/VDD.voltage.csv $(IR_MAP_BAD)/ir/VDD.voltage.csv
	@if $(IR_MAP) $(IR_MAP_BAD) $(IR_MAP_BAD)/map.png > $(IR_MAP_BAD)/map.log 2>&1; then \
	  cat $(IR_MAP_BAD)/map.log; echo "FAIL ir-maps-bad: the map was drawn without the VSS table"; exit 1; \
	fi
	@grep '^FAIL' $(IR_MAP_BAD)/map.log
	@grep -q '^FAIL ir map: cannot read .*/ir/VSS.voltage.csv' $(IR_MAP_BAD)/map.log \
	  || { echo "FAIL ir-maps-bad: rejected, but not for the missing VSS table"; exit 1; }
	@test ! -e $(IR_MAP_BAD)/map.png || { echo "FAIL ir-maps-bad: a picture was left behind"; exit 1; }
	@echo "ir-maps-bad: the missing VSS table was rejected, as expected"

# Chain and phase description of the whole top, kept in doc/ as well
SCAN_DESCRIPTION_PYTHON ?= python3
SCAN_DESCRIPTION_TOP_NETLIST ?= $(TOP_RESULTS)/12_final.v
SCAN_DESCRIPTION_BANK_NETLIST ?= $(BANK_RESULTS)/12_final.v
SCAN_DESCRIPTION_BAD := $(BUILD)/targets/scan-description

.PHONY: scan-description scan-description-bad

# $(1) partition chains, $(2) top chains, $(3) output
define scan_description
	$(SCAN_DESCRIPTION_PYTHON) $(ROOT)/scripts/scan_description.py --bank $(1) --top $(2) \
	  --sdc $(ROOT)/constraints/wmb_top.shift.sdc --top-netlist $(SCAN_DESCRIPTION_TOP_NETLIST) \
	  --bank-netlist $(SCAN_DESCRIPTION_BANK_NETLIST) --out $(3)
endef

scan-description:
	@$(call scan_description,$(BANK_RESULTS)/scan_chains.txt,$(TOP_RESULTS)/scan_chains.txt,$(TOP_RESULTS)/scan_description.txt)
	@cp $(TOP_RESULTS)/scan_description.txt $(ROOT)/doc/scan_description.txt
	@echo "scan description: copied to doc/scan_description.txt"

# $(1) case, $(2) partition chains, $(3) top chains, $(4) the reason that the script must give
define scan_description_reject
	@echo "=== bad input: $(1)"
	@if $(call scan_description,$(2),$(3),$(SCAN_DESCRIPTION_BAD)/$(1).txt) > $(SCAN_DESCRIPTION_BAD)/$(1).log 2>&1; then \
	  cat $(SCAN_DESCRIPTION_BAD)/$(1).log; echo "FAIL scan description: $(1) passed"; exit 1; \
	fi
	@grep '^FAIL' $(SCAN_DESCRIPTION_BAD)/$(1).log
	@grep -qE '^FAIL scan description: .*$(4)' $(SCAN_DESCRIPTION_BAD)/$(1).log \
	  || { echo "FAIL scan description: $(1) rejected, but not for '$(4)'"; exit 1; }
	@echo "rejected, as expected"
endef

# Drop the last flop line of partition chain 3, count 19 chains in a header of 20, add a line of an unknown
# kind, and name a missing file
scan-description-bad:
	@rm -rf $(SCAN_DESCRIPTION_BAD)
	@mkdir -p $(SCAN_DESCRIPTION_BAD)
	@awk '$$1 == "flop" && $$2 == 3 { last = NR } { lines[NR] = $$0 } \
	  END { if (!last) exit 1; for (n = 1; n <= NR; n++) if (n != last) print lines[n] }' \
	  $(BANK_RESULTS)/scan_chains.txt > $(SCAN_DESCRIPTION_BAD)/bank_short_chain.txt
	$(call scan_description_reject,short-chain,$(SCAN_DESCRIPTION_BAD)/bank_short_chain.txt,$(TOP_RESULTS)/scan_chains.txt,chain 3 gives length [0-9]+ and lists [0-9]+ flops)
	@sed 's/^chains 19$$/chains 20/' $(TOP_RESULTS)/scan_chains.txt > $(SCAN_DESCRIPTION_BAD)/top_chain_count.txt
	$(call scan_description_reject,chain-count,$(BANK_RESULTS)/scan_chains.txt,$(SCAN_DESCRIPTION_BAD)/top_chain_count.txt,the header gives 20 chains and the file lists 19)
	@{ cat $(TOP_RESULTS)/scan_chains.txt; echo 'lockup 64 12 {u_scan_lockup}'; } > $(SCAN_DESCRIPTION_BAD)/top_unknown_line.txt
	$(call scan_description_reject,unknown-line,$(BANK_RESULTS)/scan_chains.txt,$(SCAN_DESCRIPTION_BAD)/top_unknown_line.txt,:[0-9]+: cannot parse .lockup 64 12 )
	$(call scan_description_reject,missing,$(SCAN_DESCRIPTION_BAD)/missing.txt,$(TOP_RESULTS)/scan_chains.txt,cannot read the chain description)
	@echo "scan-description-bad: every bad input rejected"

# Standalone views: each level's view files alone in a fresh timing session, every mode at SS and FF
VIEW_CHECK_TOOL ?= sta -no_splash -exit
VIEW_CHECK_CORNERS := SS FF
VIEW_CHECK_LOGS := $(BUILD)/view_check
VIEW_CHECK_FILES := $(VIEW_MODES:%=$(BANK_VIEWS)/wmb_bank.%.sdc) $(VIEW_CHECK_CORNERS:%=$(BANK_VIEWS)/wmb_bank_%.spef) \
  $(VIEW_CHECK_CORNERS:%=$(BANK_VIEWS)/wmb_bank_%.lib) $(BANK_VIEWS)/wmb_bank.v \
  $(VIEW_MODES:%=$(TOP_VIEWS)/wmb_top.%.sdc) $(VIEW_CHECK_CORNERS:%=$(TOP_VIEWS)/wmb_top_%.spef) $(TOP_VIEWS)/wmb_top.v

# Top timing models alone in a fresh timing session: the kit's buffers of the corner, the model as the one
# cell of a small wrapper, clk at the mode's period, and the scan arcs from clk timed. The periods are
# those of the mode's constraints.
MODEL_CHECK_WRAPPER := $(ROOT)/scripts/model_wrapper.v
MODEL_CHECK_LOGS := $(BUILD)/model_check
MODEL_CHECK_SHIFT_ARCS := scan_in scan_out scan_clk_out scan_en scan_mode
MODEL_CHECK_FUNC_ARCS := scan_in scan_out
MODEL_CHECK_SHIFT_MODELS := $(VIEW_CORNERS:%=$(TOP_VIEWS)/wmb_top_shift_%.lib)
MODEL_CHECK_FUNC_MODELS := $(VIEW_CORNERS:%=$(TOP_VIEWS)/wmb_top_%.lib)

.PHONY: check-models check-models-bad

# $(1) model, $(2) corner, $(3) clk period in ps, $(4) ring_clk period in ps or empty, $(5) port groups
# whose every pin must have its arcs, $(6) log name
define model_check
	{ env CHECK_MODEL=$(1) CHECK_CORNER=$(2) CHECK_PERIOD=$(3) CHECK_RING_PERIOD=$(4) CHECK_ARCS="$(5)" \
	  CHECK_WRAPPER=$(MODEL_CHECK_WRAPPER) $(VIEW_CHECK_TOOL) $(ROOT)/scripts/model_check.tcl > $(MODEL_CHECK_LOGS)/$(6).log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(MODEL_CHECK_LOGS)/$(6).log; test $$status -eq 0; }
endef

check-models: $(MODEL_CHECK_SHIFT_MODELS) $(MODEL_CHECK_FUNC_MODELS)
	@mkdir -p $(MODEL_CHECK_LOGS)
	@failed=0; \
	$(foreach corner,$(VIEW_CORNERS), \
	  $(call model_check,$(TOP_VIEWS)/wmb_top_shift_$(corner).lib,$(corner),1000,,$(MODEL_CHECK_SHIFT_ARCS),wmb_top_shift_$(corner)) || failed=1; \
	  $(call model_check,$(TOP_VIEWS)/wmb_top_$(corner).lib,$(corner),833.3,10000,$(MODEL_CHECK_FUNC_ARCS),wmb_top_$(corner)) || failed=1;) \
	exit $$failed

# The check must fail on the functional model read as a shift model, which has no arcs for the forwarded
# clocks, scan_en and scan_mode, and on a shift model cut short
check-models-bad: $(TOP_VIEWS)/wmb_top_SS.lib $(TOP_VIEWS)/wmb_top_shift_SS.lib
	@mkdir -p $(MODEL_CHECK_LOGS)
	@echo "=== bad input: functional model as a shift model"
	@if $(call model_check,$(TOP_VIEWS)/wmb_top_SS.lib,SS,1000,,$(MODEL_CHECK_SHIFT_ARCS),bad_functional_SS); then \
	  echo "FAIL check-models-bad: the functional model passed as a shift model"; exit 1; fi
	@grep -q '^FAIL model check .*scan_clk_out pins lack their arcs' $(MODEL_CHECK_LOGS)/bad_functional_SS.log \
	  || { echo "FAIL check-models-bad: rejected, but not for the forwarded clocks"; exit 1; }
	@echo "=== bad input: shift model cut short"
	@head -c 3000000 $(TOP_VIEWS)/wmb_top_shift_SS.lib > $(MODEL_CHECK_LOGS)/truncated_SS.lib
	@if $(call model_check,$(MODEL_CHECK_LOGS)/truncated_SS.lib,SS,1000,,$(MODEL_CHECK_SHIFT_ARCS),bad_truncated_SS); then \
	  echo "FAIL check-models-bad: a model cut short passed"; exit 1; fi
	@grep -q '^FAIL model check .*cannot read the model' $(MODEL_CHECK_LOGS)/bad_truncated_SS.log \
	  || { echo "FAIL check-models-bad: rejected, but not as unreadable"; exit 1; }
	@echo "check-models-bad: both bad models rejected, as expected"

.PHONY: check-views check-views-bad

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) partition models with CORNER for the corner, $(6) log name
define view_check
	{ env CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_VIEWS=$(BUILD)/$(1)/pnr/views CHECK_SDC=$(4) \
	  CHECK_BLOCK_LIBS="$(5)" $(VIEW_CHECK_TOOL) $(ROOT)/scripts/view_check.tcl > $(VIEW_CHECK_LOGS)/$(6).log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(VIEW_CHECK_LOGS)/$(6).log; test $$status -eq 0; }
endef

# Every view session, then the top's timing models, each in a session of its own
check-views: $(VIEW_CHECK_FILES) $(MODEL_CHECK_SHIFT_MODELS) $(MODEL_CHECK_FUNC_MODELS)
	@mkdir -p $(VIEW_CHECK_LOGS) $(MODEL_CHECK_LOGS)
	@failed=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS), \
	  $(call view_check,wmb_bank,$(mode),$(corner),$(BANK_VIEWS)/wmb_bank.$(mode).sdc,,wmb_bank_$(mode)_$(corner)) || failed=1; \
	  $(call view_check,wmb_top,$(mode),$(corner),$(TOP_VIEWS)/wmb_top.$(mode).sdc,$(BANK_VIEWS)/wmb_bank_CORNER.lib,wmb_top_$(mode)_$(corner)) || failed=1;)) \
	$(foreach corner,$(VIEW_CORNERS), \
	  $(call model_check,$(TOP_VIEWS)/wmb_top_shift_$(corner).lib,$(corner),1000,,$(MODEL_CHECK_SHIFT_ARCS),wmb_top_shift_$(corner)) || failed=1; \
	  $(call model_check,$(TOP_VIEWS)/wmb_top_$(corner).lib,$(corner),833.3,10000,$(MODEL_CHECK_FUNC_ARCS),wmb_top_$(corner)) || failed=1;) \
	exit $$failed

# The check must fail on the project's own constraints, which source the reference-pin helper
check-views-bad: $(VIEW_CHECK_FILES)
	@mkdir -p $(VIEW_CHECK_LOGS)
	@if $(call view_check,wmb_top,func,SS,$(ROOT)/constraints/wmb_top.func.sdc,$(BANK_VIEWS)/wmb_bank_CORNER.lib,bad_wmb_top_func_SS); then \
	  echo "view check passed the unresolved constraints"; exit 1; \
	else \
	  grep -q 'names .* files outside the views' $(VIEW_CHECK_LOGS)/bad_wmb_top_func_SS.log && echo "view check rejected the unresolved constraints, as expected"; \
	fi

# Where hold repair spends its cells: each level's hold cells sorted by the pin that they pad (a diagnosis,
# not a target; the hold-buffer area target is targets-cells-*)
.PHONY: hold-cells
hold-cells:
	$(PYTHON_EXE) $(ROOT)/scripts/hold_cells_by_pin.py $(BANK_RESULTS)/12_final.v
	$(PYTHON_EXE) $(ROOT)/scripts/hold_cells_by_pin.py $(TOP_RESULTS)/12_final.v
