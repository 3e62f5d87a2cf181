set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route -output_drc $results/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -save_guide_updates -verbose 1

# Timing repair on the extracted routes, where the tool has a command of its own for it.
if {[info exists ::env(FLOW_HOOK_ROUTE)] && $::env(FLOW_HOOK_ROUTE) ne ""} {
  source $::env(FLOW_HOOK_ROUTE)
}

write_db $::env(FLOW_OUTPUT)
