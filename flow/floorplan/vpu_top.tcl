# Top floorplan
source [file join [file dirname [info script]] outlines.tcl]

set die_size $top_die
set core_margin [list $margin_x $margin_y]

# Placement
set placement_density 0.6

# A chain never ends on a synchronizer's first stage
set scan_never_last {*_sync.stage1_q*}

# Routed repair aims 15 ps past zero at setup. On limb_in_valid to limb_in_q
# the repair's own figure read +6.3 ps, the top's sign-off +1.2 ps and flat
# timing of the unit -1.9 ps (7840d6b), since flat timing counts the budgets
# from the mean arrival of every level's registers.
set routed_setup_margin 15

# Routing. Signals run on M1 to M7, and only on M7 over the partitions.
# M8 and M9 carry the supply mesh.
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# Bumps: a 40 um grid from (20, 20) um, the columns alternating between VDD
# and VSS. The M9 straps run under them. The IR analysis feeds each strap
# only under a pad (signoff/vpu_top.sources.toml, from this map).
set bump_first 20.0
set bump_pitch 40.0
set bump_pad 16.0
set m9_width 3.2

# The pdn keeps an M8 strap whose middle lies in the core, and the M7 straps
# run up to its far edge. On the 231.66 um outline an offset of 4.0 um left
# the last strap 0.42 um into the north margin, and the M7 straps' ends came
# 0.05 um from the north M7 pins (74 spacing violations).
set m8_offset 3.3

# Ports. Command and streams on the north edge in the pin-order file's
# order, west to east. AHB-Lite, clocks, resets and test on the west edge,
# where only the strip and the channel between the lane groups are free of
# partitions.
set pin_order_file flow/pins/vpu_top.pins
set north_pin_layers {M5 M7}
set north_pin_pitch 0.576
set west_pin_layers {M4 M6}
set west_pin_pitch 0.096

# The core clock enters in the middle of the north edge, at the boundary
# between two coefficients of the streams nearest the middle (170.9 um). From
# there it is 42 um to the permute partition's clock pin and 185 and 217 um
# to the lower lane groups', which balances the permute partition's longer
# insertion (mean 278 ps at SS, against 217 ps in a lane group) against the
# wire to the far groups. From the west corner it was 168 and 387 um.
set north_clock_ports {clk}
set clock_pin_offset [expr {[lindex $die_size 0] / 2}]

# Partitions, as hard macros from their abstracts
set lane_group_w [lindex $lane_group_die 0]
set lane_group_h [lindex $lane_group_die 1]
set permute_w [lindex $permute_die 0]
set permute_x [expr {$margin_x + $lane_group_w + $channel_x}]
set east_x [expr {$permute_x + $permute_w + $channel_x}]
set upper_y [expr {$margin_y + $lane_group_h + $channel_y}]

set macro_places [list \
  u_group0  [list $margin_x  $upper_y  R0] \
  u_group2  [list $margin_x  $margin_y R0] \
  u_permute [list $permute_x $margin_y R0] \
  u_group1  [list $east_x    $upper_y  MY] \
  u_group3  [list $east_x    $margin_y MY] \
]
set macro_halo 0.54

# Clock tree cells. The top's tree and the delay at its root take up a
# third of its own power over the workload, and its leaves drive 16 to 24
# flops each, so the builder may use smaller buffers than the BUFx12 of the
# partitions, and the root delay is a chain of BUFx4.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L

# Clock inside the partitions: mean late arrival at the registers from the
# clk pin at SS, with the constraints' derate, and the register count, from
# make partition-clocks on the release 3.0 partitions. The top's clock tree
# balances against these.
set partition_clocks {
  vpu_lane_group {219.3 3196}
  vpu_permute {290.6 6041}
}

# The partitions stand on the core's lower edge, 0.54 um up, which is no
# whole number of M4 pitches (0.048 um). Their M4 pins lie on their own
# tracks, so the top's M4 tracks are moved by the same amount.
set m4_track_offset [format %.3f [expr {fmod(0.012 + $margin_y, 0.048)}]]

# The channels beside the permute partition are too narrow for tapped rows,
# so they carry wires only. The channels between the lane groups keep their
# rows for the buffers of the lower groups' control.
set channel_top [expr {$margin_y + [lindex $permute_die 1]}]
set keepouts [list \
  [list [expr {$permute_x - $channel_x}] $margin_y $permute_x $channel_top] \
  [list [expr {$permute_x + $permute_w}] $margin_y $east_x    $channel_top] \
]
