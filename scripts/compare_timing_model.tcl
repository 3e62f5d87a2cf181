# Usage: COMPARE_SIDE=block|model ... openroad -no_splash -exit scripts/compare_timing_model.tcl
# (the settings come from scripts/compare_timing_model.py)

source [file join [file dirname [info script]] .. flow timing_lib.tcl]

proc fail {message} {
  puts "FAIL timing model comparison could not run: $message"
  exit 1
}

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set inputs $::env(COMPARE_INPUTS)
set outputs $::env(COMPARE_OUTPUTS)
set design xgtc_rx
set_thread_count $::env(COMPARE_THREADS)

if {[catch {
  if {$side eq "block"} {
    # FINAL LAYOUT
    set platform $::env(PLATFORM_DIR)
    source $::env(MEMORY_LIST)
    read_corner_liberty $platform $corner $memory_libs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach lef $memory_lefs {
      read_lef $lef
    }
    read_def $::env(COMPARE_DEF)
    read_spef $::env(COMPARE_SPEF)
    # The chip's constraints, less set_driving_cell as the model was made,
    # which also shows that they read without sign-off's own SDC procedures.
    read_sdc_without_driving_cells $::env(COMPARE_SDC) [file join $::env(COMPARE_WORK) block.sdc]
  } else {
    # MODEL ALONE
    # A wrapper with the block's ports instantiates the model, so that the
    # same port names are timed. Linking needs the technology and the
    # block's abstract.
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(COMPARE_LEF)
    read_liberty $::env(COMPARE_LIB)
    set source [open $::env(COMPARE_NETLIST)]
    set header {}
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend header [list $direction $range $name]
      } elseif {[llength $header] && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
      }
    }
    close $source
    if {![llength $header]} {
      error "no port declarations in $::env(COMPARE_NETLIST)"
    }
    set wrapper [file join $::env(COMPARE_WORK) model_top.v]
    set sink [open $wrapper w]
    puts $sink "module model_top ([join [lmap port $header {lindex $port 2}] {, }]);"
    foreach port $header {
      lassign $port direction range name
      puts $sink "  $direction $range$name;"
    }
    puts $sink "  $design u_block ([join [lmap port $header {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $sink "endmodule"
    close $sink
    read_verilog $wrapper
    link_design model_top
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    # Propagated clocks take the model's clock tree arcs as the latency
    # inside it. With ideal clocks the timer drops that latency.
    set_propagated_clock [all_clocks]
    if {$::env(COMPARE_DERATE) ne ""} {
      lassign $::env(COMPARE_DERATE) early late
      set_timing_derate -early -cell_delay $early
      set_timing_derate -late -cell_delay $late
    }
  }

  # PORT DELAYS AT 0
  set_clock_uncertainty 0 [all_clocks]
  set_input_transition 0 [all_inputs]
  set_load 4 [all_outputs]
  foreach {port clock} $inputs {
    unset_input_delay [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $outputs {
    unset_output_delay [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
  }
} message]} {
  fail $message
}

# ARCS
# The worst slack through a port is that of its own paths, since every port
# has one clock.
proc slack {port direction} {
  set value [get_property [get_ports $port] slack_$direction]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no $direction path through $port"
  }
  return $value
}

foreach {port clock} $inputs {
  set period [get_property [get_clocks $clock] period]
  set setup [expr {$period - [slack $port max]}]
  set hold [expr {-[slack $port min]}]
  puts [format "ARC %s setup %.1f hold %.1f" $port $setup $hold]
}
foreach {port clock} $outputs {
  set period [get_property [get_clocks $clock] period]
  set latest [expr {$period - [slack $port max]}]
  set earliest [slack $port min]
  puts [format "ARC %s max %.1f min %.1f" $port $latest $earliest]
}
exit 0
