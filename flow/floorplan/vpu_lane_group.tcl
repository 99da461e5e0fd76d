# Lane group floorplan
source [file join [file dirname [info script]] outlines.tcl]

set die_size $lane_group_die
set core_margin [list $margin_x $margin_y]
set target_utilization $lane_group_utilization

# Placement. The lanes' region east of the macro columns is about 50 um
# wide, and at a density of 0.65 the placer spread a quarter of the cells
# into the rows north and south of the columns, far from the lanes: 2% more
# wire and 0.63 mW more over the workload than release 2.1. At 0.75 they
# stay in the lanes.
set placement_density 0.75

# Scan chains end on any flop here, since there are no synchronizers
set scan_never_last {}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Ports, all on the east edge, which faces the permute partition. The east
# copies are mirrored, so this one order serves all four placements.
set pin_order_file flow/pins/vpu_lane_group.pins
set pin_layer M4
set pin_pitch 0.24
set pin_start 2.4

# Macros. Three columns of two stand flush with the west edge of the core.
# Columns 1 and 2 face each other across the collar channel, columns 2 and 3
# stand back to back, and column 3 faces the lanes. The fakeram pins are on
# the west edge of the R0 outline, so MY turns them east.
set macro_halo 1.08
set collar_channel 16.416
set sram_w [lindex $sram_256x64_size 0]
set sram_h [lindex $sram_256x64_size 1]
set core_h [expr {[lindex $die_size 1] - 2 * $margin_y}]
set column_x [list $margin_x \
                   [expr {$margin_x + $sram_w + $collar_channel}] \
                   [expr {$margin_x + 2 * $sram_w + $collar_channel}]]
# The two macros of a column stand two M4 tracks apart. Abutted, the wire
# from the upper one's lowest pin (rd_out[0], 0.048 um above its edge) comes
# within the 0.072 um that M4 keeps from the lower one's obstruction. The
# columns start on a 2.16 um grid, whole rows and whole M4 tracks, so that
# every pin lies on a track.
set stack_gap 0.096
set column_y [expr {2.16 * round(($margin_y + ($core_h - 2 * $sram_h - $stack_gap) / 2) / 2.16)}]
set upper_y [expr {$column_y + $sram_h + $stack_gap}]

set macro_places [list \
  u_bank0    [list [lindex $column_x 0] $upper_y  MY] \
  u_bank1    [list [lindex $column_x 0] $column_y MY] \
  u_bank2    [list [lindex $column_x 1] $upper_y  R0] \
  u_bank3    [list [lindex $column_x 1] $column_y R0] \
  u_twiddle0 [list [lindex $column_x 2] $upper_y  MY] \
  u_twiddle1 [list [lindex $column_x 2] $column_y MY] \
]

# Keep-outs beside the macros, in microns of core
set keepouts {}
