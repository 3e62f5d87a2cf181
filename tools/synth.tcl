# Run by the synth rule of tools/tools.mk, which sets the SYNTH_* variables.

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $output

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES (SS)
# The first threshold named gives the flops. The SRAM views come last because
# they are in ns and pF, and the first library sets the units.
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
source $::env(MEMORY_LIST)
foreach lib $memory_libs {
  read_liberty $lib
}

# BARRED CELLS
# Only rising-edge flops with a scan twin are mapped, because the layout swaps
# every flop for SDFH: DFFHQx4 and the falling and set/reset flops have none.
# Scan flops themselves are placed by that swap, not by synthesis. Flops are
# LVT alone, for clock-to-output and setup at 1 GHz.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
              *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use -quiet {fakeram7_256x256 *256x256*}

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $memory_lefs {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# REGISTERS
# Registers keep their names and polarity and are neither merged nor dropped
# when constant, so that the RTL equivalence check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# Modules are kept only so that every cell carries the path of its unit.
# Logic is optimized across their borders and the netlist is written flat.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are instantiated by hand, inside the clock_gate wrapper, and
# stay, also where an enable is constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
# At the default effort the clock is out of reach (FLOW-042) by about 400 ps
# of the estimate, and the misses of the S5 decision and the S3 lookup pull
# every other path down with them; the high effort keeps the better of two
# builds and read 344 ps on the netlist of the chained-disable change.
if {$::env(SYNTH_STAGES) ne ""} {
  synthesize -effort high -stages $::env(SYNTH_STAGES)
} else {
  synthesize -effort high
}

# REPORTS
report_results > $output/results.txt
report_cell_usage > $output/cells_by_module.txt
report_cell_usage -flat > $output/cells.txt
report_worst_slack -max > $output/timing.txt
report_tns >> $output/timing.txt
report_checks -path_count 20 -format end >> $output/timing.txt
report_checks >> $output/timing.txt
report_memories > $output/memories.txt

write_netlist -flat -paths $output/$top.v

# CELLS BY UNIT
set columns {cells registers logic macros slvt}
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[string match DFF* $master]} {
    set kind registers
  } else {
    set kind logic
  }
  foreach key [list $unit total] {
    if {![info exists area($key)]} {
      set area($key) 0.0
      foreach column $columns {
        set count($key,$column) 0
      }
    }
    incr count($key,cells)
    incr count($key,$kind)
    if {[string match *_ASAP7_75t_SL $master]} {
      incr count($key,slvt)
    }
    set area($key) [expr {$area($key) + [get_property $cell area]}]
  }
}

set table [open $output/units.txt w]
puts $table [format "%-28s %8s %10s %8s %7s %7s %10s" unit cells registers logic macros slvt area_um2]
set units [lsort [array names area]]
set units [concat [lsearch -all -inline -not -exact $units total] total]
foreach unit $units {
  set line [format "%-28s" $unit]
  foreach column $columns width {8 10 8 7 7} {
    append line [format " %${width}d" $count($unit,$column)]
  }
  puts $table "$line [format %10.1f $area($unit)]"
}
close $table
