# Build, test and sign-off of xgtc_rx.
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include flow/targets.mk
include flow/views.mk
include tools/equiv.mk
include tools/checks.mk
include model/model.mk

# MEMORY LIST
$(MEMORY_LIST): scripts/make_memory_list.tcl
	tclsh scripts/make_memory_list.tcl $(dir $@) $(PLATFORM_DIR)

.PHONY: memories
memories: $(MEMORY_LIST)

# SIGN-OFF
SIGNOFF_CONFIG := signoff/xgtc_rx.toml

# Sign-off takes every core unless told, and CI runs these beside other steps.
# The early run times each of the two modes at three corners, one core each.
SIGNOFF_FUNCTION_CORES ?= 7
SIGNOFF_EARLY_CORES ?= 6

.PHONY: lock function early signoff
lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_FUNCTION_CORES) \
	  --out build/signoff/function

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_EARLY_CORES) --out build/signoff/early

# The feed points of the static IR-drop analysis come from the final layout's
# M9 straps under the chip's bump array, and are committed beside the
# configuration that includes them.
POWER_SOURCES := signoff/xgtc_rx_power.toml
SIGNOFF_CORES ?= 6
# make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv after a passing run.
SIGNOFF_ARGS ?=

.PHONY: power_sources signoff_run
power_sources: $(FLOW_RESULTS)/6_final.def
	python3 scripts/make_power_sources.py --def $< --out $(POWER_SOURCES)
	@git diff --quiet -- $(POWER_SOURCES) 2>/dev/null || echo "note: $(POWER_SOURCES) changed, commit it with the layout"

signoff_run: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def power_sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/xgtc_rx

# The four-state reset check of the synthesized netlist, in CI: a state that
# has no defined value after power-up and decides its own reset can stay
# unknown in a netlist, where the RTL simulation gives it a value.
.PHONY: reset_xcheck_synth
reset_xcheck_synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory reset_xcheck_netlist RESET_XCHECK_NETLIST=$< CHECKS_DIR=build/checks_synth

.PHONY: scan_shift_final reset_xcheck_final
scan_shift_final: $(FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan_shift SCAN_SHIFT_DEF=$< CHECKS_DIR=build/checks_final

reset_xcheck_final: $(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory reset_xcheck_netlist RESET_XCHECK_NETLIST=$< CHECKS_DIR=build/checks_final

# The whole sign-off rebuilds the design to GDS, runs the sign-off command,
# and then the project's own checks of the final layout and netlist, and
# writes and checks the hand-off views.
SIGNOFF_STEPS := signoff_run check_final check_final_case scan_shift_final reset_xcheck_final views views_check \
  views_check_case

signoff:
	RUN_NAME=signoff scripts/run_ci.sh $(SIGNOFF_STEPS)

# CI
# The design and testbench sign-off, the flow through placement with its
# floorplan and scan check, equivalence of the placed netlist, the early
# sign-off of the placed design, and the reset and scan simulations.
# Each step gives its threads and the steps it waits for (scripts/run_ci.sh).
# The function sign-off runs beside synthesis and the flow. The early
# sign-off of the placed design, the longest check after it, goes first, so
# that it runs beside the function sign-off while equivalence waits for that
# to end.
CI_STEPS := function:$(SIGNOFF_FUNCTION_CORES) place:$(FLOW_THREADS) lock:1 reset_xcheck:4 \
  early:$(SIGNOFF_EARLY_CORES):place equiv:$(EQUIV_THREADS):place check_floorplan:1:place scan_shift:4:place \
  reset_xcheck_synth:4:place

.PHONY: ci
ci:
	scripts/run_ci.sh $(CI_STEPS)

.PHONY: help
help:
	@echo "make ci        the checks that CI runs"
	@echo "make function  sign-off of the design description and the testbench"
	@echo "make synth     synthesis of the full block"
	@echo "make place     layout flow through placement"
	@echo "make reset_xcheck  four-state reset check (RESET_XCHECK_NETLIST=FILE adds a netlist)"
	@echo "make scan_shift    scan shift through every chain of the placed design"
	@echo "make model     model check of the reassembly protocol"
	@echo "make model-bank    write-buffer depth, bank functions and access rules against the bank rule"
	@echo "make views     hand-off views of the final layout in build/views (views_check holds the LEF)"
	@echo "make signoff   the whole sign-off"
