# Floorplan settings of a small top for the floorplan check's test: two
# blocks side by side below a strip
set die_size {90.000 60.000}
set core_margin {0.432 0.540}
set scan_never_last {*_sync.stage1_q*}

set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

set pin_order_file tests/floorplan/top.pins

set macro_halo 0.54
set macro_places {
  u_left  {0.432 0.540 R0}
  u_right {26.652 0.540 MY}
}

set keepouts {{17.152 0.540 26.652 42.540}}
