# Last repairs on extracted wires, routed again where cells changed
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 11_detail_route {slow fast}
set reports [file join $build_dir reports]
set rules [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir 12_eco.spef]

# Extracted wires reach the timer by a SPEF file
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports limits_11.txt]

# The partitions' clock trims and the last root delay buffer, sized at the
# clock tree stage on estimated wires, land up to 13 ps off on the routed
# ones. They are sized again on the extracted wires, then placed and routed
# again.
if {[info exists partition_clocks]} {
  balance_trims {u_group0 u_group1 u_group2 u_group3 u_permute} ""
  if {[[ord::get_db_block] findInst clk_delay_last] ne "NULL"} {
    size_last_delay {u_group0 u_group1 u_group2 u_group3 u_permute} ""
  }
  detailed_placement
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  foreach partition {u_group0 u_group1 u_group2 u_group3 u_permute} {
    puts [format "partition clock: %s routed, registers at %.1f ps" $partition [partition_arrival $partition]]
  }
}

# The router's own command takes rounds of repair, routing and extraction
# where the hooks give it. Otherwise the repair is one round of plain
# commands, with incremental global and detailed routes behind it.
set setup_margin [expr {[info exists routed_setup_margin] ? $routed_setup_margin : 5}]
if {[llength [info procs hook_routed_repair]]} {
  hook_routed_repair $rules $setup_margin $routed_hold_margin
} else {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file join $reports setup_12.txt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $reports hold_12.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports limits_12.txt]

save_stage 12_eco
