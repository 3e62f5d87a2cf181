set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]

# LAYERS
# M1 is left to pin access inside the cells. A quarter of each layer's
# capacity is held back for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set congestion_report $results/5_1_congestion.rpt
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
set report $results/5_1_grt_timing.txt
set channel [open $report w]
puts $channel "after global route"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# REPAIR ON ROUTED ESTIMATES
# The routes of nets that the repair leaves alone are kept.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "\nafter repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
puts [exec head -20 $report]

write_db $::env(FLOW_OUTPUT)
