set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]

# FILLERS
# Decaps first where they fit, plain fillers in the rest, in every Vt so that
# each gap takes the cell of its neighbours' implant.
set filler_masters {}
foreach tag $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_$tag
  }
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# CHECKS ON THE ROUTED DESIGN
check_antennas -report_file $results/6_final_antenna.rpt
source [file dirname [info script]]/check_supply.tcl

# DATABASE
# Written before the extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog [file rootname $::env(FLOW_OUTPUT)].v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set report $results/6_final_timing.txt
set channel [open $report w]
puts $channel "final, extracted, slow and fast corners"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec cat $report]
