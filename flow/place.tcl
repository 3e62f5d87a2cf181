source [file dirname [info script]]/setup.tcl

# TIE CELLS
# One tie cell for each load, beside it. Done here rather than at the
# floorplan, since the new cells stand off the rows until legalized and the
# grid check of the floorplan would count them as cut off.
repair_tie_fanout -separation 5

# ELECTRICAL REPAIR
# scan_en is held by case analysis in the functional constraints, so its
# port net is buffered only when asked; that builds its tree.
estimate_parasitics -placement
repair_design -case_ports
global_connect

# LEGAL PLACEMENT
# The partial blockages at the macro pin faces only steer global placement.
# The legalizer and its check treat them as hard and flag the taps beneath,
# so they go before legalizing.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
check_placement -verbose

# SETUP ESTIMATE
# Slow corner, ideal clocks, placement wires.
estimate_parasitics -placement
set report $results/3_place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts [exec head -2 $report]
set unit_report $results/3_place_units.txt
source [file dirname [info script]]/report_units.tcl

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
