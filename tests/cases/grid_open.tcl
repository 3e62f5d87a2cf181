source flow/setup.tcl

# Remove the M6 to M8 via stacks of VDD, which leave the rails and the
# lower straps cut off from the block pins on M9.
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL"
        && [[$box getBlockVia] getName] in {stack_m6_m7 stack_m7_m8}} {
      odb::dbSBox_destroy $box
    }
  }
}

source flow/check_supply.tcl
