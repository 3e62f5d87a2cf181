source [file dirname [info script]]/setup.tcl

# FIRST GLOBAL PLACEMENT
# Timing-driven, with ports timed against the clock tree still to come.
# The scan chains are stitched from these places.
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)

write_db $::env(FLOW_OUTPUT)
