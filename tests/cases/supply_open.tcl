source flow/setup.tcl

# Take the power pin of the first flop off VDD.
set opened ""
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    set opened [$inst getName]
    break
  }
}
if {$opened eq ""} {
  error "no flop to take off VDD"
}
puts "took $opened/VDD off VDD"

source flow/check_supply.tcl
