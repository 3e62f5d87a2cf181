# RESET AND SCAN SIMULATIONS
# Poppy runs both benches in four states from X, with no random start. The
# reset bench runs on the RTL and, when RESET_XCHECK_NETLIST names one, on a
# netlist. The scan bench runs on the netlist written from the placed design,
# or from a later DEF named by SCAN_SHIFT_DEF.
# Netlists take the kit's cell models with their specify blocks off.
CHECK_SIMULATOR ?= poppy sim --seed 1 --threads 4
CHECK_GATE_OPTIONS ?= -nospecify
CHECKS_DIR ?= build/checks
RESET_XCHECK_NETLIST ?=
SCAN_SHIFT_DEF ?= $(FLOW_RESULTS)/3_place.def
SCAN_SHIFT_SWAP ?= 3,4

CHECK_ENV = SIMULATOR='$(CHECK_SIMULATOR)' SIMULATOR_GATE_OPTIONS='$(CHECK_GATE_OPTIONS)' \
  PLATFORM_DIR='$(PLATFORM_DIR)' MEMORY_LIST='$(MEMORY_LIST)'

.PHONY: reset_xcheck reset_xcheck_rtl reset_xcheck_netlist reset_xcheck_case
reset_xcheck: reset_xcheck_rtl $(if $(RESET_XCHECK_NETLIST),reset_xcheck_netlist)

reset_xcheck_rtl:
	$(CHECK_ENV) scripts/run_reset_xcheck.sh --out $(CHECKS_DIR)/reset_xcheck_rtl

reset_xcheck_netlist:
	$(CHECK_ENV) scripts/run_reset_xcheck.sh --out $(CHECKS_DIR)/reset_xcheck_netlist \
	  --netlist $(RESET_XCHECK_NETLIST)

# The bench must fail on the RTL with the reset of ploam_valid taken out.
reset_xcheck_case:
	$(CHECK_ENV) scripts/run_reset_xcheck.sh --out $(CHECKS_DIR)/reset_xcheck_case \
	  --patch tests/cases/reset_xcheck_ploam_valid.patch --expect 'ploam_valid is x'

.PHONY: scan_shift scan_shift_case
scan_shift: $(SCAN_SHIFT_DEF) $(FLOW_RESULTS)/scan_chains.txt $(MEMORY_LIST)
	$(CHECK_ENV) scripts/run_scan_shift.sh --out $(CHECKS_DIR)/scan_shift \
	  --def $(SCAN_SHIFT_DEF) --chains $(FLOW_RESULTS)/scan_chains.txt

# The bench must fail on a copy of the placed netlist with two scan inputs swapped.
scan_shift_case: $(SCAN_SHIFT_DEF) $(FLOW_RESULTS)/scan_chains.txt $(MEMORY_LIST)
	$(CHECK_ENV) scripts/run_scan_shift.sh --out $(CHECKS_DIR)/scan_shift_case \
	  --def $(SCAN_SHIFT_DEF) --chains $(FLOW_RESULTS)/scan_chains.txt \
	  --swap $(SCAN_SHIFT_SWAP) --expect 'scan_shift: FAIL, 2 of 16 chains'
