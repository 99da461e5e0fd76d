# Permute partition floorplan
source [file join [file dirname [info script]] outlines.tcl]

set die_size $permute_die
set core_margin [list $margin_x $margin_y]
set target_utilization $permute_utilization

# Placement. The partition is wire-bound, so its cells are spread at about
# one and a half times their average density (0.31 of the free area) rather
# than packed, to leave room for the network's wires.
set placement_density 0.45

# Scan chains end on any flop here, since there are no synchronizers
set scan_never_last {}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Ports. The group ports stand on the west edge (u_group0 above u_group2) and
# the east edge (u_group1 above u_group3), each pin level with its lane-group
# partner. Everything else, the streams first, is on the north edge.
set pin_order_file flow/pins/vpu_permute.pins
set pin_layer M4
set north_pin_layers {M5 M3}
set north_pin_pitch 0.12
# Group port g<k>_in_<name> faces the lane group's xfer_out_<name>, and
# g<k>_out_<name> its xfer_in_<name>
set partner_ports {in xfer_out out xfer_in}
# The lane groups in the upper row stand one lane group and a channel higher
set partner_offsets [list 0 [expr {[lindex $lane_group_die 1] + $channel_y}] \
                          1 [expr {[lindex $lane_group_die 1] + $channel_y}] \
                          2 0.0 \
                          3 0.0]

# Macros. The transpose macros stand back to back in two columns in the
# middle, pins facing out to the network logic on the port edges. The fakeram
# pins are on the west edge of the R0 outline.
set macro_halo 1.08
set sram_w [lindex $sram_256x128_size 0]
set sram_h [lindex $sram_256x128_size 1]
set core_w [expr {[lindex $die_size 0] - 2 * $margin_x}]
set core_h [expr {[lindex $die_size 1] - 2 * $margin_y}]
set west_x [expr {$margin_x + 0.054 * round(($core_w / 2 - $sram_w) / 0.054)}]
# The two macros of a column stand two M4 tracks apart and start on the
# 2.16 um grid, as in the lane group, so that the wire from the upper one's
# lowest pin keeps its 0.072 um from the lower one's obstruction and every
# pin lies on a track
set stack_gap 0.096
set column_y [expr {2.16 * round(($margin_y + ($core_h - 2 * $sram_h - $stack_gap) / 2) / 2.16)}]
set upper_y [expr {$column_y + $sram_h + $stack_gap}]

set macro_places [list \
  u_xpose0 [list $west_x                     $upper_y  R0] \
  u_xpose1 [list $west_x                     $column_y R0] \
  u_xpose2 [list [expr {$west_x + $sram_w}]  $upper_y  MY] \
  u_xpose3 [list [expr {$west_x + $sram_w}]  $column_y MY] \
]

set keepouts {}
