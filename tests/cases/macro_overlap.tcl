source flow/setup.tcl

# Move the westmost residue macro 3 um west, onto the context column and off
# the grid.
set westmost {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" &&
      ($westmost eq "" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin])} {
    set westmost $inst
  }
}
set box [$westmost getBBox]
$westmost setPlacementStatus PLACED
$westmost setLocation [expr {[$box xMin] - 3 * [$block getDefUnits]}] [$box yMin]

source flow/check_macros.tcl
