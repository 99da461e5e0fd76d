# Global route, and repair on its wires
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 9_cts {slow fast}
set reports [file join $build_dir reports]
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -congestion_report_file [file join $reports congestion_10.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repairs on the routed wires, the routes following them
set setup_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_10_repaired.rpt]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file join $reports setup_10.txt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $reports hold_10.txt]
report_design_area

save_stage 10_global_route
