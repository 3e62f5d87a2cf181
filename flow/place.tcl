source [file dirname [info script]]/setup.tcl

# TIE CELLS
# One tie cell for each load, beside it. Done here rather than at the
# floorplan, since the new cells stand off the rows until legalized and the
# grid check of the floorplan would count them as cut off.
repair_tie_fanout -separation 5

# INPUT BUFFERS
# A few inputs (bwm_valid and the descriptor's port field for bwm_room, and
# ploam_ready) drive gates ahead of their flops. Each input gets a buffer at
# its pin so that no port meets logic directly.
buffer_ports -inputs

# An input net that ends on buffers alone is held from here to the end of
# the flow. Setup repair otherwise takes out the buffer of an input on a late
# path (ploam_ready in R11, at this stage) and leaves the port on logic. The
# buffer can still be sized. The nets are checked again after electrical and
# setup repair, which may have buffered more of them. scan_en's port ends on
# an inverter of its tree and is not held; both modes hold it constant. The
# clock ports are left to the tree builder.
proc hold_input_port_nets {block} {
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] in {core_clk ring_clk}} {
      continue
    }
    set loads [$net getITerms]
    set buffered [expr {[llength $loads] > 0}]
    foreach iterm $loads {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "input port nets held: $held"
}
hold_input_port_nets $block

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

# SETUP REPAIR
# Slow corner, ideal clocks, placement wires. The repair aims 50 ps past zero
# for the clock tree and the routes still to come.
estimate_parasitics -placement
set report $results/3_place_timing.txt
set channel [open $report w]
puts $channel "before setup repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report

# Setup repair also reworks the scan_en tree, whose nets are constant in
# functional mode, and left two of its nets with 65 loads, over the limit of
# the floorplan check. The tree is held as repair_design built it.
set scan_tree_nets [list [[$block findBTerm scan_en] getNet]]
set scan_tree_cells {}
for {set index 0} {$index < [llength $scan_tree_nets]} {incr index} {
  foreach iterm [[lindex $scan_tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend scan_tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend scan_tree_nets [$output getNet]
      }
    }
  }
}
foreach object [concat $scan_tree_nets $scan_tree_cells] {
  $object setDoNotTouch 1
}
puts "scan_en tree: [llength $scan_tree_cells] buffers held through setup repair"
repair_timing -setup -setup_margin 50
foreach object [concat $scan_tree_nets $scan_tree_cells] {
  $object setDoNotTouch 0
}
hold_input_port_nets $block
global_connect
detailed_placement
check_placement -verbose

# SETUP ESTIMATE
estimate_parasitics -placement
set channel [open $report a]
puts $channel "\nafter setup repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
puts [exec head -9 $report]
set unit_report $results/3_place_units.txt
source [file dirname [info script]]/report_units.tcl

source [file dirname [info script]]/check_supply.tcl

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
