# Cunner-WMB build

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all help signoff ci
all: help

help:
	@echo "make test      testbench on the RTL (every run)"
	@echo "make model     protocol models"
	@echo "make synth     synthesis of both levels"
	@echo "make place     flow through placement of both levels"
	@echo "make signoff   both levels to GDS, the sign-off command, and the own scripts"
	@echo "make ci        what CI runs"

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk
-include scripts/targets.mk

# Build both levels to GDS and their views, sign off the partition and the top whole,
# then run the own target scripts (the slot error on the top's sign-off parasitics), the four-state reset simulation, the fresh-session reading of the views and
# the report of the top's shift timing that its models cannot carry.
# Every step runs even when one before it fails, and the target fails if any did. The recipe names make
# through RECURSE, so that make -n prints it and runs nothing: a line that names $(MAKE) runs even then,
# and the sign-off command empties each run folder as it starts.
RECURSE = $(MAKE) --no-print-directory
signoff:
	@status=0; \
	$(RECURSE) handoff-bank || status=1; \
	$(RECURSE) handoff-top || status=1; \
	$(SIGNOFF) run signoff/wmb_bank.toml -j $(SIGNOFF_CORES) --out build/signoff/wmb_bank || status=1; \
	$(SIGNOFF) run signoff/wmb_top.toml -j $(SIGNOFF_CORES) --out build/signoff/wmb_top || status=1; \
	$(SIGNOFF) run signoff/wmb_bank_shift.toml -j $(SIGNOFF_CORES) --only power,ir --out build/signoff/wmb_bank-shift || status=1; \
	$(SIGNOFF) run signoff/wmb_top_shift.toml -j $(SIGNOFF_CORES) --only power,ir --out build/signoff/wmb_top-shift || status=1; \
	$(RECURSE) -k targets SLOT_PARASITICS=extracted || status=1; \
	$(RECURSE) reset-sim || status=1; \
	$(RECURSE) check-views || status=1; \
	$(RECURSE) report-top-shift || status=1; \
	exit $$status

ci:
	.ci/run
