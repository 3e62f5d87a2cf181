source [file dirname [info script]]/setup.tcl

# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails (doubled on M2), M5/M6 straps, and M8/M9 straps that carry the
# supply to the block pins on M9. M7 holds only the via stacks between M6 and
# M8, drawn below, since pdngen would run one bar of M7 along every M6 strap
# that an M8 strap covers and cut the reserved tracks.
set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set strap_offset 0.513
set upper_width 1.6
set upper_pitch [expr {2 * $strap_pitch}]

# Each M8 strap is centred over an M6 strap of its own net: ground over the
# first M6 strap of one set, power over the second strap of the next set.
set ground_centre [expr {$strap_offset + $strap_pitch + $strap_width / 2}]
set power_centre [expr {$ground_centre + $strap_pitch + $strap_width + $strap_spacing}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -nets VSS -width $upper_width -pitch $upper_pitch \
  -offset [expr {$ground_centre - $upper_width / 2}]
add_pdn_stripe -grid core -layer M8 -nets VDD -width $upper_width -pitch $upper_pitch \
  -offset [expr {$power_centre - $upper_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing 3.8 -pitch $upper_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Macro supply pins are M4 bars across the whole macro, joined to the M5
# straps that pass over it.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo {1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 TO M8 VIA STACKS
# One stack of four cuts on each via layer, on a single M7 track, every
# 2.16 um along each M6 strap under an M8 strap of the same net. Tracks that
# the M7 reservation blocks are skipped. The cut pitch of 0.078 um keeps the
# cut spacing of the deck.
proc make_stack_via {name bottom cut top} {
  set dbu [$::block getDefUnits]
  set cut_size [expr {round(0.032 * $dbu)}]
  set cut_space [expr {round(0.046 * $dbu)}]
  set enclosure [expr {round(0.011 * $dbu)}]
  set via [odb::dbVia_create $::block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$::tech findLayer $bottom]
  $params setCutLayer [$::tech findLayer $cut]
  $params setTopLayer [$::tech findLayer $top]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $cut_space
  $params setYCutSpacing $cut_space
  $params setNumCutCols 1
  $params setNumCutRows 4
  # M7 is held to the cut width across the track, M6 and M8 are not.
  if {$bottom eq "M6"} {
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure 0
    $params setYTopEnclosure $enclosure
  } else {
    $params setXBottomEnclosure 0
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
  }
  $via setViaParams $params
  return $via
}
set via_lower [make_stack_via stack_m6_m7 M6 V6 M7]
set via_upper [make_stack_via stack_m7_m8 M7 V7 M8]

set stack_layer [$tech findLayer M7]
set stack_tracks [[$block findTrackGrid $stack_layer] getGridX]
set stack_step [expr {round(2.16 * [$block getDefUnits])}]
set stack_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lower_straps {}
  set upper_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M6 {lappend lower_straps $box}
        M8 {lappend upper_straps $box}
      }
    }
  }
  set stack_wire [odb::dbSWire_create $net ROUTED]
  foreach upper $upper_straps {
    foreach lower $lower_straps {
      if {[$lower yMin] < [$upper yMin] || [$lower yMax] > [$upper yMax]} {
        continue
      }
      set y [expr {([$lower yMin] + [$lower yMax]) / 2}]
      set x_begin [expr {max([$lower xMin], [$upper xMin]) + 100}]
      set x_end [expr {min([$lower xMax], [$upper xMax]) - 100}]
      set next $x_begin
      set index 0
      foreach track $stack_tracks {
        if {$index % 3 != 0 && $track >= $next && $track <= $x_end} {
          odb::dbSBox_create $stack_wire $via_lower $track $y STRIPE
          odb::dbSBox_create $stack_wire $via_upper $track $y STRIPE
          incr stack_count
          set next [expr {$track + $stack_step}]
        }
        incr index
      }
    }
  }
}
puts "M6 to M8 via stacks: $stack_count"

source [file dirname [info script]]/check_supply.tcl

write_db $::env(FLOW_OUTPUT)
