# TIMING REPAIR ON EXTRACTED ROUTES
# laypnr repairs setup, hold and limits on extracted wires and reroutes what
# it changed, keeping the routing layers of the stage.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
