set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set results $::env(FLOW_RESULTS)
set thread_count $::env(FLOW_THREADS)
source $::env(MEMORY_LIST)

set vt_tags {R L SL}
set tap_master TAPCELL_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_R
set row_site asap7sc7p5t

# LIBRARIES
# Placement works at the slow corner alone. The clock tree and routing stages
# load the fast corner as well, so that hold is repaired where it binds. The
# macros have one view, which serves both corners.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set corner_process {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set process [dict get $corner_process $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach lib $memory_libs {
    read_liberty {*}$corner_option $lib
  }
}

# DESIGN
if {$::env(FLOW_INPUT) eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $memory_lefs {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
} else {
  read_db $::env(FLOW_INPUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# A constraint whose object is not found, or that is left with an empty list,
# only warns in the reader, so the stage stops on such a warning itself.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
set unmatched [regexp -all -inline -line {^.*(?:not found|lists is empty).*$} $sdc_messages]
if {[llength $unmatched]} {
  error "constraints of $::env(FLOW_SDC) that match nothing:\n[join $unmatched \n]"
}

# WIRE MODEL
# The platform file gives M8 and M9 no resistance, which stops the grid
# analysis, so they take the values of the extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LAYERS
# Signals stay on M1 to M7; M8 and M9 carry only the supply. The floorplan
# sets the same once it has made the tracks.
if {$::env(FLOW_INPUT) ne ""} {
  set_routing_layers -signal M1-M7 -clock M4-M7
}

# SUPPLY NETS
# Each stage that adds cells joins them with global_connect.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# BARRED CELLS
# DFFHQx4 has no scan twin. Falling-edge and asynchronous flops, latches and
# the tiny drive strengths are kept out of repair as well.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDFL* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

set_thread_count $thread_count

# REPAIR SETTINGS
# Settings of the layout tool's own that steer every repair, if its include
# names them.
if {[info exists ::env(FLOW_HOOK_REPAIR)] && $::env(FLOW_HOOK_REPAIR) ne ""} {
  source $::env(FLOW_HOOK_REPAIR)
}
