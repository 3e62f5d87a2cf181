# Run by the equiv rule of tools/equiv.mk, which sets EQUIV_DB and EQUIV_OUTPUT.

read_db $::env(EQUIV_DB)

# PHYSICAL CELLS
# Taps, fill and decaps have supply pins alone and no function in any
# library, so they are left out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $name
  }
}
puts "left out: [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(EQUIV_OUTPUT)
