# Testbench runs

TB_BUILD   := $(BUILD)/tb
TB_TOP     := wmb_tb
TB_SOURCES := tb/wmb_ref_pkg.sv tb/wmb_array_model.sv tb/wmb_tb.sv
TB_PERIOD  := 0.8333
TB_THREADS := 2
TB_RUNS    := test=workload,seed=1 test=read_hit,seed=2 test=ordering,seed=3 test=resources,seed=4 \
              test=ecc,seed=5 test=core_reset,seed=6 test=ring,seed=7 test=random,seed=8 test=random,seed=9 \
              test=shift,seed=10 test=stream,seed=11 test=clear_drain,seed=12

# RTL as the design description lists it; before it exists, every RTL file with the packages first
TB_RTL := $(shell if [ -f design.json ]; then \
            python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
          else \
            ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$'; \
          fi)
TB_MACROS := macros/fakeregfile_64x64.v
TB_CELLS  := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
TB_FILES  := $(filter-out $(TB_MACROS),$(TB_RTL)) $(TB_MACROS) $(TB_CELLS) $(TB_SOURCES)

# Compile with the output split and at -O1, as sign-off builds the bench
TB_VERILATOR := verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                --timescale 1ns/1ps --top-module $(TB_TOP) --output-groups 4 --output-split-cfuncs 1000 \
                -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: test test-four-state tb-build

tb-build: $(TB_BUILD)/obj/V$(TB_TOP)

$(TB_BUILD)/obj/V$(TB_TOP): $(TB_FILES) tb/tb.mk
	@test -n "$(TB_CELLS)" || { echo "no cell models under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@test -n "$(TB_RTL)" || { echo "no RTL files found"; exit 1; }
	@mkdir -p $(TB_BUILD)
	@echo "Building the testbench in $(TB_BUILD)/obj"
	@$(TB_VERILATOR) -Mdir $(TB_BUILD)/obj $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || \
	  { tail -40 $(TB_BUILD)/build.log; echo "testbench build failed, see $(TB_BUILD)/build.log"; exit 1; }

# Each run passes when its last line of its own is BENCH PASS; lines starting "- " are the simulator's
define TB_RUN_ALL
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(TB_BUILD)/$(1)$$run.log; \
	  start=$$(date +%s%N); \
	  $(2) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; code=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '$(SIM_OWN_LINES)' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-28s %s %4d.%d s  %s\n' "$$run" $$result $$((tenths / 10)) $$((tenths % 10)) "$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	  if [ $$result = FAIL ]; then grep -m 3 -E '^ERROR|%Error' $$log | cut -c1-300; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

test: $(TB_BUILD)/obj/V$(TB_TOP)
	$(call TB_RUN_ALL,,$(TB_BUILD)/obj/V$(TB_TOP))

# The four-state simulator comes from tools/tools.mk
test-four-state:
	@test -n "$(call sim_four_state,x,y)" || { echo "sim_four_state is not defined; tools/tools.mk defines it"; exit 1; }
	@test -n "$(TB_CELLS)" || { echo "no cell models under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@mkdir -p $(TB_BUILD)/four_state
	@printf '%s\n' $(TB_FILES) > $(TB_BUILD)/four_state/files.f
	$(call TB_RUN_ALL,four_state/,$(call sim_four_state,$(TB_BUILD)/four_state/files.f,$(TB_TOP)))

# Four-state reset simulation of the top. RESET_SIM_ARGS passes plusargs, such as
# +skip_core_reset, which must make it fail.
RESET_TOP      := wmb_reset_tb
RESET_SOURCES  := tb/wmb_reset_tb.sv
RESET_BUILD    := $(TB_BUILD)/reset
RESET_SIM_ARGS ?=
RESET_FILES    := $(filter-out $(TB_MACROS),$(TB_RTL)) $(TB_MACROS) $(TB_CELLS) $(RESET_SOURCES)

.PHONY: reset-sim

reset-sim:
	@test -n "$(call sim_four_state,x,y)" || { echo "sim_four_state is not defined; tools/tools.mk defines it"; exit 1; }
	@test -n "$(TB_CELLS)" || { echo "no cell models under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@missing=0; for file in $(RESET_FILES); do \
	  test -f $$file || { echo "reset simulation input missing: $$file"; missing=1; }; \
	done; test $$missing -eq 0
	@mkdir -p $(RESET_BUILD)
	@printf '%s\n' $(RESET_FILES) > $(RESET_BUILD)/files.f
	@echo "Four-state reset simulation of wmb_top, log in $(RESET_BUILD)/reset.log"
	@$(call sim_four_state,$(RESET_BUILD)/files.f,$(RESET_TOP)) $(RESET_SIM_ARGS) > $(RESET_BUILD)/reset.log 2>&1; \
	  code=$$?; \
	  grep -E '^(reset simulation|resets released|checked|FIGURE|RESET SIM)' $(RESET_BUILD)/reset.log; \
	  grep -E '^ERROR: [][a-z0-9_]+ is ' $(RESET_BUILD)/reset.log | head -20; \
	  last=$$(grep -E '^RESET SIM (PASS|FAIL)$$' $(RESET_BUILD)/reset.log | tail -1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "RESET SIM PASS" ] || grep -q 'RESET SIM FAIL' $(RESET_BUILD)/reset.log; then \
	    echo "reset simulation failed, see $(RESET_BUILD)/reset.log"; exit 1; \
	  fi
