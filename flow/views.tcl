set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)
source $::env(MEMORY_LIST)
source [file dirname [info script]]/timing_lib.tcl

# LIBRARIES
# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output.
read_corner_liberty $platform $corner $memory_libs

# FINAL DESIGN
read_db $::env(VIEWS_INPUT)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The model would count an input's driving cell into every arc from it, the
# clock ports' included, so the mode's file is read without set_driving_cell.
# Derates, the macros' double one too, stay as sign-off times them. The model
# keeps them in its setup and hold arcs only, so the chip derates the instance.
set dropped [read_sdc_without_driving_cells $::env(VIEWS_SDC) [file rootname $output]_model.sdc]
puts "constraints: $::env(VIEWS_SDC) less $dropped set_driving_cell lines"

# In shift mode scan_en is left free, so that the model carries its setup and
# hold against both clocks for the step from shift to capture.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set_thread_count $::env(FLOW_THREADS)
write_timing_model -library_name ${design}_${mode}_[string tolower $corner] -cell_name $design $output

# CLOCK INSERTION DELAY
# Earliest and latest arrival of each clock at the register clock pins, flops
# and macros, with the derates of the constraints. A clock gate's own input is
# early by design and is left out.
if {$mode eq "func"} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set early {}
  set late {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set kind macros
    } elseif {[dict exists $registers [get_full_name $cell]]} {
      set kind flops
    } else {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
      dict lappend early [get_name $clock] $kind [expr {[get_property $pin arrival_min_rise] - $edge}]
      dict lappend late [get_name $clock] $kind [expr {[get_property $pin arrival_max_rise] - $edge}]
    }
  }
  set report [open [file rootname $output]_clocks.txt w]
  puts $report "clock insertion delay, $corner, from $::env(VIEWS_INPUT) with $::env(VIEWS_SPEF)"
  foreach clock {core_clk ring_clk} {
    if {![dict exists $late $clock]} {
      error "no register clock pin of $clock"
    }
    foreach kind {flops macros} {
      set earliest [lmap {sink_kind time} [dict get $early $clock] {expr {$sink_kind eq $kind ? $time : [continue]}}]
      set latest [lmap {sink_kind time} [dict get $late $clock] {expr {$sink_kind eq $kind ? $time : [continue]}}]
      if {[llength $latest]} {
        puts $report [format "%s %d %s: earliest %.1f ps, latest %.1f ps" $clock [llength $latest] $kind \
                        [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
      }
    }
  }
  close $report
  puts [exec cat [file rootname $output]_clocks.txt]
}
