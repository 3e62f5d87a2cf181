# LAYOUT FLOW TO A PLACED DESIGN
# The stage commands ($(PNR), $(PICTURE)) come from the tool includes under
# tools/. Each stage reads the database of the one before and writes its own
# under $(FLOW_RESULTS).

FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/xgtc_rx_func.sdc
MEMORY_LIST ?= build/kit/memories.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8

# Outline: frozen with the RTL. It is what 48% utilization and 1.6:1 give
# for the netlist of the chained-disable change (27,251.1 um2 of cells and
# 7,383.6 um2 of macros). Emptied, both sizes are derived from the netlist
# again.
CORE_UTILIZATION ?= 48
CORE_ASPECT ?= 1.6
CORE_WIDTH ?= 340.416
CORE_HEIGHT ?= 212.760
PLACE_DENSITY ?= 0.62

export DESIGN = xgtc_rx
export FLOW_RESULTS FLOW_NETLIST FLOW_SDC MEMORY_LIST PLATFORM_DIR FLOW_THREADS
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT PLACE_DENSITY

# Stage hooks from the tool include, if any, add options of the tool's own.
FLOW_HOOK_CTS ?=
FLOW_HOOK_ROUTE ?=
FLOW_HOOK_ECO ?=
FLOW_HOOK_REPAIR ?=
FLOW_HOOKS = $(FLOW_HOOK_CTS)
export FLOW_HOOK_CTS FLOW_HOOK_ROUTE FLOW_HOOK_ECO FLOW_HOOK_REPAIR

FLOW_SETUP = flow/setup.tcl $(MEMORY_LIST) $(FLOW_HOOK_REPAIR)

# INPUT STAMPS
# A stage depends on the stamp of its inputs rather than on their dates. The
# stamp holds the content hash of each input file and the value of each
# setting, and is rewritten only when one of them changes, so a fresh
# checkout, which dates every file anew, redoes no stage. The database of the
# stage before is still judged by its date. The thread count is left out.
FLOW_STAMP_SETTINGS = 'DESIGN=$(DESIGN)' 'PLATFORM_DIR=$(PLATFORM_DIR)' 'PNR=$(PNR)'

# $(call flow_stamp,SETTINGS)
define flow_stamp
	@mkdir -p $(dir $@)
	@scripts/stamp_inputs.sh $@ $(filter-out FORCE,$^) -- $(FLOW_STAMP_SETTINGS) $(1)
endef

# $(call flow_stage,INPUT,SCRIPT[,SETTINGS])
# A stage that fails leaves no database behind, so the next run starts there.
define flow_stage
	@mkdir -p $(FLOW_RESULTS)
	$(3) FLOW_INPUT=$(1) FLOW_OUTPUT=$@ $(PNR) $(2) > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
endef

.PHONY: FORCE
FORCE:

# STAGES
$(FLOW_RESULTS)/2_1_floorplan.inputs.sha: flow/floorplan.tcl flow/check_macros.tcl flow/m7_reserve.tcl \
  $(FLOW_SETUP) $(FLOW_NETLIST) $(FLOW_SDC) FORCE
	$(call flow_stamp,'CORE_UTILIZATION=$(CORE_UTILIZATION)' 'CORE_ASPECT=$(CORE_ASPECT)' \
	  'CORE_WIDTH=$(CORE_WIDTH)' 'CORE_HEIGHT=$(CORE_HEIGHT)')
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/2_1_floorplan.inputs.sha
	$(call flow_stage,,flow/floorplan.tcl)

$(FLOW_RESULTS)/2_2_pdn.inputs.sha: flow/pdn.tcl flow/check_supply.tcl $(FLOW_SETUP) $(FLOW_SDC) FORCE
	$(call flow_stamp)
$(FLOW_RESULTS)/2_2_pdn.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_pdn.inputs.sha
	$(call flow_stage,$<,flow/pdn.tcl)

$(FLOW_RESULTS)/2_3_scan.inputs.sha: flow/scan_swap.tcl $(FLOW_SETUP) $(FLOW_SDC) FORCE
	$(call flow_stamp)
$(FLOW_RESULTS)/2_3_scan.odb: $(FLOW_RESULTS)/2_2_pdn.odb $(FLOW_RESULTS)/2_3_scan.inputs.sha
	$(call flow_stage,$<,flow/scan_swap.tcl)

$(FLOW_RESULTS)/3_1_global.inputs.sha: flow/global_place.tcl $(FLOW_SETUP) $(FLOW_SDC) FORCE
	$(call flow_stamp,'PLACE_DENSITY=$(PLACE_DENSITY)')
$(FLOW_RESULTS)/3_1_global.odb: $(FLOW_RESULTS)/2_3_scan.odb $(FLOW_RESULTS)/3_1_global.inputs.sha
	$(call flow_stage,$<,flow/global_place.tcl)

$(FLOW_RESULTS)/3_2_stitch.inputs.sha: flow/scan_stitch.tcl $(FLOW_SETUP) $(FLOW_SDC) FORCE
	$(call flow_stamp)
$(FLOW_RESULTS)/3_2_stitch.odb: $(FLOW_RESULTS)/3_1_global.odb $(FLOW_RESULTS)/3_2_stitch.inputs.sha
	$(call flow_stage,$<,flow/scan_stitch.tcl)

$(FLOW_RESULTS)/3_place.inputs.sha: flow/place.tcl flow/report_units.tcl flow/check_supply.tcl \
  $(FLOW_SETUP) $(FLOW_SDC) FORCE
	$(call flow_stamp)
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_2_stitch.odb $(FLOW_RESULTS)/3_place.inputs.sha
	$(call flow_stage,$<,flow/place.tcl)

# From the clock tree on, each stage times the slow and the fast corner.
FLOW_LATE_SETTINGS = FLOW_CORNERS='slow fast'
$(FLOW_RESULTS)/4_cts.inputs.sha: flow/cts.tcl flow/clock_lib.tcl flow/check_supply.tcl $(FLOW_SETUP) $(FLOW_SDC) \
  $(FLOW_HOOKS) FORCE
	$(call flow_stamp,$(FLOW_LATE_SETTINGS) 'FLOW_HOOK_CTS=$(FLOW_HOOK_CTS)')
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_cts.inputs.sha
	$(call flow_stage,$<,flow/cts.tcl,$(FLOW_LATE_SETTINGS))

$(FLOW_RESULTS)/5_1_grt.inputs.sha: flow/global_route.tcl $(FLOW_SETUP) $(FLOW_SDC) FORCE
	$(call flow_stamp,$(FLOW_LATE_SETTINGS))
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/5_1_grt.inputs.sha
	$(call flow_stage,$<,flow/global_route.tcl,$(FLOW_LATE_SETTINGS))

$(FLOW_RESULTS)/5_2_route.inputs.sha: flow/route.tcl $(FLOW_SETUP) $(FLOW_SDC) $(FLOW_HOOK_ROUTE) FORCE
	$(call flow_stamp,$(FLOW_LATE_SETTINGS) 'FLOW_HOOK_ROUTE=$(FLOW_HOOK_ROUTE)')
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_2_route.inputs.sha
	$(call flow_stage,$<,flow/route.tcl,$(FLOW_LATE_SETTINGS))

# The ECO stage mends what still fails on the extracted routes and routes the
# touched nets again. Where nothing fails it passes the database on unchanged.
$(FLOW_RESULTS)/5_3_eco.inputs.sha: flow/eco.tcl $(FLOW_SETUP) $(FLOW_SDC) $(FLOW_HOOK_ECO) FORCE
	$(call flow_stamp,$(FLOW_LATE_SETTINGS) 'FLOW_HOOK_ECO=$(FLOW_HOOK_ECO)')
$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_eco.inputs.sha
	$(call flow_stage,$<,flow/eco.tcl,$(FLOW_LATE_SETTINGS))

$(FLOW_RESULTS)/6_final.inputs.sha: flow/final.tcl flow/check_supply.tcl $(FLOW_SETUP) $(FLOW_SDC) FORCE
	$(call flow_stamp,$(FLOW_LATE_SETTINGS))
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_RESULTS)/6_final.inputs.sha
	$(call flow_stage,$<,flow/final.tcl,$(FLOW_LATE_SETTINGS))
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.odb
	@test -f $@

# GDS MERGE
# The macros have no layout in the kit, so their cells stay empty, as in the
# platform's own flow.
GDS_LIBRARIES = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
$(FLOW_RESULTS)/6_final.gds: scripts/merge_gds.py $(FLOW_RESULTS)/6_final.def $(MEMORY_LIST)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_RESULTS)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS) $(shell tclsh scripts/list_memory.tcl $(MEMORY_LIST) memory_lefs),--lef $(lef)) \
	  $(foreach gds,$(GDS_LIBRARIES),--gds $(gds)) --allow-empty 'fakeram.*' --out $@.tmp > $(FLOW_RESULTS)/6_final_gds.log 2>&1 \
	  || { cat $(FLOW_RESULTS)/6_final_gds.log; exit 1; }
	mv $@.tmp $@
	cat $(FLOW_RESULTS)/6_final_gds.log

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	@test -f $@
$(FLOW_RESULTS)/scan_chains.txt: $(FLOW_RESULTS)/3_2_stitch.odb
	@test -f $@

# LAYOUT PICTURE
# Standard cells are drawn only where they are a few pixels wide, so the view
# is saved at four times the width and scaled down to 64 colours for the README.
PICTURE_WIDTH ?= 800
PICTURE_DEF ?= $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/$(DESIGN).inputs.sha: flow/picture.tcl flow/flow.mk $(MEMORY_LIST) FORCE
	$(call flow_stamp,'PICTURE=$(PICTURE)' 'PICTURE_WIDTH=$(PICTURE_WIDTH)')
$(FLOW_RESULTS)/$(DESIGN).png: $(PICTURE_DEF) $(FLOW_RESULTS)/$(DESIGN).inputs.sha
	PICTURE_DEF=$< PICTURE_OUTPUT=$(basename $@) PICTURE_WIDTH=$$(( 4 * $(PICTURE_WIDTH) )) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	magick $(basename $@)_cells.png -resize $(PICTURE_WIDTH)x -alpha off -strip -colors 64 $@

# FLOORPLAN AND SCAN CHECK
$(FLOW_RESULTS)/check_floorplan.txt: scripts/check_floorplan.py scripts/layout_common.py $(FLOW_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --memory-list $(MEMORY_LIST) \
	  --platform $(PLATFORM_DIR) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# The check must fail on a port placed on the wrong edge.
check_floorplan_case:
	@python3 scripts/check_floorplan.py --only pins --def tests/cases/floorplan_pin_side.def \
	  > $(FLOW_RESULTS)/check_floorplan_case.txt; status=$$?; cat $(FLOW_RESULTS)/check_floorplan_case.txt; \
	  test $$status -eq 1 && grep -q "^FAIL pin sides: pb_valid on the west edge" $(FLOW_RESULTS)/check_floorplan_case.txt

# FLOW CHECKS ON BAD INPUTS
# Each case must stop its stage with the message named. The unmatched
# constraint and the unconstrained endpoints run the floorplan and stitch
# stages on a bad constraint file. The other cases break one stage's
# database and run that stage's check on it.
FLOW_CASES ?= $(FLOW_RESULTS)/cases

# $(call flow_case,NAME,MESSAGE,COMMAND)
define flow_case
	@mkdir -p $(FLOW_CASES)
	@$(3) > $(FLOW_CASES)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$(2)" $(FLOW_CASES)/$(1).log; then \
	    echo "flow_checks_case: $(1) stops the flow (exit $$status):"; \
	    grep -A3 "$(2)" $(FLOW_CASES)/$(1).log | head -4 | sed 's/^/  /'; \
	  else \
	    echo "flow_checks_case: $(1) was not caught (exit $$status), see $(FLOW_CASES)/$(1).log"; exit 1; \
	  fi
endef

.PHONY: flow_checks_case
flow_checks_case: $(FLOW_NETLIST) $(MEMORY_LIST) $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_pdn.odb \
  $(FLOW_RESULTS)/3_1_global.odb $(FLOW_RESULTS)/3_place.odb
	$(call flow_case,unmatched_port,constraints of tests/cases/unmatched_port.sdc that match nothing,\
	  FLOW_RESULTS=$(FLOW_CASES) FLOW_INPUT= FLOW_OUTPUT=$(FLOW_CASES)/unmatched_port.odb \
	  FLOW_SDC=tests/cases/unmatched_port.sdc $(PNR) flow/floorplan.tcl)
	$(call flow_case,macro_overlap,illegal macro placement,\
	  FLOW_RESULTS=$(FLOW_CASES) FLOW_INPUT=$(FLOW_RESULTS)/2_1_floorplan.odb $(PNR) tests/cases/macro_overlap.tcl)
	$(call flow_case,supply_open,unconnected supply pins,\
	  FLOW_RESULTS=$(FLOW_CASES) FLOW_INPUT=$(FLOW_RESULTS)/2_2_pdn.odb $(PNR) tests/cases/supply_open.tcl)
	$(call flow_case,grid_open,Check connectivity failed on VDD,\
	  FLOW_RESULTS=$(FLOW_CASES) FLOW_INPUT=$(FLOW_RESULTS)/2_2_pdn.odb $(PNR) tests/cases/grid_open.tcl)
	$(call flow_case,unconstrained_ring,unconstrained endpoints,\
	  FLOW_RESULTS=$(FLOW_CASES) FLOW_INPUT=$(FLOW_RESULTS)/3_1_global.odb FLOW_OUTPUT=$(FLOW_CASES)/unconstrained_ring.odb \
	  FLOW_SDC=tests/cases/unconstrained_ring.sdc $(PNR) flow/scan_stitch.tcl)
	$(call flow_case,cell_off_row,detailed placement checks failed,\
	  FLOW_RESULTS=$(FLOW_CASES) FLOW_INPUT=$(FLOW_RESULTS)/3_place.odb $(PNR) tests/cases/cell_off_row.tcl)

# ECO ON A SLOWED PATH
# The three worst setup paths of the routed design are slowed to regular Vt,
# and the ECO stage must repair them with nothing left failing.
.PHONY: eco_case
eco_case: $(FLOW_RESULTS)/5_2_route.odb
	@mkdir -p $(FLOW_CASES)
	$(FLOW_LATE_SETTINGS) FLOW_RESULTS=$(FLOW_CASES) FLOW_INPUT=$< FLOW_OUTPUT=$(FLOW_CASES)/eco_slow_path.odb \
	  $(PNR) tests/cases/eco_slow_path.tcl > $(FLOW_CASES)/eco_slow_path.log 2>&1 \
	  || { tail -20 $(FLOW_CASES)/eco_slow_path.log; exit 1; }
	$(FLOW_LATE_SETTINGS) FLOW_RESULTS=$(FLOW_CASES) FLOW_INPUT=$(FLOW_CASES)/eco_slow_path.odb \
	  FLOW_OUTPUT=$(FLOW_CASES)/5_3_eco.odb $(PNR) flow/eco.tcl > $(FLOW_CASES)/5_3_eco.log 2>&1 \
	  || { tail -20 $(FLOW_CASES)/5_3_eco.log; exit 1; }
	@cat $(FLOW_CASES)/5_3_eco.txt
	@grep -q '^repaired: setup' $(FLOW_CASES)/5_3_eco.txt && ! grep -q '^still failing' $(FLOW_CASES)/5_3_eco.txt

.PHONY: floorplan global_place place cts global_route route eco final gds flow_picture check_floorplan check_floorplan_case
floorplan: $(FLOW_RESULTS)/2_3_scan.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global_route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
eco: $(FLOW_RESULTS)/5_3_eco.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
global_place: $(FLOW_RESULTS)/3_2_stitch.odb
place: $(FLOW_RESULTS)/3_place.odb
flow_picture: $(FLOW_RESULTS)/$(DESIGN).png
check_floorplan: $(FLOW_RESULTS)/check_floorplan.txt
