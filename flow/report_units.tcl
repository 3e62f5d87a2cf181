# SETUP MISSES BY UNIT
# Worst slack and failing endpoints under each instance of the top, for the
# RTL owners. Sourced after a timing estimate; writes $unit_report.
set misses [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint ./] 0]
  set slack [get_property $path slack]
  if {![dict exists $misses $unit]} {
    dict set misses $unit [list $slack 0]
  }
  lassign [dict get $misses $unit] worst count
  dict set misses $unit [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
}
set channel [open $unit_report w]
puts $channel [format "%-28s %12s %10s" unit worst_slack endpoints]
foreach unit [lsort [dict keys $misses]] {
  lassign [dict get $misses $unit] worst count
  puts $channel [format "%-28s %12.1f %10d" $unit $worst $count]
}
close $channel
