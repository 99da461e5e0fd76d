# Detailed route
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 10_global_route {slow fast}
set reports [file join $build_dir reports]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc [file join $reports route_drc_11.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer {*}[hook_options detailed_route]

save_stage 11_detail_route
