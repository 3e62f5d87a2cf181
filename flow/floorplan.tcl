source [file dirname [info script]]/setup.tcl

set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# AREAS FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is snapped to the sites and rows, and the reassembly row and the
# PLOAMu macro start on a 0.432 x 2.16 um grid, the common pitch of the sites,
# the rows and the M4/M5 tracks. The context macros stack 2.16 um apart, and
# 42 um is a whole number of M4 pitches, so every macro pin lands on a track.
# Stacked flush, the lowest pin of the upper macro sat against the supply bar
# along the top of the lower one, and the router could not reach it.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set margin 2.16
set x_grid 0.432
set y_grid 2.16
set row_height 0.27
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [snap [expr {sqrt($core_target * $aspect)}] $x_grid]
  set core_height [snap [expr {$core_target / $core_width}] $row_height]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M1-M7 -clock M4-M7

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACRO ROLES
set context_master fakeram_256x64
set residue_master fakeram_256x128
set ploam_master fakeram7_128x64
set by_name [dict create]
foreach inst $macros {
  dict set by_name [$inst getName] $inst
}
set contexts {}
set banks [dict create]
set ploam {}
foreach name [lsort [dict keys $by_name]] {
  set inst [dict get $by_name $name]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $context_master} {
    lappend contexts $inst
  } elseif {$master_name eq $residue_master} {
    if {![regexp {^(.*)_(lo|hi)([./].*)?$} $name -> bank half]} {
      error "residue macro $name is not named as a lo or hi half"
    }
    dict set banks $bank $half $inst
  } elseif {$master_name eq $ploam_master} {
    lappend ploam $inst
  } else {
    error "macro $name of $master_name has no place in the floorplan"
  }
}
if {[llength $ploam] != 1 || [llength $contexts] == 0 || [dict size $banks] == 0} {
  error "expected one PLOAMu macro and at least one context and residue bank"
}
dict for {bank halves} $banks {
  if {[dict size $halves] != 2} {
    error "residue bank $bank does not have both halves"
  }
}

# REASSEMBLY ROW
# South edge of the east half, from west to east: the context column with
# its pins facing west, then one face-to-face residue pair per bank (MY, R0)
# around a shared pin channel. The channels are too narrow for tapped rows,
# so they hold wires only. The strip east of the row keeps tapped rows for
# the output flops.
set macro_width [um [[[lindex $contexts 0] getMaster] getWidth]]
set pin_channel 10.8
set back_gap 2.16
set east_channel 17.28
set pair_width [expr {2 * $macro_width + $pin_channel}]
set row_width [expr {$macro_width + [dict size $banks] * ($back_gap + $pair_width)}]
set x [snap [expr {$core_right - $east_channel - $row_width}] $x_grid]

set y $core_bottom
set context_gap 2.16
foreach inst $contexts {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set y [expr {$y + [um [[$inst getMaster] getHeight]] + $context_gap}]
}
set context_top [expr {$y - $context_gap}]
set x [snap_up [expr {$x + $macro_width + $back_gap}] $x_grid]

foreach bank [lsort [dict keys $banks]] {
  set lower [dict get $banks $bank lo]
  set upper [dict get $banks $bank hi]
  place_macro -macro_name [$lower getName] -location [list $x $core_bottom] -orientation MY -exact
  set channel_x [expr {$x + $macro_width}]
  set x [snap_up [expr {$channel_x + $pin_channel}] $x_grid]
  place_macro -macro_name [$upper getName] -location [list $x $core_bottom] -orientation R0 -exact
  set pair_top [expr {$core_bottom + [um [[$upper getMaster] getHeight]]}]
  create_blockage -region [list $channel_x $pair_top $x [expr {$pair_top + 6.48}]] -max_density 40
  set x [snap_up [expr {$x + $macro_width + $back_gap}] $x_grid]
}

# PLOAMu MACRO
# East edge north of the residue pairs, pins facing west toward the drain
# logic and the ploam_ pins just north of it.
set ploam [lindex $ploam 0]
set ploam_width [um [[$ploam getMaster] getWidth]]
set ploam_height [um [[$ploam getMaster] getHeight]]
set ploam_x [snap [expr {$core_right - $ploam_width}] $x_grid]
set ploam_y [snap_up [expr {$pair_top + 8.64}] $y_grid]
place_macro -macro_name [$ploam getName] -location [list $ploam_x $ploam_y] -orientation R0 -exact
set ploam_top [expr {$ploam_y + $ploam_height}]

# PIN FACES
# Keep the placer thin in front of the pins that face open rows.
set context_x [um [[[lindex $contexts 0] getBBox] xMin]]
create_blockage -region [list [expr {$context_x - 4.32}] $core_bottom $context_x $context_top] -max_density 50
create_blockage -region [list [expr {$ploam_x - 4.32}] $ploam_y $ploam_x $ploam_top] -max_density 50

foreach inst $macros {
  $inst setPlacementStatus FIRM
}
source [file dirname [info script]]/check_macros.tcl

# M7 RESERVATION
source [file dirname [info script]]/m7_reserve.tcl

# PINS
proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set die_middle [expr {$die_width / 2}]

# in_data in byte-lane order down the west edge, byte 0 (in_data[255:248],
# first on the line) at the north end, so each header decoder faces its own
# lanes. Bits alternate between M4 and M6 to halve the pin density per layer.
set data_bits [llength [ports_like in_data*]]
set data_pitch [expr {($core_height - 8.64) / $data_bits}]
for {set bit 0} {$bit < $data_bits} {incr bit} {
  set y [expr {$core_bottom + 4.32 + ($bit + 0.5) * $data_pitch}]
  place_pin -pin_name "in_data\[$bit\]" -layer [expr {$bit % 2 ? "M6" : "M4"}] \
    -location [list 0 $y] -force_to_die_boundary
}
set_io_pin_constraint -pin_names [concat [ports_like in_valid] [ports_like in_port*] \
  [ports_like in_sob] [ports_like in_eob]] -region left:*

set clock_pins {core_clk ring_clk core_rst_n ring_rst_n}
set_io_pin_constraint -pin_names $clock_pins \
  -region top:[expr {$die_middle - 4.32}]-[expr {$die_middle + 4.32}]
set_io_pin_constraint -pin_names [concat [ports_like bwm_*] [ports_like dbru_*] [ports_like ring_in*] [ports_like ring_out*]] \
  -region top:*

set_io_pin_constraint -pin_names [ports_like ploam_*] \
  -region right:[format %.3f $ploam_top]-[format %.3f [expr {$ploam_top + 21.6}]]
set_io_pin_constraint -pin_names [ports_like pb_*] -region right:*

# One window of the south edge for each scan chain, west to east, so that a
# chain stitched in a column of the core starts and ends below it.
set chain_count [llength [ports_like scan_in*]]
set window [expr {$die_width / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set begin [expr {$chain * $window + 1.0}]
  set end [expr {($chain + 1) * $window - 1.0}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region bottom:[format %.3f $begin]-[format %.3f $end]
}
set_io_pin_constraint -pin_names {scan_en scan_mode} -region bottom:*

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 4.32 -min_distance 2 \
  -min_distance_in_tracks \
  -exclude right:[format %.3f [expr {$ploam_y - 1.08}]]-[format %.3f [expr {$ploam_top + 1.08}]]

# TAPS
# Row pieces under 14 um get no taps, so they are dropped and stay empty.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14

# FIGURES
set figures [join [list \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_width_um %.3f" $core_width] \
  [format "core_height_um %.3f" $core_height] \
  [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "reassembly_row_um %.3f %.3f" $context_x [um [[$upper getBBox] xMax]]]] "\n"]
set report [open $results/floorplan.txt w]
puts $report $figures
close $report
puts $figures

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
