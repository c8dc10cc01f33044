# Layout flow through placement

ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build
FLOW := $(ROOT)/flow
ifndef PNR
include $(ROOT)/tools/pnr.mk
endif
PICTURE_TOOL ?= openroad -no_splash -exit

BANK_NETLIST ?= $(BUILD)/wmb_bank/synth/wmb_bank.v
BANK_SDC ?= $(ROOT)/constraints/wmb_bank.func.sdc
BANK_RESULTS ?= $(BUILD)/wmb_bank/pnr
TOP_NETLIST ?= $(BUILD)/wmb_top/synth/wmb_top.v
TOP_SDC ?= $(ROOT)/constraints/wmb_top.func.sdc
TOP_RESULTS ?= $(BUILD)/wmb_top/pnr

FLOW_COMMON := $(FLOW)/load.tcl $(wildcard $(PNR_HOOKS)/*.tcl)

.PHONY: floorplan-bank place-bank global-bank views-bank floorplan-top place-top global-top route-top place images ci-place-bank FORCE
.DELETE_ON_ERROR:

# Rewrite a stage's input sums only when their content changes, so that dates never rerun a stage.
# $(1) sum file, $(2) input files, $(3) words that also count
define write_sums
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1:.sum=)) changed"; fi
endef

# Run one stage in the router. $(1) results folder, $(2) level, $(3) stage script, $(4) previous database or empty,
# $(5) more variables
define run_stage
	cd $(1) && env FLOW_DIR=$(FLOW) LEVEL=$(2) RESULTS=$(1) HOOKS=$(PNR_HOOKS) PNR_THREADS=$(PNR_THREADS) \
	  NETLIST=$(NETLIST_$(2)) SDC=$(SDC_$(2)) BLOCK_VIEWS=$(BANK_RESULTS)/views $(if $(4),DB_IN=$(4)) $(5) \
	  $(PNR) $(FLOW)/$(3).tcl > $(1)/$(3)$(if $(5),_$(subst =,_,$(firstword $(5)))).log 2>&1 \
	  || { tail -20 $(1)/$(3)$(if $(5),_$(subst =,_,$(firstword $(5)))).log; exit 1; }
endef

NETLIST_wmb_bank = $(BANK_NETLIST)
SDC_wmb_bank = $(BANK_SDC)
NETLIST_wmb_top = $(TOP_NETLIST)
SDC_wmb_top = $(TOP_SDC)

# Stages of one level. $(1) level, $(2) results folder, $(3) settings, $(4) short name, $(5) more inputs
define level_stages
$(2)/1_floorplan.sum: $$(NETLIST_$(1)) $$(SDC_$(1)) $(5) FORCE
	$$(call write_sums,$$@,$(FLOW)/$(4)_floorplan.tcl $(FLOW)/memory_row.tcl $(FLOW_COMMON) $(3) $$(NETLIST_$(1)) $$(SDC_$(1)) $(5),$(PNR))
$(2)/1_floorplan.odb: $(2)/1_floorplan.sum
	$$(call run_stage,$(2),$(1),$(4)_floorplan)
$(2)/2_scan.sum: $(2)/1_floorplan.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/scan_swap.tcl $(FLOW_COMMON) $(3) $$(SDC_$(1)) $(5) $(2)/1_floorplan.odb,$(PNR))
$(2)/2_scan.odb: $(2)/2_scan.sum
	$$(call run_stage,$(2),$(1),scan_swap,$(2)/1_floorplan.odb)
$(2)/3_grid.sum: $(2)/2_scan.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/$(4)_grid.tcl $(FLOW_COMMON) $(3) $$(SDC_$(1)) $(5) $(2)/2_scan.odb,$(PNR))
$(2)/3_grid.odb: $(2)/3_grid.sum
	$$(call run_stage,$(2),$(1),$(4)_grid,$(2)/2_scan.odb)
$(2)/4_global.sum: $(2)/3_grid.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/global_place.tcl $(FLOW)/$(4)_pins.tcl $(FLOW_COMMON) $(3) $$(SDC_$(1)) $(5) $(2)/3_grid.odb,$(PNR))
$(2)/4_global.odb: $(2)/4_global.sum
	$$(call run_stage,$(2),$(1),global_place,$(2)/3_grid.odb)
$(2)/5_stitch.sum: $(2)/4_global.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/scan_stitch.tcl $(FLOW_COMMON) $(3) $$(SDC_$(1)) $(5) $(2)/4_global.odb,$(PNR))
$(2)/5_stitch.odb: $(2)/5_stitch.sum
	$$(call run_stage,$(2),$(1),scan_stitch,$(2)/4_global.odb)
$(2)/6_detail.sum: $(2)/5_stitch.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/detail_place.tcl $(FLOW)/report.tcl $(FLOW_COMMON) $(3) $$(SDC_$(1)) $(5) $(2)/5_stitch.odb,$(PNR))
$(2)/6_detail.odb: $(2)/6_detail.sum
	$$(call run_stage,$(2),$(1),detail_place,$(2)/5_stitch.odb)
endef

$(eval $(call level_stages,wmb_bank,$(BANK_RESULTS),$(FLOW)/settings/wmb_bank.tcl,bank))
TOP_BLOCK_VIEWS = $(BANK_RESULTS)/views/wmb_bank.lef $(BANK_RESULTS)/views/wmb_bank_SS.lib
$(eval $(call level_stages,wmb_top,$(TOP_RESULTS),$(FLOW)/settings/wmb_top.tcl,top,$(TOP_BLOCK_VIEWS)))

# Partition views for the top, each timing model from a run with its corner alone loaded
VIEW_CORNERS := SS FF TT
$(BANK_RESULTS)/views/wmb_bank.sum: $(BANK_RESULTS)/6_detail.odb FORCE
	$(call write_sums,$@,$(FLOW)/views.tcl $(FLOW_COMMON) $(FLOW)/settings/wmb_bank.tcl $(BANK_SDC) $(BANK_RESULTS)/6_detail.odb,$(PNR))
$(BANK_RESULTS)/views/wmb_bank.lef: $(BANK_RESULTS)/views/wmb_bank.sum
	$(call run_stage,$(BANK_RESULTS),wmb_bank,views,$(BANK_RESULTS)/6_detail.odb,VIEW=lef)
$(BANK_RESULTS)/views/wmb_bank_%.lib: $(BANK_RESULTS)/views/wmb_bank.sum
	$(call run_stage,$(BANK_RESULTS),wmb_bank,views,$(BANK_RESULTS)/6_detail.odb,VIEW=$* CORNER=$*)

# First global route of the top, for the strip's congestion at the memory row
$(TOP_RESULTS)/7_route.sum: $(TOP_RESULTS)/6_detail.odb FORCE
	$(call write_sums,$@,$(FLOW)/global_route.tcl $(FLOW_COMMON) $(FLOW)/settings/wmb_top.tcl $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_RESULTS)/6_detail.odb,$(PNR))
$(TOP_RESULTS)/7_route.odb: $(TOP_RESULTS)/7_route.sum
	$(call run_stage,$(TOP_RESULTS),wmb_top,global_route,$(TOP_RESULTS)/6_detail.odb)

floorplan-bank: $(BANK_RESULTS)/1_floorplan.odb
global-bank: $(BANK_RESULTS)/4_global.odb
place-bank: $(BANK_RESULTS)/6_detail.odb
views-bank: $(BANK_RESULTS)/views/wmb_bank.lef $(VIEW_CORNERS:%=$(BANK_RESULTS)/views/wmb_bank_%.lib)
floorplan-top: $(TOP_RESULTS)/1_floorplan.odb
global-top: $(TOP_RESULTS)/4_global.odb
place-top: views-bank $(TOP_RESULTS)/6_detail.odb
route-top: $(TOP_RESULTS)/7_route.odb
place: place-bank place-top

# CI takes the partition through global placement and chain stitching
ci-place-bank: $(BANK_RESULTS)/5_stitch.odb

# Pictures of the placed levels. $(1) DEF, $(2) picture, $(3) partition LEFs, $(4) display items left out, $(5) width
define picture
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(5) BLOCK_LEFS="$(3)" \
	  PICTURE_HIDE="$(4)" $(PICTURE_TOOL) $(FLOW)/picture.tcl > $(dir $(1))picture.log 2>&1 \
	  || { tail -5 $(dir $(1))picture.log; exit 1; }
endef

images: $(BANK_RESULTS)/6_detail.odb $(TOP_RESULTS)/6_detail.odb
	$(call picture,$(BANK_RESULTS)/6_detail.def,$(ROOT)/doc/img/wmb_bank.png,,Layers/M1 Layers/M2 Layers/M3 Layers/M4 Nets/Power Nets/Ground,700)
	$(call picture,$(TOP_RESULTS)/6_detail.def,$(ROOT)/doc/img/wmb_top.png,$(BANK_RESULTS)/views/wmb_bank.lef,Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Nets/Power Nets/Ground,900)
