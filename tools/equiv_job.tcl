# Run by the equiv rule of tools/equiv.mk, which sets the EQUIV_* variables.
# Writes the job file of the proof. Paths in it are relative to the folder of
# the job, where the inputs lie one folder down.

set top $::env(EQUIV_TOP)
set inputs $::env(EQUIV_INPUTS)
source $::env(MEMORY_LIST)

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

# CONSTANTS AND RESETS
# Given as NAME=VALUE words, as on the make command line.
proc assignments {words} {
  set pairs {}
  foreach assignment $words {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=([01])$} $assignment -> name value]} {
      error "'$assignment' is not NAME=0 or NAME=1"
    }
    lappend pairs "$name: $value"
  }
  return $pairs
}
set constants [assignments $::env(EQUIV_CONSTANTS)]
set resets [assignments $::env(EQUIV_RESETS)]

set job [open $::env(EQUIV_JOB) w]
puts $job "input_paths:"
puts $job "  - [quoted [list $inputs/ref.v $inputs/ref.v.boxes]]"
puts $job "  - [quoted [list $inputs/net.v $inputs/ref.v.boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [concat $::env(EQUIV_LIBS) $memory_libs]]"

# CLAIM
# The netlist may have moved, merged or re-encoded registers, so they are
# free, and every power-up of the netlist must act as one of the RTL.
puts $job "mode: replace"

# Where the reference holds an x (a read past the end of an array, say), the
# netlist may take either value there, as in the RTL check of sign-off. The
# finding is printed, because the pass then says less.
set unknowns 0
set findings [open $inputs/findings.txt]
foreach line [split [read $findings] "\n"] {
  if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} {
    incr unknowns
  }
}
close $findings
if {$unknowns > 0} {
  puts $job "golden_x: dont_care"
  puts "equiv: $unknowns findings of x in the reference, so an x of the RTL may take either value"
} else {
  puts $job "golden_x: free"
}
puts $job "coarse_cells: true"
puts $job "clock: [quoted $::env(EQUIV_CLOCKS)]"

# With more than one clock the control rule gives no answer, so it is off.
# Glitches on clocks and resets then go unchecked here, and crossings are left
# to the crossing check of sign-off.
if {[llength $::env(EQUIV_CLOCKS)] > 1} {
  puts $job "control_rule: off"
}
if {[llength $constants]} {
  puts $job "constants: {[join $constants {, }]}"
}
if {[llength $resets]} {
  puts $job "reset: {[join $resets {, }]}"
  puts $job "reset_cycles: $::env(EQUIV_RESET_CYCLES)"
}

# SEARCH AND BUDGETS
if {[file isdirectory $inputs/hints]} {
  puts $job "hints: [quoted [list $inputs/hints]]"
}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "budget_rss_gb: $::env(EQUIV_RSS_GB)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
