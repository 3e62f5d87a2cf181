# EQUIVALENCE WITH THE RTL
# eqcheck proves a netlist equal to the RTL. The default is the last netlist
# of the flow, written from the placed database with scan flops and stitched
# chains. EQUIV_NETLIST may also name a Verilog netlist, such as the
# synthesized one.
EQUIV_NETLIST ?= $(FLOW_RESULTS)/3_place.odb
EQUIV_TOP ?= $(SYNTH_TOP)
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_PARAMETERS ?= $(SYNTH_PARAMETERS)
EQUIV_HINTS ?= $(or $(SYNTH_STAGES),$(SYNTH_DIR)/stages)
EQUIV_CLOCKS ?= core_clk ring_clk
EQUIV_CONSTANTS ?= scan_en=0 scan_mode=0
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_RESETS ?=
EQUIV_RESET_CYCLES ?= 4
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 540
EQUIV_RSS_GB ?= 12
EQUIV_DIR ?= build/equiv
EQUIV_LIBS ?= $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

# $(call equiv_proof,NETLIST,FOLDER)
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in
# its working folder, so it runs in the real FOLDER with its inputs in in/.
# A placed database is first written as Verilog. The scan outputs are taken
# off a copy of the netlist and off the reference, because the RTL ties them
# low and only the layout stitches the chains. Macros and clock gates stay
# library cells in the reference, so macros are compared at their pins.
# The inner stages of synthesis (SYNTH_STAGES) guide the search. Without them
# a netlist of the block's size found no answer within the budget, so a
# missing folder stops the run. Set EQUIV_HINTS empty for a small unit.
# Only exit 0 is a proof. 1 is a difference, 2 no answer (a time-out too),
# and 3 to 5 a refused input or a tool that could not run. The exit is left
# in FOLDER/status for the rule to judge.
define equiv_proof
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@if [ -n "$(EQUIV_HINTS)" ]; then \
	  test -d $(EQUIV_HINTS) || { echo "equiv: no folder $(EQUIV_HINTS); synthesize with SYNTH_STAGES=$(EQUIV_HINTS)"; exit 1; }; \
	  cp -r $(EQUIV_HINTS) $(2)/in/hints; \
	fi
	@case $(1) in \
	  *.odb) echo "equiv: netlist of $(1)"; \
	         EQUIV_DB=$(1) EQUIV_OUTPUT=$(2)/netlist.v $(PNR) tools/equiv_netlist.tcl \
	           > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; } ;; \
	  *.v)   echo "equiv: netlist $(1)"; cp $(1) $(2)/netlist.v ;; \
	  *)     echo "equiv: $(1) is neither a database (.odb) nor a netlist (.v)"; exit 1 ;; \
	esac
	@python3 tools/remove_outputs.py $(2)/netlist.v $(2)/in/net.v --top $(EQUIV_TOP) \
	  $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS))
	@memory_libs=$$(echo 'source $(abspath $(MEMORY_LIST)); puts $$memory_libs' | tclsh) && \
	gatesyn ref --top $(EQUIV_TOP) $(addprefix -G ,$(EQUIV_PARAMETERS)) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $$(printf -- '--lib %s ' $$memory_libs) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(abspath $(EQUIV_RTL)) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@grep -v -E '^(wire|memory|module|file) ' $(2)/in/findings.txt | sed 's/^/equiv: reference: /' || true
	@cd $(2) && EQUIV_TOP='$(EQUIV_TOP)' EQUIV_INPUTS=in EQUIV_JOB=job.yaml \
	  EQUIV_LIBS='$(EQUIV_LIBS)' MEMORY_LIST='$(abspath $(MEMORY_LIST))' EQUIV_CLOCKS='$(EQUIV_CLOCKS)' \
	  EQUIV_CONSTANTS='$(EQUIV_CONSTANTS)' EQUIV_RESETS='$(EQUIV_RESETS)' EQUIV_RESET_CYCLES='$(EQUIV_RESET_CYCLES)' \
	  EQUIV_THREADS='$(EQUIV_THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
	  EQUIV_RSS_GB='$(EQUIV_RSS_GB)' tclsh $(abspath tools/equiv_job.tcl)
	@echo "equiv: $(2)/in/net.v against the RTL of $(EQUIV_TOP)"
	@cd $(2) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; } && \
	  echo $$(( $$(date +%s) - start )) > seconds
	@sed -n 's/^.*\] Verdict:/equiv: Verdict:/p' $(2)/eqcheck.out | grep . || tail -20 $(2)/eqcheck.out
	@echo "equiv: exit $$(cat $(2)/status) after $$(cat $(2)/seconds) s"
endef

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(MEMORY_LIST)
	$(call equiv_proof,$<,$(shell realpath -m $(EQUIV_DIR)))
	@test "$$(cat $(shell realpath -m $(EQUIV_DIR))/status)" = 0

# BAD INPUT
# The proof must fail on a copy of a netlist in which the first XOR2 has
# become an XNOR2. On a small unit the difference is found (exit 1). At the
# size of the block the search can also end without an answer (exit 2), which
# fails equiv as well, and it then takes the whole wall budget. A refused
# input (exit 3 to 5) shows nothing, so it fails this rule.
EQUIV_CASE_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_CASE_DIR ?= build/equiv_case

.PHONY: equiv_case
equiv_case: $(EQUIV_CASE_NETLIST) $(MEMORY_LIST)
	@mkdir -p $(EQUIV_CASE_DIR)
	@sed '0,/\bXOR2x2_ASAP7_75t_R /s//XNOR2x2_ASAP7_75t_R /' $< > $(EQUIV_CASE_DIR)/one_gate.v
	@diff $< $(EQUIV_CASE_DIR)/one_gate.v | sed -n 's/^> */equiv_case: changed to /p' | grep . \
	  || { echo "equiv_case: no XOR2 in $<"; exit 1; }
	$(call equiv_proof,$(EQUIV_CASE_DIR)/one_gate.v,$(shell realpath -m $(EQUIV_CASE_DIR))/run)
	@case $$(cat $(shell realpath -m $(EQUIV_CASE_DIR))/run/status) in \
	  1) echo "equiv_case: the change was found" ;; \
	  2) echo "equiv_case: no answer on the changed netlist, so equiv fails on it" ;; \
	  *) echo "equiv_case: the changed netlist was not judged"; exit 1 ;; \
	esac
