# Synthesis, simulation, equivalence and sign-off tools

ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build

# Tools
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_EFFORT := high
SYNTH_VTS := R L
SIM_POPPY := poppy sim --threads 4 --timescale 1ns/1ps
# Four-state simulation of a file list and a top, and the lines that the simulator prints of its own
sim_four_state = $(SIM_POPPY) -f $(1) --top $(2)
SIM_OWN_LINES := ^poppy:
# Netlist benches built with Verilator's options
SIM_VERILATE := poppy verilate
EQCHECK := eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 1800
SIGNOFF := signoff
TARGETS_TIMING_TOOL := laypnr -no_splash -threads 4 -exit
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

.PHONY: synth synth-bank synth-top equivalence-bank early early-bank early-top signoff-function \
        signoff-function-bank signoff-function-top ci-function-bank ci-function-top ci-equivalence-bank \
        ci-early-bank ci-early-top ci-install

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

# Equivalence of the partition's netlist and its RTL. The flow's stitched
# netlist stands in for the synthesized one once the flow has written it.
EQCHECK_NETLIST ?=
EQCHECK_STITCHED := $(BUILD)/wmb_bank/pnr/5_stitch.v

equivalence-bank: $(BANK_SYNTH)/wmb_bank.v
	@netlist="$(EQCHECK_NETLIST)"; \
	if [ -z "$$netlist" ]; then netlist=$$(ls $(EQCHECK_STITCHED) 2>/dev/null || echo $(BANK_SYNTH)/wmb_bank.v); fi; \
	cd $(ROOT) && SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) \
	  tools/eqcheck/run.sh $$netlist $(BANK_SYNTH)/stages $(BUILD)/eqcheck/wmb_bank

# Early sign-off: constraints and taps on the placed layout, else on the
# netlist. The top reads the partition's timing views, which the flow writes.
EARLY_BANK ?= $(firstword $(wildcard $(BUILD)/wmb_bank/pnr/6_detail.def $(BUILD)/wmb_bank/pnr/5_stitch.def) $(BANK_SYNTH)/wmb_bank.v)
EARLY_TOP ?= $(firstword $(wildcard $(BUILD)/wmb_top/pnr/6_detail.def $(BUILD)/wmb_top/pnr/5_stitch.def) $(TOP_SYNTH)/wmb_top.v)

early: early-bank early-top
early-bank: $(if $(filter %.v,$(EARLY_BANK)),$(BANK_SYNTH)/wmb_bank.v)
	cd $(ROOT) && $(SIGNOFF) run signoff/wmb_bank.toml -j $(SIGNOFF_CORES) --early $(EARLY_BANK) --out build/signoff-early/wmb_bank
early-top: $(if $(filter %.v,$(EARLY_TOP)),$(TOP_SYNTH)/wmb_top.v) views-bank
	cd $(ROOT) && $(SIGNOFF) run signoff/wmb_top.toml -j $(SIGNOFF_CORES) --early $(EARLY_TOP) --out build/signoff-early/wmb_top

# Sign-off of the sources and the testbench, with coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
signoff-function:
	@status=0; \
	$(MAKE) --no-print-directory signoff-function-bank || status=1; \
	$(MAKE) --no-print-directory signoff-function-top || status=1; \
	exit $$status
signoff-function-bank:
	cd $(ROOT) && $(SIGNOFF) run signoff/wmb_bank.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff-function/wmb_bank
signoff-function-top:
	cd $(ROOT) && $(SIGNOFF) run signoff/wmb_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff-function/wmb_top

# Continuous integration
CI_EQCHECK_WALL_S := 900
CI_TOOLS := gatesyn laypnr eqcheck signoff verilator openroad
CI_APT_PACKAGES := make g++ python3 coreutils diffutils gzip sed grep

# Install the system packages that the steps call, then look for the tools,
# which come with the machine and can't be installed from a package
ci-install:
	@missing=""; \
	for package in $(CI_APT_PACKAGES); do \
	  dpkg-query -W -f='$${Status}' $$package 2>/dev/null | grep -q 'ok installed' || missing="$$missing $$package"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "ci-install: installing$$missing"; \
	  apt-get update -qq > /dev/null && \
	  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq --no-install-recommends $$missing > /dev/null || \
	  { echo "ci-install: apt-get failed for$$missing"; exit 1; }; \
	else \
	  echo "ci-install: system packages present"; \
	fi
	@absent=""; \
	for tool in $(CI_TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "ci-install: $$tool at $$(command -v $$tool)"; else absent="$$absent $$tool"; fi; \
	done; \
	if [ -n "$$absent" ]; then echo "ci-install: missing on PATH:$$absent"; exit 1; fi
	@test -d "$(FLOW_HOME)/platforms/asap7/lib/NLDM" || { echo "ci-install: FLOW_HOME does not hold the asap7 platform"; exit 1; }
	@test -f /opt/signoff/sdc.tcl || { echo "ci-install: /opt/signoff/sdc.tcl, which the constraints source, is missing"; exit 1; }

ci-function-bank: signoff-function-bank
ci-function-top: signoff-function-top
ci-equivalence-bank:
	@test -f $(EQCHECK_STITCHED) || { echo "no stitched netlist $(EQCHECK_STITCHED): run make ci-place-bank first"; exit 1; }
	$(MAKE) equivalence-bank EQCHECK_NETLIST=$(EQCHECK_STITCHED) EQCHECK_WALL_S=$(CI_EQCHECK_WALL_S)
ci-early-bank: early-bank
# CI places the partition only through stitching, so its views come from there
ci-early-top:
	$(MAKE) early-top BANK_VIEW_DB=$(BUILD)/wmb_bank/pnr/5_stitch.odb
