# HAND-OFF VIEWS
# Every view is written from the final database into $(VIEWS_DIR): GDS, LEF
# abstract, Liberty by mode and corner, netlists, SPEF and the chip's SDC.
# None of them is committed.
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= ss tt ff
VIEWS_INPUT ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DEF ?= $(FLOW_RESULTS)/6_final.def
VIEWS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
VIEWS_CASES ?= $(VIEWS_DIR)/cases

VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(DESIGN)_$(mode)_$(corner).lib))
VIEWS = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v \
  $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_LIBS) $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: views views_check views_check_case views_compare
views: $(VIEWS)
	@ls -l $(VIEWS)

# GDS AND SPEF
# The kit's SRAMs have no layout, so their cells stay empty in the GDS. The
# kit has one set of extraction rules, so one SPEF serves every corner.
$(VIEWS_DIR)/$(DESIGN).gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_SPEF)
	@mkdir -p $(dir $@)
	cp $< $@

# LEF ABSTRACT
$(VIEWS_DIR)/$(DESIGN).lef: flow/write_lef.py scripts/check_m7_reservation.py scripts/layout_common.py $(VIEWS_DEF) $(MEMORY_LIST)
	@mkdir -p $(dir $@)
	python3 flow/write_lef.py --def $(VIEWS_DEF) --platform $(PLATFORM_DIR) --memory-list $(MEMORY_LIST) --out $@.tmp
	mv $@.tmp $@

# NETLISTS
$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v &: flow/views_netlist.tcl $(VIEWS_INPUT)
	@mkdir -p $(dir $@)
	VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_NETLIST_PHYSICAL=$(VIEWS_DIR)/$(DESIGN)_physical.v \
	  $(PNR) flow/views_netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist.log; rm -f $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v; exit 1; }

# TIMING MODELS
# One session for each mode and corner.
# $(call views_lib,MODE,CORNER)
define views_lib
$(VIEWS_DIR)/lib/$(DESIGN)_$(1)_$(2).lib: flow/views.tcl flow/timing_lib.tcl constraints/$(DESIGN)_$(1).sdc $(VIEWS_INPUT) $(VIEWS_SPEF) $(MEMORY_LIST)
	@mkdir -p $$(dir $$@)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(shell echo $(2) | tr a-z A-Z) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=constraints/$(DESIGN)_$(1).sdc VIEWS_OUTPUT=$$@ FLOW_THREADS=$(VIEWS_THREADS) \
	  $(PNR) flow/views.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_lib,$(mode),$(corner)))))

# CONSTRAINTS FOR THE CHIP
$(VIEWS_DIR)/$(DESIGN)_%.sdc: flow/views_sdc.tcl constraints/$(DESIGN)_%.sdc
	@mkdir -p $(dir $@)
	tclsh flow/views_sdc.tcl constraints/$(DESIGN)_$*.sdc $@

# CHECK OF THE VIEWS
# The LEF against the final DEF (size, pins, sides, layers, obstructions) and
# against the M7 reservation, and the ports of the models and netlists
# against the LEF's.
views_check: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_LIBS) $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v
	python3 scripts/check_views.py --lef $< --def $(VIEWS_DEF) --platform $(PLATFORM_DIR) \
	  $(foreach lib,$(VIEWS_LIBS),--lib $(lib)) --netlist $(VIEWS_DIR)/$(DESIGN).v --netlist $(VIEWS_DIR)/$(DESIGN)_physical.v \
	  > $(VIEWS_DIR)/views_check.txt; status=$$?; cat $(VIEWS_DIR)/views_check.txt; exit $$status

# The check must pass on the abstract written from a small DEF, and fail on
# that abstract with M7 obstructed over the whole die, with a pin moved, and
# beside a model whose ports differ.
# $(call views_case,NAME,LEF,FAIL LINE[,OPTIONS])
define views_case
	@python3 scripts/check_views.py --lef $(2) --def tests/cases/views_block.def --platform $(PLATFORM_DIR) $(4) \
	  > $(VIEWS_CASES)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -F -- '$(3)' $(VIEWS_CASES)/$(1).log; then \
	    echo "views_check_case: $(1) fails as it must (exit $$status):"; grep '^FAIL ' $(VIEWS_CASES)/$(1).log | sed 's/^/  /'; \
	  else \
	    echo "views_check_case: $(1) was not caught (exit $$status), see $(VIEWS_CASES)/$(1).log"; exit 1; \
	  fi
endef

views_check_case: $(MEMORY_LIST)
	@mkdir -p $(VIEWS_CASES)
	@python3 flow/write_lef.py --def tests/cases/views_block.def --platform $(PLATFORM_DIR) --memory-list $(MEMORY_LIST) \
	  --out $(VIEWS_CASES)/views_block.lef > $(VIEWS_CASES)/views_block.log 2>&1 \
	  && python3 scripts/check_views.py --lef $(VIEWS_CASES)/views_block.lef --def tests/cases/views_block.def \
	  --platform $(PLATFORM_DIR) >> $(VIEWS_CASES)/views_block.log 2>&1 \
	  && echo "views_check_case: the abstract of tests/cases/views_block.def passes" \
	  || { echo "views_check_case: the abstract of tests/cases/views_block.def fails, see $(VIEWS_CASES)/views_block.log"; exit 1; }
	$(call views_case,m7_blocked,tests/cases/views_m7_blocked.lef,FAIL M7 reservation in the LEF: 10 of 10 reserved tracks)
	$(call views_case,pin_moved,tests/cases/views_pin_moved.lef,FAIL pins: 6 pins in the LEF$(comma) 6 in the DEF)
	$(call views_case,model_ports,$(VIEWS_CASES)/views_block.lef,FAIL timing model ports: views_block.lib: 3 signal ports,\
	  --lib tests/cases/views_block.lib)

# TIMING MODEL AGAINST THE LAYOUT
# A few port arcs of the functional model at SS and FF, against the same
# paths timed on the final layout with its SPEF.
views_compare: $(VIEWS_DIR)/lib/$(DESIGN)_func_ss.lib $(VIEWS_DIR)/lib/$(DESIGN)_func_ff.lib $(VIEWS_DIR)/$(DESIGN).v \
  $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_func.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LIST=$(MEMORY_LIST) python3 scripts/compare_timing_model.py --views $(VIEWS_DIR) \
	  --def $(VIEWS_DEF) --spef $(VIEWS_SPEF) --netlist $(VIEWS_DIR)/$(DESIGN).v --timer '$(TIMER)' \
	  --out $(VIEWS_DIR)/compare > $(VIEWS_DIR)/views_compare.txt; status=$$?; cat $(VIEWS_DIR)/views_compare.txt; exit $$status

# PIN TABLE
# doc/pins.rst is written from the final DEF and committed with the notes.
PIN_TABLE_RUN ?=
.PHONY: pin_table
pin_table: $(VIEWS_DEF)
	$(if $(PIN_TABLE_RUN),,$(error PIN_TABLE_RUN must name the run that made $(VIEWS_DEF)))
	python3 scripts/pin_table.py --def $< --run '$(PIN_TABLE_RUN)' --out doc/pins.rst
