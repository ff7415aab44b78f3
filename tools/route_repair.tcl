# Repair on routed wires

# Repair hold and setup on extracted wires, route each round and extract again; a round that makes timing worse is undone.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]

# Route once more, because the last extraction drops the router's patches, and report what is left.
file delete -force $drc
detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
