# Usage: CLOCK_TREE_DEF=FILE CLOCK_TREE_SPEF=FILE openroad -no_splash -exit scripts/report_clock_tree.tcl
# (the settings read below with their defaults; flow/targets.mk passes them)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL clock tree could not be measured: $message"
  exit 1
}

set platform [setting PLATFORM_DIR ""]
set memory_list [setting MEMORY_LIST build/kit/memories.tcl]
set def [setting CLOCK_TREE_DEF ""]
set spef [setting CLOCK_TREE_SPEF ""]
set sdc [setting CLOCK_TREE_SDC constraints/xgtc_rx_func.sdc]
set limits [setting CLOCK_TREE_LIMITS {core_clk 60 450 ring_clk 60 450}]
set sink_kinds [setting CLOCK_TREE_SINKS {flop gate macro}]
foreach {label path} [list PLATFORM_DIR $platform MEMORY_LIST $memory_list CLOCK_TREE_DEF $def \
                        CLOCK_TREE_SPEF $spef CLOCK_TREE_SDC $sdc] {
  if {$path eq "" || ![file exists $path]} {
    fail "$label names no file ('$path')"
  }
}
if {[llength $limits] % 3 || ![llength $limits]} {
  fail "CLOCK_TREE_LIMITS must hold clock, skew and insertion delay triples, not '$limits'"
}

# LIBRARIES AND LAYOUT (slow corner, as the flow loads them)
if {[catch {
  source $memory_list
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach lib $memory_libs {
    read_liberty $lib
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $memory_lefs {
    read_lef $lef
  }
  read_def $def
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  fail $message
}

# PARASITICS
# A SPEF that names none of the clock nets would leave the tree without wires.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count:\n$annotation"
}
puts "INFO parasitics from $spef: $unannotated drivers unannotated"

# SINKS
# Every clock pin that the tree reaches: flops and macros (registers to the
# timer) and the clock inputs of the integrated clock gates.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell liberty_cell]
  if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
    continue
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set kind macro
  } elseif {[dict exists $registers [get_full_name $cell]]} {
    set kind flop
  } else {
    set kind gate
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] [list $kind $pin]
  }
}

# SKEW AND INSERTION DELAY
# Each sink's arrival is the latest rising edge at the slow corner, derates
# included, from the clock's edge at its port. The skew is the spread of those
# arrivals, so the early and late derates do not enter it.
set kind_names {flop flops gate {clock-gate inputs} macro {macro clock pins}}
set failed 0
foreach {clock skew_limit insertion_limit} $limits {
  if {![dict exists $sinks $clock]} {
    fail "no sink of $clock found"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set arrivals {}
  set by_kind {}
  foreach sink [dict get $sinks $clock] {
    lassign $sink kind pin
    if {$kind ni $sink_kinds} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    set arrival [expr {$arrival - $edge}]
    lappend arrivals [list $arrival [get_full_name $pin]]
    dict lappend by_kind $kind $arrival
  }
  if {![llength $arrivals]} {
    fail "no sink of $clock among the kinds $sink_kinds"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  set counts {}
  foreach {kind name} $kind_names {
    if {[dict exists $by_kind $kind]} {
      set times [dict get $by_kind $kind]
      lappend counts [format "%d %s at %.1f to %.1f ps" [llength $times] $name \
                        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  puts "INFO $clock sinks: [join $counts {, }]"
  report_clock_latency -clocks $clock

  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s %s skew: %.1f ps over %d sinks (at most %s ps), earliest %s, latest %s" \
          $verdict $clock $skew [llength $arrivals] $skew_limit $earliest_pin $latest_pin]
  set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s %s insertion delay: %.1f to %.1f ps (at most %s ps)" \
          $verdict $clock $earliest $latest $insertion_limit]
}

if {$failed} {
  puts "$failed checks failed"
  exit 1
}
puts "all checks passed"
exit 0
