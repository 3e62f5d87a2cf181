# SETUP MISSES BY UNIT
# Worst slack, failing endpoints and the worst path's ends under each
# instance of the top, for the RTL owners. Sourced after a timing estimate;
# writes $unit_report.
set misses [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set unit [lindex [split $endpoint ./] 0]
  set slack [get_property $path slack]
  if {![dict exists $misses $unit]} {
    dict set misses $unit [list $slack 0 $endpoint $startpoint]
  }
  lassign [dict get $misses $unit] worst count worst_end worst_start
  if {$slack < $worst} {
    lassign [list $slack $endpoint $startpoint] worst worst_end worst_start
  }
  dict set misses $unit [list $worst [expr {$count + 1}] $worst_end $worst_start]
}
set channel [open $unit_report w]
puts $channel [format "%-20s %12s %10s  %s" unit worst_slack endpoints "worst endpoint <- start point"]
foreach unit [lsort [dict keys $misses]] {
  lassign [dict get $misses $unit] worst count worst_end worst_start
  puts $channel [format "%-20s %12.1f %10d  %s <- %s" $unit $worst $count $worst_end $worst_start]
}
close $channel
