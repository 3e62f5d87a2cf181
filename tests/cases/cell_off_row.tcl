source flow/setup.tcl

# Move the first scan flop half a row up.
set moved ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [$block getDefUnits] * 27 / 200}]
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  error "no scan flop to move"
}
puts "moved $moved half a row up"

check_placement -verbose
