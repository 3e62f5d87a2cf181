# LIBERTY OF ONE CORNER
# The cells in all three thresholds. The macros have one typical view for
# every corner.
proc read_corner_liberty {platform corner memory_libs} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach lib $memory_libs {
    read_liberty $lib
  }
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# Reads the SDC through a copy with its set_driving_cell lines taken out, and
# returns how many were taken out.
proc read_sdc_without_driving_cells {sdc copy} {
  set source [open $sdc]
  set constraints [read $source]
  close $source
  set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
  set sink [open $copy w]
  puts $sink $constraints
  close $sink
  set ::clock_tree_built 1
  read_sdc $copy
  return $dropped
}
