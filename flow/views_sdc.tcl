# Usage: tclsh flow/views_sdc.tcl MODE.sdc OUTPUT.sdc
lassign $argv input output

set source [open $input]
set constraints [read $source]
close $source

# PORT BUDGETS
# The budgets count from the clock's mean arrival at the block's registers.
# The chip lacks sign-off's procedure that finds that arrival, so each budget is
# given against the clock itself, which is the same point with ideal clocks.
set sourced [regsub -all -line {^source\s+\S*/sdc\.tcl\s*$} $constraints {} constraints]
set budgets [regsub -all {\[at_mean_arrival\s+(\w+)\]} $constraints {[list -clock \1]} constraints]
if {$sourced != 1 || !$budgets || [string match *at_mean_arrival* $constraints]} {
  error "$input: expected one source line of sdc.tcl and budgets by at_mean_arrival, found $sourced and $budgets"
}

set sink [open $output w]
puts $sink "# Written by flow/views_sdc.tcl from $input for the chip."
puts $sink "# Each port delay is a budget from the clock's mean arrival at the block's"
puts $sink "# registers, given against the clock, which is that point with ideal clocks."
puts -nonewline $sink $constraints
close $sink
puts "views_sdc: $output from $input, $budgets budgets against their clock"
