# Synthesis, simulation, equivalence and sign-off tools

ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build

# Tools
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_EFFORT := high
SYNTH_VTS := R L
SIM_POPPY := poppy sim --threads 4 --timescale 1ns/1ps
EQCHECK := eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 1800
SIGNOFF := signoff
SIGNOFF_CORES := 4

# Sizing override of the partition; empty keeps the RTL's default
ENTRIES ?=

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BANK_SYNTH ?= $(BUILD)/wmb_bank/synth
TOP_SYNTH ?= $(BUILD)/wmb_top/synth
BANK_SDC ?= $(ROOT)/constraints/wmb_bank.func.sdc
TOP_SDC ?= $(ROOT)/constraints/wmb_top.func.sdc
RTL_FILES := $(wildcard $(ROOT)/rtl/*.sv)

# Source lists as the design descriptions give them
design_files = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)

.PHONY: synth synth-bank synth-top eqcheck-bank early early-bank early-top signoff-function \
        signoff-function-bank signoff-function-top ci-function-bank ci-function-top ci-eqcheck-bank \
        ci-early-bank ci-early-top

synth: synth-bank synth-top
synth-bank: $(BANK_SYNTH)/wmb_bank.v
synth-top: $(TOP_SYNTH)/wmb_top.v

# Synthesize the partition alone, with the stages that guide the equivalence check
$(BANK_SYNTH)/wmb_bank.v: $(ROOT)/designs/wmb_bank.json $(RTL_FILES) $(BANK_SDC) $(ROOT)/tools/synth.tcl
	@mkdir -p $(BANK_SYNTH)
	@$(call design_files,$(ROOT)/designs/wmb_bank.json) > $(BANK_SYNTH)/files.txt
	@echo "Synthesizing wmb_bank in $(BANK_SYNTH)"
	@rm -rf $(BANK_SYNTH)/stages
	@cd $(ROOT) && $(SYNTH) tools/synth.tcl top wmb_bank files $(BANK_SYNTH)/files.txt \
	  sdc $(BANK_SDC) out $(BANK_SYNTH) vts "$(SYNTH_VTS)" threads $(SYNTH_THREADS) \
	  effort $(SYNTH_EFFORT) stages 1 entries "$(ENTRIES)" > $(BANK_SYNTH)/synth.log 2>&1 || \
	  { tail -20 $(BANK_SYNTH)/synth.log; echo "synthesis failed, see $(BANK_SYNTH)/synth.log"; exit 1; }
	@if grep -E '^Warning: \[SDC-' $(BANK_SYNTH)/synth.log; then \
	  rm -f $@; echo "the constraints did not read cleanly, see $(BANK_SYNTH)/synth.log"; exit 1; fi
	@grep -E '^synthesis: top|FLOW-04[02]' $(BANK_SYNTH)/synth.log

# Synthesize the top with the partition as a black box
$(TOP_SYNTH)/wmb_top.v: $(ROOT)/design.json $(RTL_FILES) $(TOP_SDC) $(ROOT)/tools/synth.tcl
	@mkdir -p $(TOP_SYNTH)
	@$(call design_files,$(ROOT)/design.json) > $(TOP_SYNTH)/files.txt
	@echo "Synthesizing wmb_top in $(TOP_SYNTH)"
	@cd $(ROOT) && $(SYNTH) tools/synth.tcl top wmb_top files $(TOP_SYNTH)/files.txt \
	  sdc $(TOP_SDC) out $(TOP_SYNTH) vts "$(SYNTH_VTS)" threads $(SYNTH_THREADS) \
	  effort $(SYNTH_EFFORT) blackbox wmb_bank > $(TOP_SYNTH)/synth.log 2>&1 || \
	  { tail -20 $(TOP_SYNTH)/synth.log; echo "synthesis failed, see $(TOP_SYNTH)/synth.log"; exit 1; }
	@if grep -E '^Warning: \[SDC-' $(TOP_SYNTH)/synth.log; then \
	  rm -f $@; echo "the constraints did not read cleanly, see $(TOP_SYNTH)/synth.log"; exit 1; fi
	@grep -E '^synthesis: top|FLOW-04[02]' $(TOP_SYNTH)/synth.log

# Equivalence of the partition's netlist and its RTL. The flow's last netlist
# stands in for the synthesized one once the flow has written it.
EQCHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/wmb_bank/pnr/5_stitch.v) $(BANK_SYNTH)/wmb_bank.v)

eqcheck-bank: $(BANK_SYNTH)/wmb_bank.v
	cd $(ROOT) && SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) \
	  tools/eqcheck/run.sh $(EQCHECK_NETLIST) $(BANK_SYNTH)/stages $(BUILD)/eqcheck/wmb_bank

# Early sign-off: constraints and taps on the placed layout, else on the
# netlist. The top reads the partition's timing views, which the flow writes.
EARLY_BANK ?= $(firstword $(wildcard $(BUILD)/wmb_bank/pnr/6_detail.def $(BUILD)/wmb_bank/pnr/5_stitch.def) $(BANK_SYNTH)/wmb_bank.v)
EARLY_TOP ?= $(firstword $(wildcard $(BUILD)/wmb_top/pnr/6_detail.def $(BUILD)/wmb_top/pnr/5_stitch.def) $(TOP_SYNTH)/wmb_top.v)

early: early-bank early-top
early-bank: $(if $(filter %.v,$(EARLY_BANK)),$(BANK_SYNTH)/wmb_bank.v)
	cd $(ROOT) && $(SIGNOFF) run signoff/wmb_bank.toml -j $(SIGNOFF_CORES) --early $(EARLY_BANK) --out build/signoff-early/wmb_bank
early-top: $(if $(filter %.v,$(EARLY_TOP)),$(TOP_SYNTH)/wmb_top.v) views-bank
	cd $(ROOT) && $(SIGNOFF) run signoff/wmb_top.toml -j $(SIGNOFF_CORES) --early $(EARLY_TOP) --out build/signoff-early/wmb_top

# Sign-off of the sources and the testbench
signoff-function: signoff-function-bank signoff-function-top
signoff-function-bank:
	cd $(ROOT) && $(SIGNOFF) run signoff/wmb_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-function/wmb_bank
signoff-function-top:
	cd $(ROOT) && $(SIGNOFF) run signoff/wmb_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-function/wmb_top

# Continuous integration
ci-function-bank: signoff-function-bank
ci-function-top: signoff-function-top
ci-eqcheck-bank: eqcheck-bank
ci-early-bank: early-bank
ci-early-top: early-top
