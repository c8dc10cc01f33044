# Targets that the sign-off command does not measure

ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build
BANK_RESULTS ?= $(BUILD)/wmb_bank/pnr
TOP_RESULTS ?= $(BUILD)/wmb_top/pnr
TARGETS_BUILD := $(BUILD)/targets
TARGETS_CASES := $(ROOT)/tests/cases
TARGETS_PYTHON ?= python3

# The layout reader needs none of the router's own commands. The timing scripts read the router's
# databases, so they run in the router, by its variable.
TARGETS_LAYOUT_TOOL ?= openroad -no_splash -no_init -exit
TARGETS_TIMING_TOOL ?= $(PNR)

# Last stage's layout of a results folder, by stage number, else the final stage's name. A database
# needs the router to read it.
last_stage = $(or $(shell ls $(1)/[0-9]*_*.def $(1)/[0-9]*_*.odb 2>/dev/null | sort -V | tail -1),$(1)/12_final.def)
layout_tool = $(if $(filter %.odb,$(1)),$(TARGETS_TIMING_TOOL),$(TARGETS_LAYOUT_TOOL))

# Layouts and chain descriptions
BANK_TARGET_LAYOUT ?= $(call last_stage,$(BANK_RESULTS))
# The placed partition, the state its outline was sized for, and the list of its cells for the final account
BANK_PLACED_LAYOUT ?= $(BANK_RESULTS)/6_detail.odb
BANK_PLACED_LIST := $(TARGETS_BUILD)/area-bank-placed.txt
TOP_TARGET_LAYOUT ?= $(call last_stage,$(TOP_RESULTS))
BANK_TARGET_LEF ?= $(BANK_RESULTS)/views/wmb_bank.lef
BANK_CHAINS ?= $(BANK_RESULTS)/scan_chains.txt
TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt

# Hold repair names each buffer it inserts hold<N>
TARGET_HOLD_PATTERN := ^hold(_input)?[0-9]+$$

# Final netlists and parasitics, as the sign-off runs write them
SIGNOFF_OUT ?= $(BUILD)/signoff
TOP_SIGNOFF_RUN ?= wmb_top
BANK_FINAL_NETLIST ?= $(SIGNOFF_OUT)/wmb_bank/layout/final.v
TOP_FINAL_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF_RUN)/layout/final.v
BANK_FINAL_SPEF = $(SIGNOFF_OUT)/wmb_bank/parasitics/$(1).spef
TOP_FINAL_SPEF = $(SIGNOFF_OUT)/$(TOP_SIGNOFF_RUN)/parasitics/$(1).spef
BANK_MODEL = $(BANK_RESULTS)/views/wmb_bank_$(1).lib
TOP_SHIFT_SDC ?= $(ROOT)/constraints/wmb_top.shift.sdc
TOP_MODE_SDC = $(ROOT)/constraints/wmb_top.$(1).sdc
TARGET_CORNERS := SS FF
TARGET_MODES := func shift

# Parasitics of the top for the slots: estimated from the placement with clock wires on M5, as the flow
# estimates them, or extracted, from the top's sign-off run
SLOT_PARASITICS ?= estimated
SLOT_CLOCK_WIRE_LAYER := M5
TOP_SLOT_SPEF = $(if $(filter extracted,$(SLOT_PARASITICS)),$(call TOP_FINAL_SPEF,$(1)))

# Sign-off reports of each workload: func from the levels' own runs, shift from runs with the shift workload
IR_REPORTS ?= func:wmb_bank:$(SIGNOFF_OUT)/wmb_bank/report.json \
              func:wmb_top:$(SIGNOFF_OUT)/$(TOP_SIGNOFF_RUN)/report.json \
              shift:wmb_bank:$(SIGNOFF_OUT)/wmb_bank-shift/report.json \
              shift:wmb_top:$(SIGNOFF_OUT)/wmb_top-shift/report.json

# Scan shift bench
SCAN_BUILD := $(TARGETS_BUILD)/scan
SCAN_NETLIST ?= $(firstword $(wildcard $(BANK_RESULTS)/12_final.v) $(BANK_RESULTS)/5_stitch.v)
SCAN_RUN ?= $(SCAN_BUILD)/wmb_bank
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
# Compile the bench without optimization: it shifts a few hundred cycles, and the build is the long part
SCAN_OPTIONS := --binary --timing -j $(SCAN_THREADS) --build-jobs $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SCAN_VERILATOR := verilator $(SCAN_OPTIONS)
SCAN_SIMULATOR ?= $(SIM_VERILATE) $(SCAN_OPTIONS)
SCAN_CELLS := $(SCAN_BUILD)/cells.v
SCAN_MACROS := $(ROOT)/macros/fakeregfile_64x64.v
SCAN_PREPARE := $(TARGETS_PYTHON) $(ROOT)/tb/scan/scan_prepare.py
# Cut chain 3 after its first hundred flops for the bad netlist
SCAN_BREAK := 3 100

# Scan shift bench of the top, with the partition's netlist under each u_bank<i>. The simulator's own
# build takes seconds, where Verilator takes about five minutes on its 176,000 cells.
SCAN_TOP_BUILD := $(TARGETS_BUILD)/scan-top
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/12_final.v
SCAN_TOP_BANK_NETLIST ?= $(BANK_RESULTS)/12_final.v
SCAN_TOP_NETLISTS = $(SCAN_TOP_NETLIST) $(SCAN_TOP_BANK_NETLIST)
SCAN_TOP_RUN ?= $(SCAN_TOP_BUILD)/final
SCAN_TOP_SIMULATOR ?= $(SCAN_SIMULATOR)
# Tie u_bank1's scan_in[3] low for the bad netlist, which cuts top chain 19 between its head register and
# the partition
SCAN_TOP_CUT := 1 3
SCAN_TOP_CUT_CHAIN = $(shell expr 17 \* $(word 1,$(SCAN_TOP_CUT)) + $(word 2,$(SCAN_TOP_CUT)))

.PHONY: targets targets-area-bank targets-area-top targets-cells-bank targets-cells-top targets-chains-bank \
        targets-chains-top targets-slot targets-flat-timing targets-port-buffers targets-ir targets-scan-bank \
        targets-scan-top targets-tracks targets-m6-bands targets-bad

targets: targets-area-bank targets-area-top targets-cells-bank targets-cells-top targets-chains-bank \
         targets-chains-top targets-slot targets-flat-timing targets-port-buffers targets-ir targets-scan-bank \
         targets-scan-top targets-tracks targets-m6-bands

# Lines of a script's own, shown as it runs. The log keeps the tools' messages too.
TARGET_PROGRESS := ^(FIGURE|PASS|FAIL|reading|loading|counting|measuring|finding|estimating|clock tree|u_bank|[a-zA-Z ]+: pass|[a-zA-Z ]+: [0-9]+ failed)

# Run a target script, its output kept in a log. $(1) log name, $(2) variables, $(3) command
define run_target
	@mkdir -p $(TARGETS_BUILD)
	@echo "=== $(1)"
	@set -o pipefail; { env FLOW_HOME=$(FLOW_HOME) $(2) $(3) 2>&1 | tee $(TARGETS_BUILD)/$(1).log \
	  | grep -E --line-buffered '$(TARGET_PROGRESS)'; } \
	  || { echo "$(1) failed, see $(TARGETS_BUILD)/$(1).log"; exit 1; }
endef

# Utilization of the partition, channels between the partitions
targets-area-bank:
	@rm -f $(BANK_PLACED_LIST)
	$(call run_target,area-bank-placed,TARGET_LEVEL=wmb_bank TARGET_STAGE=placed TARGET_LAYOUT=$(BANK_PLACED_LAYOUT) TARGET_PLACED_LIST=$(BANK_PLACED_LIST),$(call layout_tool,$(BANK_PLACED_LAYOUT)) $(ROOT)/scripts/area_targets.tcl)
	$(call run_target,area-bank,TARGET_LEVEL=wmb_bank TARGET_STAGE=final TARGET_LAYOUT=$(BANK_TARGET_LAYOUT) TARGET_PLACED_LIST=$(BANK_PLACED_LIST) TARGET_HOLD_PATTERN='$(TARGET_HOLD_PATTERN)',$(call layout_tool,$(BANK_TARGET_LAYOUT)) $(ROOT)/scripts/area_targets.tcl)

targets-area-top:
	$(call run_target,area-top,TARGET_LEVEL=wmb_top TARGET_LAYOUT=$(TOP_TARGET_LAYOUT) TARGET_BLOCK_LEFS=$(BANK_TARGET_LEF),$(call layout_tool,$(TOP_TARGET_LAYOUT)) $(ROOT)/scripts/area_targets.tcl)

# SLVT share and hold buffer area of each level
targets-cells-bank:
	$(call run_target,cells-bank,TARGET_LEVEL=wmb_bank TARGET_LAYOUT=$(BANK_TARGET_LAYOUT) TARGET_HOLD_PATTERN='$(TARGET_HOLD_PATTERN)',$(call layout_tool,$(BANK_TARGET_LAYOUT)) $(ROOT)/scripts/cell_targets.tcl)

targets-cells-top:
	$(call run_target,cells-top,TARGET_LEVEL=wmb_top TARGET_LAYOUT=$(TOP_TARGET_LAYOUT) TARGET_BLOCK_LEFS=$(BANK_TARGET_LEF) TARGET_HOLD_PATTERN='$(TARGET_HOLD_PATTERN)',$(call layout_tool,$(TOP_TARGET_LAYOUT)) $(ROOT)/scripts/cell_targets.tcl)

# Chain lengths of each level
targets-chains-bank:
	$(call run_target,chains-bank,TARGET_LEVEL=wmb_bank TARGET_PARTITION_CHAINS=$(BANK_CHAINS),tclsh $(ROOT)/scripts/chain_targets.tcl)

targets-chains-top:
	$(call run_target,chains-top,TARGET_LEVEL=wmb_top TARGET_PARTITION_CHAINS=$(BANK_CHAINS) TARGET_TOP_CHAINS=$(TOP_CHAINS),tclsh $(ROOT)/scripts/chain_targets.tcl)

# Shift clock slots at the slow and the fast corner, each in a session of its own
targets-slot:
	@failed=0; for corner in $(TARGET_CORNERS); do \
	  $(MAKE) --no-print-directory targets-slot-corner TARGET_CORNER=$$corner || failed=1; \
	done; exit $$failed

.PHONY: targets-slot-corner
targets-slot-corner:
	$(call run_target,slot-$(TARGET_CORNER),TARGET_CORNER=$(TARGET_CORNER) TARGET_LAYOUT=$(TOP_TARGET_LAYOUT) TARGET_SDC=$(TOP_SHIFT_SDC) \
	  TARGET_PARTITION_LIB=$(call BANK_MODEL,$(TARGET_CORNER)) TARGET_BLOCK_LEFS=$(BANK_TARGET_LEF) \
	  TARGET_SPEF=$(call TOP_SLOT_SPEF,$(TARGET_CORNER)) TARGET_CLOCK_WIRE_LAYER=$(SLOT_CLOCK_WIRE_LAYER),$(TARGETS_TIMING_TOOL) $(ROOT)/scripts/slot_targets.tcl)

# Flat timing of both levels, every mode at both corners, each in a session of its own. It runs in OpenSTA,
# as sign-off's timing does: the router's timer removes no common clock path pessimism on port paths timed
# from a reference pin, which left the data-array inputs 14.5 ps short in shift mode at FF. OpenSTA passes
# no clock through a clock gate whose test enable is held at 1 while the gate's arc carries a 'when'
# condition, so it reads a run-time copy of the sequential libraries without those conditions.
FLAT_THREADS ?= 4
TARGETS_FLAT_TOOL ?= sta -no_splash -threads $(FLAT_THREADS) -exit
FLAT_LIBERTY := $(TARGETS_BUILD)/liberty
FLAT_SEQ_SOURCES := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_2*.lib)
FLAT_SEQ_COPIES := $(FLAT_SEQ_SOURCES:$(FLOW_HOME)/platforms/asap7/lib/NLDM/%=$(FLAT_LIBERTY)/%)

$(FLAT_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	@test $$(grep -c '^ *when : "(ENA) + (!ENA \* SE)";$$' $<) -gt 0 || { echo "FAIL flat timing: no clock gate condition in $<"; exit 1; }
	@grep -v '^ *when : "(ENA) + (!ENA \* SE)";$$' $< > $@

targets-flat-timing: $(FLAT_SEQ_COPIES)
	@failed=0; for corner in $(TARGET_CORNERS); do for mode in $(TARGET_MODES); do \
	  $(MAKE) --no-print-directory targets-flat-timing-run TARGET_CORNER=$$corner TARGET_MODE=$$mode || failed=1; \
	done; done; exit $$failed

.PHONY: targets-flat-timing-run
targets-flat-timing-run: $(FLAT_SEQ_COPIES)
	$(call run_target,flat-$(TARGET_MODE)-$(TARGET_CORNER),TARGET_CORNER=$(TARGET_CORNER) TARGET_MODE=$(TARGET_MODE) \
	  TARGET_TOP_NETLIST=$(TOP_FINAL_NETLIST) TARGET_TOP_SPEF=$(call TOP_FINAL_SPEF,$(TARGET_CORNER)) \
	  TARGET_PARTITION_NETLIST=$(BANK_FINAL_NETLIST) TARGET_PARTITION_SPEF=$(call BANK_FINAL_SPEF,$(TARGET_CORNER)) \
	  TARGET_SDC=$(call TOP_MODE_SDC,$(TARGET_MODE)) TARGET_SEQ_LIBERTY=$(FLAT_LIBERTY),$(TARGETS_FLAT_TOOL) $(ROOT)/scripts/flat_timing.tcl)

# A buffer at every switching port of the top, through the partition's netlist at the abutted ports
targets-port-buffers:
	$(call run_target,port-buffers,TARGET_TOP_NETLIST=$(TOP_FINAL_NETLIST) TARGET_PARTITION_NETLIST=$(BANK_FINAL_NETLIST),$(TARGETS_TIMING_TOOL) $(ROOT)/scripts/port_buffer_targets.tcl)

# Track grids of each partition against the top's, M1 to M6 in X and Y
TARGETS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TRACKS_DEF ?= $(TOP_RESULTS)/12_final.def
TRACKS_PARTITION_DEF ?= $(BANK_RESULTS)/12_final.def
targets-tracks:
	$(call run_target,tracks,,$(TARGETS_PYTHON) $(ROOT)/scripts/track_alignment.py --def $(TRACKS_DEF) \
	  --partition-def $(TRACKS_PARTITION_DEF) --partition-lef $(BANK_TARGET_LEF) --tech-lef $(TARGETS_TECH_LEF))

# Copy the top's header and partition placements with one partition moved up by a few nm. The track check
# reads nothing else, and the top's other components would make the copy 250 MB.
TRACKS_SHIFT := u_bank1 8
TRACKS_SHIFTED_DEF := $(TARGETS_BUILD)/tracks/wmb_top_shifted.def

.PHONY: targets-tracks-shifted
targets-tracks-shifted:
	@mkdir -p $(dir $(TRACKS_SHIFTED_DEF))
	@echo "tracks: moving $(word 1,$(TRACKS_SHIFT)) by $(word 2,$(TRACKS_SHIFT)) nm in y in a copy of $(TRACKS_DEF)"
	@awk -v name=$(word 1,$(TRACKS_SHIFT)) -v shift=$(word 2,$(TRACKS_SHIFT)) \
	  '$$1 == "COMPONENTS" { section = 1; next } \
	  section && $$1 == "END" { printf "COMPONENTS %d ;\n", count; for (i = 1; i <= count; i++) print kept[i]; \
	    print; print "END DESIGN"; exit } \
	  section && $$3 == "wmb_bank" { if ($$2 == name) for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 2) += shift; moved = 1; break } \
	    kept[++count] = $$0 } \
	  !section { print } \
	  END { if (!moved) { print "FAIL tracks: no placement of " name " in the copy" > "/dev/stderr"; exit 1 } }' \
	  $(TRACKS_DEF) > $(TRACKS_SHIFTED_DEF)

# M6 tracks over each partition left to the chip, on the top's grid and free across the whole die: the top's
# abstract, every partition's own metal and every top shape on M6, V5 and V6 of the final layout block a track
M6_BANDS_DEF ?= $(TOP_RESULTS)/12_final.def
M6_BANDS_PARTITION_DEF ?= $(BANK_RESULTS)/12_final.def
M6_BANDS_TOP_LEF ?= $(TOP_RESULTS)/views/wmb_top.lef
targets-m6-bands:
	$(call run_target,m6-bands,,$(TARGETS_PYTHON) $(ROOT)/scripts/m6_band_targets.py --def $(M6_BANDS_DEF) \
	  --tech-lef $(TARGETS_TECH_LEF) --partition-lef $(BANK_TARGET_LEF) --partition-def $(M6_BANDS_PARTITION_DEF) \
	  --top-lef $(M6_BANDS_TOP_LEF))

# Release 1.1's top, whose partitions stand 24 nm off the M4 and M5 grids and 8 nm off the M6 grid in y. The
# case holds its header, tracks and partition placements; make targets-tracks-case cuts it again from that
# release's final DEF.
TRACKS_BAD_DEF := $(TARGETS_CASES)/targets_top_1_1_placement.def
TRACKS_CASE_SOURCE ?= $(TOP_RESULTS)/13_m6_eco.def

.PHONY: targets-tracks-case
targets-tracks-case:
	@test -s $(TRACKS_CASE_SOURCE) || { echo "FAIL tracks: no release 1.1 DEF at $(TRACKS_CASE_SOURCE)"; exit 1; }
	@{ echo "# Release 1.1 top: its header, tracks and partition placements, cut from its final DEF (13_m6_eco.def) by make targets-tracks-case"; \
	  awk '$$1 == "COMPONENTS" { section = 1; next } \
	    section && $$1 == "END" { printf "COMPONENTS %d ;\n", count; for (i = 1; i <= count; i++) print kept[i]; print; print "END DESIGN"; exit } \
	    section && $$3 == "wmb_bank" { kept[++count] = $$0 } \
	    !section && $$1 != "ROW" { print }' $(TRACKS_CASE_SOURCE); } > $(TRACKS_BAD_DEF)

# Release 1.1's top abstract, cut to its outline and its M6 obstructions, which the M6 band count reads with the
# placement case above; make targets-m6-bands-case cuts it again from that release's abstract
M6_BANDS_BAD_TOP_LEF := $(TARGETS_CASES)/targets_top_1_1_abstract.lef
M6_BANDS_CASE_SOURCE ?= $(TOP_RESULTS)/views/wmb_top.lef

.PHONY: targets-m6-bands-case
targets-m6-bands-case:
	@test -s $(M6_BANDS_CASE_SOURCE) || { echo "FAIL m6 bands: no release 1.1 abstract at $(M6_BANDS_CASE_SOURCE)"; exit 1; }
	@{ echo "# Release 1.1 top abstract: its outline and M6 obstructions, cut from its LEF by make targets-m6-bands-case"; \
	  awk '/^#/ { next } $$1 == "PIN" { pin = 1 } pin && $$1 == "END" && $$2 == pin_name { pin = 0; next } \
	    $$1 == "PIN" { pin_name = $$2; next } pin { next } \
	    $$1 == "LAYER" && obs { keep = ($$2 == "M6") } \
	    $$1 == "OBS" { obs = 1; print; next } obs && $$1 == "END" && NF == 1 { obs = 0; print; next } \
	    obs { if (keep) print; next } { print }' $(M6_BANDS_CASE_SOURCE); } > $(M6_BANDS_BAD_TOP_LEF)

# Copy the top's layout with one M6 supply wire in the channel between two partitions, over the first band that
# the partition's own layout keeps free
M6_BANDS_BLOCK := u_bank0 u_bank1
M6_BANDS_BLOCKED_DEF := $(TARGETS_BUILD)/m6_bands/wmb_top_blocked.def

.PHONY: targets-m6-bands-blocked
targets-m6-bands-blocked:
	@mkdir -p $(dir $(M6_BANDS_BLOCKED_DEF))
	@set -- $$(awk '$$1 == "DIEAREA" { size = ($$7 - $$3) " " ($$8 - $$4) } \
	  $$1 == "-" && $$2 == "LAYER" && $$3 == "M6" && $$4 == "RECT" { print size, $$7, $$11; exit }' $(M6_BANDS_PARTITION_DEF)); \
	test $$# = 4 || { echo "FAIL m6 bands: no M6 band in $(M6_BANDS_PARTITION_DEF)"; exit 1; }; \
	echo "m6 bands: blocking the band at $$3 to $$4 nm of the partition between $(M6_BANDS_BLOCK) in a copy of $(M6_BANDS_DEF)"; \
	awk -v width=$$1 -v height=$$2 -v low=$$3 -v high=$$4 -v west=$(word 1,$(M6_BANDS_BLOCK)) -v east=$(word 2,$(M6_BANDS_BLOCK)) \
	  '$$1 == "-" && ($$2 == west || $$2 == east) && $$3 == "wmb_bank" { for (i = 4; i < NF; i++) if ($$i == "(") { \
	    x[$$2] = $$(i + 1); y[$$2] = $$(i + 2); flip[$$2] = $$(i + 4) ~ /S/; break } } \
	  $$1 == "SPECIALNETS" { nets = 1 } \
	  nets && !done && $$1 == "+" && $$2 == "ROUTED" && $$NF != ";" { print; done = 1; \
	    middle = flip[west] ? y[west] + height - (low + high) / 2 : y[west] + (low + high) / 2; \
	    printf "      NEW M6 %d + SHAPE STRIPE ( %d %d ) ( %d %d )\n", high - low, x[west] + width, middle, x[east], middle; next } \
	  { print } \
	  END { if (!done || !(west in x) || !(east in x) || x[east] <= x[west] + width) { \
	    print "FAIL m6 bands: cannot place the wire between " west " and " east > "/dev/stderr"; exit 1 } }' \
	  $(M6_BANDS_DEF) > $(M6_BANDS_BLOCKED_DEF)

# Static IR at 1.25 times each workload's power
targets-ir:
	$(call run_target,ir,,$(TARGETS_PYTHON) $(ROOT)/scripts/ir_targets.py $(IR_REPORTS))

# Scan shift through every chain of a netlist. $(1) netlists, $(2) step and inputs of the chain list,
# $(3) build folder, $(4) bench, $(5) simulator
define scan_shift
	@mkdir -p $(3)
	@for netlist in $(1); do test -s $$netlist || { echo "FAIL scan: cannot read $$netlist"; exit 1; }; done
	@$(SCAN_PREPARE) $(2) $(3)/chains.txt
	@echo "scan: building the bench on $(1) in $(3)/obj"
	@start=$$SECONDS; $(5) --top-module $(4) -Mdir $(3)/obj $(SCAN_CELLS) $(SCAN_MACROS) $(1) $(ROOT)/tb/scan/$(4).sv \
	  > $(3)/build.log 2>&1 \
	  || { tail -20 $(3)/build.log; echo "FAIL scan: the bench did not build, see $(3)/build.log"; exit 1; }; \
	  echo "scan: bench built in $$((SECONDS - start)) s"
	@set -o pipefail; $(3)/obj/V$(4) +chains=$(3)/chains.txt +seed=$(SCAN_SEED) 2>&1 | tee $(3)/run.log \
	  | grep -v '^- '
	@grep -q '^SCAN PASS' $(3)/run.log
endef

$(SCAN_CELLS): $(ROOT)/tb/scan/scan_prepare.py $(ROOT)/tb/scan/scan_cells.v
	@mkdir -p $(dir $@)
	@$(SCAN_PREPARE) models $(FLOW_HOME)/platforms/asap7 $(ROOT)/tb/scan/scan_cells.v $@

targets-scan-bank: $(SCAN_CELLS)
	@echo "=== scan-bank"
	$(call scan_shift,$(SCAN_NETLIST),chains $(BANK_CHAINS),$(SCAN_RUN),scan_shift_tb,$(SCAN_SIMULATOR))

targets-scan-top: $(SCAN_CELLS)
	@echo "=== scan-top"
	$(call scan_shift,$(SCAN_TOP_NETLISTS),top $(BANK_CHAINS) $(TOP_CHAINS) $(SCAN_TOP_NETLISTS),$(SCAN_TOP_RUN),scan_top_tb,$(SCAN_TOP_SIMULATOR))

# Each script must reject a bad input, for the reason that it was made to show
define expect_reject
	@echo "=== bad input: $(1)"
	@if $(MAKE) --no-print-directory $(2) > $(TARGETS_BUILD)/bad-$(1).log 2>&1; then \
	  cat $(TARGETS_BUILD)/bad-$(1).log; echo "FAIL $(1): the bad input passed"; exit 1; \
	fi
	@grep -E '^FAIL' $(TARGETS_BUILD)/bad-$(1).log | head -5
	@grep -qE '$(3)' $(TARGETS_BUILD)/bad-$(1).log || { echo "FAIL $(1): rejected, but not for '$(3)'"; exit 1; }
	@echo "rejected, as expected"
endef

# Write a chain description whose chain 1 holds 651 flops, one over the limit
$(TARGETS_BUILD)/chains_long.txt: $(ROOT)/scripts/targets.mk
	@mkdir -p $(dir $@)
	@awk 'BEGIN { \
	  print "level wmb_bank"; print "scan_cell SDFHx1_ASAP7_75t_R"; print "chains 2"; \
	  for (chain = 0; chain < 2; chain++) { count = 600 + 51 * chain; \
	    printf "chain %d clock clk phase shift_clk0 scan_in {scan_in[%d]} scan_out {scan_out[%d]} length %d inversions %d\n", \
	      chain, chain, chain, count, count } \
	  for (chain = 0; chain < 2; chain++) for (position = 0; position < 600 + 51 * chain; position++) \
	    printf "flop %d %d {u_chain%d.flop[%d]} %s\n", chain, position, chain, position, position % 2 ? "inverted" : "true" }' > $@

# Copy the top's final netlist without the buffer at one port, the port joined to the net that the buffer
# drove. The copy is made again on each run, so it always follows the netlist that the check reads. The port
# must meet a single buffer: in release 1.2's top rst_n meets an inverter of a chain, which the check counts
# as its repeater, so the cut takes the ECO's buffer at noc_rsp_ready.
PORT_BUFFER_CUT := noc_rsp_ready
PORT_BUFFER_CUT_NETLIST := $(TARGETS_BUILD)/port_buffers/wmb_top_cut.v

.PHONY: targets-port-buffers-cut
targets-port-buffers-cut:
	@mkdir -p $(dir $(PORT_BUFFER_CUT_NETLIST))
	@set -- $$(awk -v port='$(PORT_BUFFER_CUT)' '$$1 ~ /^BUF/ && $$3 == "(.A(" port ")," { name = $$2; getline; \
	  if (sub(/^\.Y\(/, "", $$1) && sub(/\)\);$$/, "", $$1)) print name, $$1 }' $(TOP_FINAL_NETLIST)); \
	test $$# = 2 || { echo "FAIL port buffers: no single buffer at $(PORT_BUFFER_CUT) in $(TOP_FINAL_NETLIST)"; exit 1; }; \
	echo "port buffers: taking $$1 out of $(TOP_FINAL_NETLIST), $(PORT_BUFFER_CUT) now drives $$2's loads"; \
	awk -v name=$$1 -v net=$$2 -v port='$(PORT_BUFFER_CUT)' '$$1 ~ /^BUF/ && $$2 == name { skip = 1 } \
	  skip { skip = !/;$$/; next } $$1 == "wire" && $$2 == net ";" { next } \
	  { gsub("\\(" net "\\)", "(" port ")"); print }' $(TOP_FINAL_NETLIST) > $(PORT_BUFFER_CUT_NETLIST); \
	! grep -qw -e "$$1" -e "$$2" $(PORT_BUFFER_CUT_NETLIST) || { echo "FAIL port buffers: $$1 or its net is left in the copy"; exit 1; }

# The placed partition's DEF without its four highest rows: a core two outline steps lower
BANK_PLACED_DEF ?= $(BANK_RESULTS)/6_detail.def
AREA_SHORT_ROWS := 4
AREA_SHORT_CORE := $(TARGETS_BUILD)/area/short_core.def

# The port-buffer check has two bad inputs: the partition's synthesized netlist, which has no port buffers
# yet, and the top's final netlist with one port buffer cut out
targets-bad: $(SCAN_CELLS) $(TARGETS_BUILD)/chains_long.txt targets-port-buffers-cut
	@mkdir -p $(TARGETS_BUILD)
	$(call expect_reject,utilization,targets-area-bank BANK_PLACED_LAYOUT=$(TARGETS_CASES)/targets_crowded_bank.def,^FAIL utilization_pct)
	@mkdir -p $(dir $(AREA_SHORT_CORE))
	@low=$$(awk '$$1 == "ROW" { print $$5 }' $(BANK_PLACED_DEF) | sort -nu | tail -$(AREA_SHORT_ROWS) | head -1); \
	test -n "$$low" || { echo "FAIL utilization: no rows in $(BANK_PLACED_DEF)"; exit 1; }; \
	awk -v low=$$low '$$1 == "ROW" && $$5 >= low { next } { print }' $(BANK_PLACED_DEF) > $(AREA_SHORT_CORE)
	$(call expect_reject,utilization-step,targets-area-bank BANK_PLACED_LAYOUT=$(AREA_SHORT_CORE),^FAIL utilization_pct)
	$(call expect_reject,channels,targets-area-top TOP_TARGET_LAYOUT=$(TARGETS_CASES)/targets_wide_channels.def BANK_TARGET_LEF=$(TARGETS_CASES)/targets_partition.lef,^FAIL channel u_bank1-u_bank2)
	$(call expect_reject,slvt,targets-cells-bank BANK_TARGET_LAYOUT=$(TARGETS_CASES)/targets_crowded_bank.def,^FAIL slvt_pct)
	$(call expect_reject,hold-buffers,targets-cells-bank BANK_TARGET_LAYOUT=$(TARGETS_CASES)/targets_crowded_bank.def,^FAIL hold_buffer_area_pct)
	$(call expect_reject,chains,targets-chains-bank BANK_CHAINS=$(TARGETS_BUILD)/chains_long.txt,^FAIL chain_length wmb_bank chain 1 )
	$(call expect_reject,slot,targets-slot-corner TARGET_CORNER=SS TOP_TARGET_LAYOUT=$(TARGETS_CASES)/targets_crowded_bank.def,no clock tree)
	$(call expect_reject,flat-timing,targets-flat-timing-run TARGET_CORNER=SS TARGET_MODE=func BANK_FINAL_NETLIST=$(TARGETS_BUILD)/missing/wmb_bank.v,cannot read)
	$(call expect_reject,port-buffers,targets-port-buffers BANK_FINAL_NETLIST=$(BUILD)/wmb_bank/synth/wmb_bank.v,^FAIL port buffers 2440 of [0-9]+ )
	$(call expect_reject,port-buffers-top,targets-port-buffers TOP_FINAL_NETLIST=$(PORT_BUFFER_CUT_NETLIST),^FAIL port buffers 1 of [0-9]+ switching ports unbuffered: $(PORT_BUFFER_CUT)$$)
	$(call expect_reject,tracks,targets-tracks TRACKS_DEF=$(TRACKS_BAD_DEF),^FAIL tracks: u_bank0 M4 Y 24 nm off \(pitch 48 nm\). .*u_bank0 M6 Y 8 nm off \(pitch 64 nm\))
	@$(MAKE) --no-print-directory targets-tracks-shifted
	$(call expect_reject,tracks-shifted,targets-tracks TRACKS_DEF=$(TRACKS_SHIFTED_DEF),^FAIL tracks: .*$(word 1,$(TRACKS_SHIFT)) M1 Y $(word 2,$(TRACKS_SHIFT)) nm off)
	$(call expect_reject,m6-bands-1-1,targets-m6-bands M6_BANDS_DEF=$(TRACKS_BAD_DEF) M6_BANDS_TOP_LEF=$(M6_BANDS_BAD_TOP_LEF),^u_bank1 loses [0-9]+ tracks free over it to shapes beyond its width: top abstract M6)
	@$(MAKE) --no-print-directory targets-m6-bands-blocked
	$(call expect_reject,m6-bands-blocked,targets-m6-bands M6_BANDS_DEF=$(M6_BANDS_BLOCKED_DEF),^$(word 1,$(M6_BANDS_BLOCK)) loses [0-9]+ tracks free over it to shapes beyond its width: .*top V(DD|SS) M6)
	$(call expect_reject,ir,targets-ir IR_REPORTS='func:wmb_bank:$(TARGETS_CASES)/targets_ir_report.json func:wmb_top:$(TARGETS_CASES)/targets_ir_report.json',^FAIL ir func wmb_bank VDD)
	@mkdir -p $(SCAN_BUILD)/broken
	@$(SCAN_PREPARE) break $(SCAN_NETLIST) $(BANK_CHAINS) $(SCAN_BREAK) $(SCAN_BUILD)/broken/wmb_bank.v
	$(call expect_reject,scan,targets-scan-bank SCAN_NETLIST=$(SCAN_BUILD)/broken/wmb_bank.v SCAN_RUN=$(SCAN_BUILD)/broken,^FAIL scan chain $(firstword $(SCAN_BREAK)):)
	@mkdir -p $(SCAN_TOP_BUILD)/broken
	@$(SCAN_PREPARE) cut-boundary $(SCAN_TOP_NETLIST) $(SCAN_TOP_CUT) $(SCAN_TOP_BUILD)/broken/wmb_top.v
	$(call expect_reject,scan-top,targets-scan-top SCAN_TOP_NETLIST=$(SCAN_TOP_BUILD)/broken/wmb_top.v SCAN_TOP_RUN=$(SCAN_TOP_BUILD)/broken,^FAIL scan chain $(SCAN_TOP_CUT_CHAIN):)
	@echo "targets-bad: every script rejected its bad input"
