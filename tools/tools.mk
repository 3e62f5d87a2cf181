# SYNTHESIS
# gatesyn builds the flat netlist at the SS corner from the file list of
# design.json and the trimmed memory list. SYNTH_STAGES names a folder for the
# inner stages that eqcheck reads; leave it empty otherwise.
SYNTH_TOP ?= xgtc_rx
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/xgtc_rx_func.sdc
SYNTH_THREADS ?= 4
SYNTH_PARAMETERS ?=
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
MEMORY_LIST ?= build/kit/memories.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# The netlist depends on the content of its inputs, not on their dates: the
# stamp is rewritten only when a file or a setting changes (see flow/flow.mk).
# The thread count is left out.
$(SYNTH_DIR)/$(SYNTH_TOP).inputs.sha: tools/synth.tcl scripts/check_no_wide_macro.tcl $(SYNTH_SDC) \
  $(RTL_FILES) $(MEMORY_LIST) FORCE
	@mkdir -p $(SYNTH_DIR)
	@scripts/stamp_inputs.sh $@ $(filter-out FORCE,$^) -- 'SYNTH_TOP=$(SYNTH_TOP)' \
	  'SYNTH_PARAMETERS=$(SYNTH_PARAMETERS)' 'SYNTH_STAGES=$(SYNTH_STAGES)' 'PLATFORM_DIR=$(PLATFORM_DIR)'

$(SYNTH_NETLIST): $(SYNTH_DIR)/$(SYNTH_TOP).inputs.sha
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_STAGES='$(SYNTH_STAGES)' \
	SYNTH_FILES='$(RTL_FILES)' MEMORY_LIST='$(MEMORY_LIST)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	tclsh scripts/check_no_wide_macro.tcl $@ || { rm -f $@; exit 1; }

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)
FORCE:
