# Floorplan settings of the small lane-group-like block that the floorplan
# check's test builds: two SRAMs facing each other across a collar channel
set die_size {50.720 46.980}
set core_margin {0.432 0.540}
set target_utilization 0.62
set placement_density 0.65
set scan_never_last {*stage1_q*}

set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

set pin_order_file tests/floorplan/block.pins

set macro_halo 1.08
set macro_places {
  u_bank0 {0.432 0.540 MY}
  u_bank2 {33.568 0.540 R0}
}

set keepouts {{40.0 44.0 48.0 46.0}}
