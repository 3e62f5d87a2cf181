# Build, test and sign-off of xgtc_rx.
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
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

.PHONY: lock function early signoff
lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG)

# CI
# The design and testbench sign-off, the flow through placement with its
# floorplan and scan check, equivalence of the placed netlist, the early
# sign-off of the placed design, and the reset and scan simulations.
CI_STEPS := lock function place check_floorplan equiv early reset_xcheck scan_shift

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
	@echo "make signoff   the whole sign-off"
