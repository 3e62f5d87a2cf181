# SUPPLY CHECK
# Every power pin must be on VDD and every ground pin on VSS. check_power_grid
# then finds each shape of both nets joined to the block pins, the rails of
# the placed cells included; it cannot see a pin that is on no net at all.
set supply_faults {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
if {[llength $supply_faults]} {
  error "unconnected supply pins, [llength $supply_faults] in all:\n  [join [lrange $supply_faults 0 19] "\n  "]"
}
puts "supply check: $supply_pins supply pins on their nets"

check_power_grid -net VDD
check_power_grid -net VSS
