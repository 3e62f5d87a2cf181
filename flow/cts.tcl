source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_lib.tcl

# SCAN ENABLE FREE
# Shift paths need hold repair too, so the test inputs are released from the
# functional case analysis for the rest of the flow. They have no input delay,
# so no path from them is timed.
unset_case_analysis [get_ports {scan_en scan_mode}]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops that read them. Their clock pins leave the net here and join the
# register tree's nearest ungated leaf once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK WIRES
# The tree is routed on M4 to M7, mostly M5, whose resistance is well under
# the platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# TREE
# Low-Vt buffers shorten the insertion delay, which the port budgets pay for.
set cts_options [list \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -balance_levels]
if {[info exists ::env(FLOW_HOOK_CTS)] && $::env(FLOW_HOOK_CTS) ne ""} {
  source $::env(FLOW_HOOK_CTS)
}
clock_tree_synthesis {*}$cts_options

# CONSTRAINTS AFTER THE TREE
# The port delays follow the tree's mean arrival, so the file is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each macro joins the ungated leaf whose output edge is nearest the median of
# all leaves, with a picosecond counted for each micron of distance. The
# nearest leaf alone can be a buffer higher in the tree that also drives a
# few flops, which clocked one macro 200 ps early in the first routed run.
# A leaf takes one macro at most: three on one leaf broke the clock slew
# limit at its flops.
set leaves {}
set leaf_arrivals {}
foreach leaf [ungated_leaf_buffers] {
  set arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
  lappend leaves [list $leaf $arrival]
  lappend leaf_arrivals $arrival
}
set leaf_arrivals [lsort -real $leaf_arrivals]
set median_arrival [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}]]
puts [format "ungated leaves: %d, median output edge %.1f ps" [llength $leaves] $median_arrival]
set dbu [$block getDefUnits]
foreach pair $macro_clock_pins {
  set iterm [lindex $pair 0]
  set box [[$iterm getInst] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_score 0
  foreach leaf_pair $leaves {
    lassign $leaf_pair leaf arrival
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {double(abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)) / $dbu}]
    set score [expr {abs($arrival - $median_arrival) + $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $leaf_pair
      set best_score $score
    }
  }
  lassign $best leaf arrival
  set leaves [lsearch -all -inline -not -exact $leaves $best]
  set leaf_net [[output_iterm $leaf] getNet]
  $iterm connect $leaf_net
  puts [format "%s/clk on %s, leaf edge %.1f ps" [[$iterm getInst] getName] [$leaf_net getName] $arrival]
}
foreach pair $macro_clock_pins {
  set old_net [lindex $pair 1]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
global_connect
detailed_placement

estimate_parasitics -placement
set report $results/4_cts_timing.txt
set channel [open $report w]
puts $channel "after the tree"
close $channel
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report

# REPAIR
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set channel [open $report a]
puts $channel "\nafter repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_design_area >> $report
puts [exec cat $report]

source [file dirname [info script]]/check_supply.tcl
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
