source [file dirname [info script]]/setup.tcl

# SCAN FLOP SWAP
# Every flop becomes a scan flop, but the first stage of each synchronizer
# (register meta of sync_2ff), which must see only its asynchronous input.
# The scan flop has QN only, as the plain flops left by synthesis do, so the
# swap keeps the polarity of every register; a flop with Q is refused.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])meta(\$|\[|$)} $name]} {
    lappend kept $name
    continue
  }
  if {![string match DFFHQN* $master_name]} {
    error "flop $name of $master_name has no scan twin of the same polarity"
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops to $scan_flop, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}
if {$swapped == 0} {
  error "no flop was swapped"
}
global_connect

write_db $::env(FLOW_OUTPUT)
