source [file dirname [info script]]/setup.tcl

# CLOCK DOMAIN OF EACH SCAN FLOP
# Trace the clock pin back through buffers, inverters and clock gates to its
# port.
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [input_pins $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {core_clk ring_clk}} {
    error "scan flop [$inst getName] is clocked from '$port', not from core_clk or ring_clk"
  }
  dict lappend domains $port $inst
}

# CHAIN ORDER BY LOCATION
# The core flops are cut into columns of equal count, west to east, one chain
# each. A chain climbs the west half of its column and comes down the east
# half, zigzagging in bands of four rows, so both of its ends lie at the south
# edge beside its scan pins.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc zigzag {insts band upward} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
proc by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}
proc column_chains {insts count band} {
  set sorted [by_x $insts]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [zigzag [lrange $column 0 [expr {$half - 1}]] $band 1]
    set down [zigzag [lrange $column $half end] $band 0]
    lappend chains [concat $up $down]
  }
  return $chains
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains [concat \
  [column_chains [dict get $domains core_clk] [expr {$chain_count - 1}] $band] \
  [column_chains [dict get $domains ring_clk] 1 $band]]
set chain_clocks [concat [lrepeat [expr {$chain_count - 1}] core_clk] ring_clk]

# STITCH
# Scan in to SI, QN to the next SI, and the last QN through a buffer to scan
# out. The tie cell and buffer that held scan out low are removed.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [input_pins $inst] {
    if {[$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend inputs [$driver getInst]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0
        && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach driver $inputs {
    remove_unloaded $driver
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# Scan chains of $design in shift order, written by flow/scan_stitch.tcl."
puts $chain_file "# Each scan flop feeds QN to the next SI, so a bit is inverted once per flop."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    remove_unloaded $old
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [lindex $chain_clocks $chain]
  puts $chain_file "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length [llength $flops]"
  foreach inst $flops {
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }
  puts "scan chain $chain: $clock, [llength $flops] flops"
}
close $chain_file
global_connect

# CONSTRAINT GAPS
# With the chains in place every endpoint, scan inputs included, must be
# timed by the functional constraints. check_setup also lists endpoints that
# only a set_max_delay from a port times (the reset synchronizers), so an
# endpoint counts as a gap only where its slack is infinite.
check_setup -unconstrained_endpoints -verbose > $results/check_setup.txt
set gaps {}
foreach line [split [read [set listing [open $results/check_setup.txt]]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  if {[get_property $object slack_max] eq "INF"} {
    lappend gaps $name
  }
}
close $listing
set gap_file [open $results/unconstrained.txt w]
puts $gap_file [join $gaps "\n"]
close $gap_file
if {[llength $gaps] > 0} {
  error "[llength $gaps] unconstrained endpoints, listed in $results/unconstrained.txt"
}

write_db $::env(FLOW_OUTPUT)
