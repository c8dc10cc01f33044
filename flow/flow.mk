# Layout flow

ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build
FLOW := $(ROOT)/flow
ifndef PNR
include $(ROOT)/tools/pnr.mk
endif
PICTURE_TOOL ?= openroad -no_splash -exit
PYTHON_EXE ?= python3

BANK_NETLIST ?= $(BUILD)/wmb_bank/synth/wmb_bank.v
BANK_SDC ?= $(ROOT)/constraints/wmb_bank.func.sdc
BANK_SHIFT_SDC ?= $(ROOT)/constraints/wmb_bank.shift.sdc
BANK_RESULTS ?= $(BUILD)/wmb_bank/pnr
TOP_NETLIST ?= $(BUILD)/wmb_top/synth/wmb_top.v
TOP_SDC ?= $(ROOT)/constraints/wmb_top.func.sdc
TOP_SHIFT_SDC ?= $(ROOT)/constraints/wmb_top.shift.sdc
TOP_RESULTS ?= $(BUILD)/wmb_top/pnr

FLOW_COMMON := $(FLOW)/load.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
# Each level's common inputs, with the hooks of its own folder. The ECO's own hook is read by the ECO
# stage alone, and counts among its inputs only.
ECO_HOOK_wmb_top := $(PNR_HOOKS_wmb_top)/eco_options.tcl
FLOW_COMMON_wmb_bank := $(FLOW_COMMON) $(if $(filter-out $(PNR_HOOKS),$(PNR_HOOKS_wmb_bank)),$(wildcard $(PNR_HOOKS_wmb_bank)/*.tcl))
FLOW_COMMON_wmb_top := $(FLOW_COMMON) $(if $(filter-out $(PNR_HOOKS),$(PNR_HOOKS_wmb_top)),$(filter-out $(ECO_HOOK_wmb_top),$(wildcard $(PNR_HOOKS_wmb_top)/*.tcl)))

.PHONY: floorplan-bank place-bank cts-bank groute-bank route-bank final-bank eco-top gds-bank lef-bank lib-bank spef-bank sdc-bank \
        netlist-bank handoff-bank global-bank views-bank image-bank image-top floorplan-top place-top global-top congestion-top congestion-map-top \
        cts-top groute-top route-top final-top gds-top place images ci-place-bank FORCE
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
	cd $(1) && env FLOW_DIR=$(FLOW) LEVEL=$(2) RESULTS=$(1) HOOKS=$(PNR_HOOKS_$(2)) PNR_THREADS=$(PNR_THREADS) \
	  NETLIST=$(NETLIST_$(2)) SDC=$(SDC_$(2)) MODE_SDCS="$(MODE_SDCS_$(2))" BLOCK_VIEWS=$(BANK_RESULTS)/views $(if $(4),DB_IN=$(4)) $(5) \
	  $(PNR) $(FLOW)/$(3).tcl > $(1)/$(3)$(if $(5),_$(subst =,_,$(firstword $(5)))).log 2>&1 \
	  || { tail -20 $(1)/$(3)$(if $(5),_$(subst =,_,$(firstword $(5)))).log; exit 1; }
endef

NETLIST_wmb_bank = $(BANK_NETLIST)
SDC_wmb_bank = $(BANK_SDC)
MODE_SDCS_wmb_bank = func $(BANK_SDC) shift $(BANK_SHIFT_SDC)
NETLIST_wmb_top = $(TOP_NETLIST)
SDC_wmb_top = $(TOP_SDC)
MODE_SDCS_wmb_top = func $(TOP_SDC) shift $(TOP_SHIFT_SDC)

# Stages of one level. $(1) level, $(2) results folder, $(3) settings, $(4) short name, $(5) more inputs
define level_stages
$(2)/1_floorplan.sum: $$(NETLIST_$(1)) $$(SDC_$(1)) $(5) FORCE
	$$(call write_sums,$$@,$(FLOW)/$(4)_floorplan.tcl $(FLOW)/memory_row.tcl $(FLOW_COMMON_$(1)) $(3) $$(NETLIST_$(1)) $$(SDC_$(1)) $(5),$(PNR))
$(2)/1_floorplan.odb: $(2)/1_floorplan.sum
	$$(call run_stage,$(2),$(1),$(4)_floorplan)
$(2)/2_scan.sum: $(2)/1_floorplan.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/scan_swap.tcl $(FLOW_COMMON_$(1)) $(3) $$(SDC_$(1)) $(5) $(2)/1_floorplan.odb,$(PNR))
$(2)/2_scan.odb: $(2)/2_scan.sum
	$$(call run_stage,$(2),$(1),scan_swap,$(2)/1_floorplan.odb)
$(2)/3_grid.sum: $(2)/2_scan.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/$(4)_grid.tcl $(FLOW_COMMON_$(1)) $(3) $$(SDC_$(1)) $(5) $(2)/2_scan.odb,$(PNR))
$(2)/3_grid.odb: $(2)/3_grid.sum
	$$(call run_stage,$(2),$(1),$(4)_grid,$(2)/2_scan.odb)
$(2)/4_global.sum: $(2)/3_grid.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/global_place.tcl $(FLOW)/$(4)_pins.tcl $(FLOW_COMMON_$(1)) $(3) $$(SDC_$(1)) $(5) $(2)/3_grid.odb,$(PNR))
$(2)/4_global.odb: $(2)/4_global.sum
	$$(call run_stage,$(2),$(1),global_place,$(2)/3_grid.odb)
$(2)/5_stitch.sum: $(2)/4_global.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/scan_stitch.tcl $(FLOW_COMMON_$(1)) $(3) $$(SDC_$(1)) $(5) $(2)/4_global.odb,$(PNR))
$(2)/5_stitch.odb: $(2)/5_stitch.sum
	$$(call run_stage,$(2),$(1),scan_stitch,$(2)/4_global.odb)
$(2)/6_detail.sum: $(2)/5_stitch.odb FORCE
	$$(call write_sums,$$@,$(FLOW)/detail_place.tcl $(FLOW)/report.tcl $(FLOW_COMMON_$(1)) $(3) $$(SDC_$(1)) $(5) $(2)/5_stitch.odb,$(PNR))
$(2)/6_detail.odb: $(2)/6_detail.sum
	$$(call run_stage,$(2),$(1),detail_place,$(2)/5_stitch.odb)
endef

$(eval $(call level_stages,wmb_bank,$(BANK_RESULTS),$(FLOW)/settings/wmb_bank.tcl,bank))
TOP_BLOCK_VIEWS = $(BANK_RESULTS)/views/wmb_bank.lef $(BANK_RESULTS)/views/wmb_bank_SS.lib
$(eval $(call level_stages,wmb_top,$(TOP_RESULTS),$(FLOW)/settings/wmb_top.tcl,top,$(TOP_BLOCK_VIEWS)))

# Stages from the clock tree to the final database, timed in every mode. $(1) results folder, $(2) level,
# $(3) database, $(4) stage script, $(5) previous database, $(6) more inputs, each also made first, so that a
# partition view of any corner is brought up to date before a top stage reads it
define routed_stage
$(1)/$(3).sum: $(1)/$(5).odb $(6) FORCE
	$$(call write_sums,$$@,$(FLOW)/$(4).tcl $(FLOW_COMMON_$(2)) $(FLOW)/settings/$(2).tcl $$(filter-out func shift,$$(MODE_SDCS_$(2))) $(6) $(1)/$(5).odb,$(PNR))
$(1)/$(3).odb: $(1)/$(3).sum
	$$(call run_stage,$(1),$(2),$(4),$(1)/$(5).odb)
endef

$(eval $(call routed_stage,$(BANK_RESULTS),wmb_bank,7_cts,clock_tree,6_detail))
$(eval $(call routed_stage,$(BANK_RESULTS),wmb_bank,8_cts_repair,clock_repair,7_cts,$(FLOW)/report.tcl))
$(eval $(call routed_stage,$(BANK_RESULTS),wmb_bank,9_groute,route_global,8_cts_repair))
$(eval $(call routed_stage,$(BANK_RESULTS),wmb_bank,10_droute,route_detail,9_groute))
$(eval $(call routed_stage,$(BANK_RESULTS),wmb_bank,11_route_repair,route_repair,10_droute,$(FLOW)/extract.tcl))
$(eval $(call routed_stage,$(BANK_RESULTS),wmb_bank,12_final,final,11_route_repair,$(FLOW)/report.tcl $(FLOW)/extract.tcl))

# Partition views for the top and the hand-off, each timing model and SPEF from a session with its corner
# alone loaded. Set BANK_VIEW_DB to the placed database for an early abstract.
VIEW_CORNERS := SS FF TT
VIEW_MODES := func shift
BANK_VIEW_DB ?= $(BANK_RESULTS)/12_final.odb
BANK_VIEWS := $(BANK_RESULTS)/views
$(BANK_VIEWS)/wmb_bank.sum: $(BANK_VIEW_DB) FORCE
	$(call write_sums,$@,$(FLOW)/views.tcl $(FLOW)/extract.tcl $(FLOW_COMMON) $(FLOW)/settings/wmb_bank.tcl $(BANK_SDC) $(BANK_SHIFT_SDC) $(BANK_VIEW_DB),$(PNR))
$(BANK_VIEWS)/wmb_bank.lef: $(BANK_VIEWS)/wmb_bank.sum
	$(call run_stage,$(BANK_RESULTS),wmb_bank,views,$(BANK_VIEW_DB),VIEW=lef)
$(BANK_VIEWS)/wmb_bank_%.lib: $(BANK_VIEWS)/wmb_bank.sum
	$(call run_stage,$(BANK_RESULTS),wmb_bank,views,$(BANK_VIEW_DB),VIEW=$* CORNER=$*)
$(BANK_VIEWS)/wmb_bank_%.spef: $(BANK_VIEWS)/wmb_bank_%.lib
	@test -s $@ || { echo "no SPEF beside $<"; exit 1; }
$(BANK_VIEWS)/wmb_bank.%.sdc: $(BANK_VIEWS)/wmb_bank.sum
	$(call run_stage,$(BANK_RESULTS),wmb_bank,views,$(BANK_VIEW_DB),VIEW=$*)
$(BANK_VIEWS)/wmb_bank.v: $(BANK_RESULTS)/12_final.odb
	@mkdir -p $(BANK_VIEWS)
	cp $(BANK_RESULTS)/12_final.v $@

# GDS by the layout viewer's stream merge. The memory model has no layout, so its cell may stay empty.
BANK_GDS := $(BANK_RESULTS)/wmb_bank.gds
GDS_ALLOW_EMPTY := fakeregfile_.*
$(BANK_RESULTS)/gds.sum: $(BANK_RESULTS)/12_final.odb FORCE
	$(call write_sums,$@,$(FLOW)/gds.py $(BANK_RESULTS)/12_final.def,$(PYTHON_EXE) $(GDS_ALLOW_EMPTY))
$(BANK_GDS): $(BANK_RESULTS)/gds.sum
	cd $(BANK_RESULTS) && GDS_DEF=$(BANK_RESULTS)/12_final.def GDS_OUT=$@ GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PYTHON_EXE) $(FLOW)/gds.py > $(BANK_RESULTS)/gds.log 2>&1 \
	  || { tail -20 $(BANK_RESULTS)/gds.log; exit 1; }

# First global route of the top, for the strip's congestion at the memory row
$(TOP_RESULTS)/7_route.sum: $(TOP_RESULTS)/6_detail.odb FORCE
	$(call write_sums,$@,$(FLOW)/global_route.tcl $(FLOW_COMMON_wmb_top) $(FLOW)/settings/wmb_top.tcl $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_RESULTS)/6_detail.odb,$(PNR))
$(TOP_RESULTS)/7_route.odb: $(TOP_RESULTS)/7_route.sum
	$(call run_stage,$(TOP_RESULTS),wmb_top,global_route,$(TOP_RESULTS)/6_detail.odb)

# Top stages from the clock tree to the final database, timed with the partition's views of every corner
TOP_CORNER_VIEWS = $(BANK_RESULTS)/views/wmb_bank.lef $(VIEW_CORNERS:%=$(BANK_RESULTS)/views/wmb_bank_%.lib)
$(eval $(call routed_stage,$(TOP_RESULTS),wmb_top,7_cts,clock_tree,6_detail,$(FLOW)/memory_row.tcl $(TOP_CORNER_VIEWS)))
$(eval $(call routed_stage,$(TOP_RESULTS),wmb_top,8_cts_repair,clock_repair,7_cts,$(FLOW)/top_clocks.tcl $(FLOW)/array_hold.tcl $(FLOW)/report.tcl $(TOP_CORNER_VIEWS)))
$(eval $(call routed_stage,$(TOP_RESULTS),wmb_top,9_groute,route_global,8_cts_repair,$(TOP_CORNER_VIEWS)))
$(eval $(call routed_stage,$(TOP_RESULTS),wmb_top,10_droute,route_detail,9_groute,$(TOP_CORNER_VIEWS)))
$(eval $(call routed_stage,$(TOP_RESULTS),wmb_top,11_route_repair,route_repair,10_droute,$(FLOW)/extract.tcl $(TOP_CORNER_VIEWS)))
# The top's last misses are mended by an ECO on the routed database before the final stage
$(eval $(call routed_stage,$(TOP_RESULTS),wmb_top,11_eco,eco,11_route_repair,$(FLOW)/extract.tcl $(FLOW)/array_hold.tcl $(wildcard $(ECO_HOOK_wmb_top)) $(TOP_CORNER_VIEWS)))
$(eval $(call routed_stage,$(TOP_RESULTS),wmb_top,12_final,final,11_eco,$(FLOW)/report.tcl $(FLOW)/extract.tcl $(TOP_CORNER_VIEWS)))

# Top GDS, with the partition's own GDS in place of its abstract. $(1) GDS, $(2) DEF, $(3) sum file
define top_gds
$(3): $(2:.def=.odb) $(BANK_GDS) FORCE
	$$(call write_sums,$$@,$(FLOW)/gds.py $(2) $(BANK_GDS) $(BANK_VIEWS)/wmb_bank.lef,$(PYTHON_EXE) $(GDS_ALLOW_EMPTY))
$(1): $(3)
	cd $(TOP_RESULTS) && GDS_DEF=$(2) GDS_OUT=$$@ GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  GDS_BLOCK_LEFS=$(BANK_VIEWS)/wmb_bank.lef GDS_BLOCKS=$(BANK_GDS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PYTHON_EXE) $(FLOW)/gds.py > $(3:.sum=.log) 2>&1 \
	  || { tail -20 $(3:.sum=.log); exit 1; }
endef
TOP_FINAL := $(TOP_RESULTS)/12_final
TOP_GDS := $(TOP_RESULTS)/wmb_top.gds
$(eval $(call top_gds,$(TOP_GDS),$(TOP_FINAL).def,$(TOP_RESULTS)/gds.sum))

floorplan-bank: $(BANK_RESULTS)/1_floorplan.odb
global-bank: $(BANK_RESULTS)/4_global.odb
place-bank: $(BANK_RESULTS)/6_detail.odb
cts-bank: $(BANK_RESULTS)/8_cts_repair.odb
groute-bank: $(BANK_RESULTS)/9_groute.odb
route-bank: $(BANK_RESULTS)/11_route_repair.odb
final-bank: $(BANK_RESULTS)/12_final.odb
gds-bank: $(BANK_GDS)
lef-bank: $(BANK_VIEWS)/wmb_bank.lef
lib-bank: $(VIEW_CORNERS:%=$(BANK_VIEWS)/wmb_bank_%.lib)
spef-bank: $(VIEW_CORNERS:%=$(BANK_VIEWS)/wmb_bank_%.spef)
sdc-bank: $(VIEW_MODES:%=$(BANK_VIEWS)/wmb_bank.%.sdc)
netlist-bank: $(BANK_VIEWS)/wmb_bank.v
views-bank: lef-bank lib-bank
handoff-bank: gds-bank lef-bank lib-bank spef-bank sdc-bank netlist-bank
floorplan-top: $(TOP_RESULTS)/1_floorplan.odb
global-top: $(TOP_RESULTS)/4_global.odb
place-top: views-bank $(TOP_RESULTS)/6_detail.odb
congestion-top: $(TOP_RESULTS)/7_route.odb

# Picture of the top's placement and the first global route's gcells over capacity, for the placement records
CONGESTION_PICTURE ?= $(ROOT)/runs/img/top_place.png
congestion-map-top: $(TOP_RESULTS)/7_route.odb
	python3 $(ROOT)/scripts/congestion_map.py --def $(TOP_RESULTS)/6_detail.def --lef $(BANK_RESULTS)/views/wmb_bank.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  $(if $(wildcard $(TOP_RESULTS)/reports/congestion.rpt),--congestion $(TOP_RESULTS)/reports/congestion.rpt) --out $(CONGESTION_PICTURE)
cts-top: $(TOP_RESULTS)/8_cts_repair.odb
groute-top: $(TOP_RESULTS)/9_groute.odb
route-top: $(TOP_RESULTS)/11_route_repair.odb
eco-top: $(TOP_RESULTS)/11_eco.odb
final-top: $(TOP_RESULTS)/12_final.odb
gds-top: $(TOP_GDS)
place: place-bank place-top

# CI takes the partition through global placement and chain stitching
ci-place-bank: $(BANK_RESULTS)/5_stitch.odb

# Pictures of the placed levels. $(1) DEF, $(2) picture, $(3) partition LEFs, $(4) display items left out, $(5) width
define picture
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(5) BLOCK_LEFS="$(3)" \
	  PICTURE_HIDE="$(4)" $(PICTURE_TOOL) $(FLOW)/picture.tcl > $(dir $(1))picture.log 2>&1 \
	  || { tail -5 $(dir $(1))picture.log; exit 1; }
endef

images: image-bank image-top

image-bank: $(BANK_RESULTS)/12_final.odb
	$(call picture,$(BANK_RESULTS)/12_final.def,$(ROOT)/doc/img/wmb_bank.png,,Nets/Signal Nets/Power Nets/Ground,600)

# The top from its merged GDS, so that the partitions' SRAMs and cells show: standard cells, SRAMs, partition
# outlines and the M8 and M9 grid
image-top: $(TOP_GDS)
	env QT_QPA_PLATFORM=offscreen PICTURE_GDS=$(TOP_GDS) PICTURE_PNG=$(ROOT)/doc/img/wmb_top.png PICTURE_WIDTH=900 \
	  $(PYTHON_EXE) $(FLOW)/picture_gds.py > $(TOP_RESULTS)/picture.log 2>&1 || { tail -5 $(TOP_RESULTS)/picture.log; exit 1; }

# Top views for the chip from the final database, each timing model and SPEF from a session with its corner
# alone loaded, and the partitions' models of that corner. Set VIEW_THREADS to run the sessions side by side.
.PHONY: lef-top lib-top spef-top sdc-top netlist-top handoff-top handoff
VIEW_THREADS ?= $(PNR_THREADS)
TOP_VIEW_DB ?= $(TOP_FINAL).odb
TOP_VIEWS := $(TOP_RESULTS)/views
$(TOP_VIEWS)/wmb_top.sum: $(TOP_VIEW_DB) $(TOP_CORNER_VIEWS) FORCE
	$(call write_sums,$@,$(FLOW)/top_views.tcl $(FLOW)/extract.tcl $(FLOW_COMMON_wmb_top) $(FLOW)/settings/wmb_top.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CORNER_VIEWS) $(TOP_VIEW_DB),$(PNR))
$(TOP_VIEWS)/wmb_top.lef: $(TOP_VIEWS)/wmb_top.sum
	$(call run_stage,$(TOP_RESULTS),wmb_top,top_views,$(TOP_VIEW_DB),VIEW=lef PNR_THREADS=$(VIEW_THREADS))
$(TOP_VIEWS)/wmb_top_%.lib: $(TOP_VIEWS)/wmb_top.sum
	$(call run_stage,$(TOP_RESULTS),wmb_top,top_views,$(TOP_VIEW_DB),VIEW=$* CORNER=$* PNR_THREADS=$(VIEW_THREADS))
$(TOP_VIEWS)/wmb_top_%.spef: $(TOP_VIEWS)/wmb_top_%.lib
	@test -s $@ || { echo "no SPEF beside $<"; exit 1; }
$(TOP_VIEWS)/wmb_top.%.sdc: $(TOP_VIEWS)/wmb_top.sum
	$(call run_stage,$(TOP_RESULTS),wmb_top,top_views,$(TOP_VIEW_DB),VIEW=$* PNR_THREADS=$(VIEW_THREADS))
$(TOP_VIEWS)/wmb_top.v: $(TOP_FINAL).odb
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP_FINAL).v $@

# Shift-mode timing models of the top, each from a session with its corner alone loaded and the partitions'
# models of that corner, and a report of the shift timing that the models cannot carry
.PHONY: lib-top-shift report-top-shift
TOP_SHIFT_MODELS := $(VIEW_CORNERS:%=$(TOP_VIEWS)/wmb_top_shift_%.lib)
TOP_SHIFT_REPORTS := $(VIEW_CORNERS:%=$(TOP_RESULTS)/top_shift_model_SHIFT_REPORT_%.log)
$(TOP_VIEWS)/wmb_top_shift.sum: $(TOP_VIEW_DB) $(TOP_CORNER_VIEWS) FORCE
	$(call write_sums,$@,$(FLOW)/top_shift_model.tcl $(FLOW)/extract.tcl $(FLOW_COMMON_wmb_top) $(FLOW)/settings/wmb_top.tcl $(TOP_SHIFT_SDC) $(TOP_CORNER_VIEWS) $(TOP_VIEW_DB),$(PNR))
$(TOP_VIEWS)/wmb_top_shift_%.lib: $(TOP_VIEWS)/wmb_top_shift.sum
	$(call run_stage,$(TOP_RESULTS),wmb_top,top_shift_model,$(TOP_VIEW_DB),CORNER=$* PNR_THREADS=$(VIEW_THREADS))
	@grep '^FIGURE' $(TOP_RESULTS)/top_shift_model_CORNER_$*.log
$(TOP_RESULTS)/top_shift_model_SHIFT_REPORT_%.log: $(TOP_VIEWS)/wmb_top_shift.sum
	$(call run_stage,$(TOP_RESULTS),wmb_top,top_shift_model,$(TOP_VIEW_DB),SHIFT_REPORT=$* CORNER=$* PNR_THREADS=$(VIEW_THREADS))

lib-top-shift: $(TOP_SHIFT_MODELS)
report-top-shift: $(TOP_SHIFT_REPORTS)
	@grep -h '^FIGURE' $(TOP_SHIFT_REPORTS)

lef-top: $(TOP_VIEWS)/wmb_top.lef
lib-top: $(VIEW_CORNERS:%=$(TOP_VIEWS)/wmb_top_%.lib)
spef-top: $(VIEW_CORNERS:%=$(TOP_VIEWS)/wmb_top_%.spef)
sdc-top: $(VIEW_MODES:%=$(TOP_VIEWS)/wmb_top.%.sdc)
netlist-top: $(TOP_VIEWS)/wmb_top.v
handoff-top: gds-top lef-top lib-top lib-top-shift spef-top sdc-top netlist-top
handoff: handoff-bank handoff-top
