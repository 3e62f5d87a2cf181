# MACRO PLACEMENT CHECK
# Every macro must be placed inside the core, clear of every other macro, with
# its lower left corner on the site width (0.054 um) across and on the M4
# track pitch (0.048 um) up, so that its pins meet the M4 tracks.
set macro_dbu [$block getDefUnits]
set macro_grid_x [expr {round(0.054 * $macro_dbu)}]
set macro_grid_y [expr {round(0.048 * $macro_dbu)}]
set core_box [$block getCoreArea]
set macro_faults {}
set checked_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend macro_faults "$name is not inside the core"
  }
  if {[$box xMin] % $macro_grid_x != 0 || [$box yMin] % $macro_grid_y != 0} {
    lappend macro_faults "$name is off the site and M4 track grid"
  }
  foreach other $checked_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
  lappend checked_macros $inst
}
if {[llength $checked_macros] == 0} {
  lappend macro_faults "no macro found"
}
if {[llength $macro_faults]} {
  error "illegal macro placement:\n  [join $macro_faults "\n  "]"
}
puts "macro check: [llength $checked_macros] macros inside the core, on the grid, apart"
