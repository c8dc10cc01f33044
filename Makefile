# Cunner-WMB build

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all help
all: help

help:
	@echo "make test      testbench on the RTL (every run)"
	@echo "make model     protocol models"
	@echo "make synth     synthesis of both levels"
	@echo "make place     flow through placement of both levels"
	@echo "make ci        what CI runs"

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk
-include scripts/targets.mk
