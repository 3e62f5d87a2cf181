set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS
# Extracted from the routed wires and read for each corner by name.
proc read_extraction {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc report_state {report title} {
  set channel [open $report a]
  puts $channel $title
  foreach corner $::corners {
    puts $channel [format "%-5s setup %7.1f ps (TNS %.1f ns), hold %7.1f ps (TNS %.1f ns)" $corner \
                     [worst_slack -max -corner $corner] [expr {[total_negative_slack -max -corner $corner] / 1000}] \
                     [worst_slack -min -corner $corner] [expr {[total_negative_slack -min -corner $corner] / 1000}]]
  }
  puts $channel [format "limits: %d slew, %d capacitance, %d fanout" [sta::max_slew_violation_count] \
                   [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $channel
}

read_extraction $results/5_3_eco_before.spef
set report $results/5_3_eco.txt
close [open $report w]
report_state $report "routed design, extracted"

# WHAT FAILS
set failures {}
if {[worst_slack -max] < 0} {
  lappend failures setup
}
if {[worst_slack -min] < 0} {
  lappend failures hold
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
  lappend failures limits
}

# NOTHING TO MEND
# The routed database is passed on as it is, byte for byte. The copy takes
# the time of its writing, since a copy dated like its input looks out of date
# to make and would run the stage again on every call.
if {![llength $failures]} {
  set channel [open $report a]
  puts $channel "nothing fails, so the design passes unchanged"
  close $channel
  puts [exec cat $report]
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
  file mtime $::env(FLOW_OUTPUT) [clock seconds]
  exit
}

# STATE BEFORE THE REPAIR
# Each net's pins and each cell's master and place, to find what the repair
# touched.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set net_state {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_state [$net getName] [net_pins $net]
  }
}
set cell_state {}
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Margins as at the router's own repair. Cells that the repair leaves alone
# are locked while the new and resized ones are legalized.
set repair_options {}
if {[info exists ::env(FLOW_HOOK_ECO)] && $::env(FLOW_HOOK_ECO) ne ""} {
  source $::env(FLOW_HOOK_ECO)
}
global_route -start_incremental
if {"limits" in $failures} {
  repair_design -slew_margin 10 -cap_margin 10
}
# One call of the setup repair ends after a few steps, so it is called again
# while the worst slack still gains.
if {"setup" in $failures} {
  set slack [worst_slack -max]
  for {set call 0} {$call < 4 && $slack < 5} {incr call} {
    repair_timing -setup -setup_margin 5 {*}$repair_options
    set gain [expr {[worst_slack -max] - $slack}]
    set slack [worst_slack -max]
    if {$gain < 1} {
      break
    }
  }
}
if {"hold" in $failures} {
  repair_timing -hold -hold_margin 5 {*}$repair_options
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_state $name]
      && [lindex [dict get $cell_state $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# TOUCHED NETS
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]} {
    incr added
  } else {
    lassign [dict get $cell_state $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $cell_state] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $report a]
puts $channel "repaired: [join $failures {, }]"
puts $channel "cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted [dict size $touched]"
close $channel

# INCREMENTAL ROUTE
global_route -end_incremental
detailed_route -output_drc $results/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(FLOW_OUTPUT)

read_extraction $results/5_3_eco_after.spef
report_state $report "\nafter the repair, extracted"
set channel [open $report a]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  puts $channel "still failing after the repair"
}
close $channel
puts [exec cat $report]
