# Outlines of the lane group, the permute partition and the top, sized together

# Standard-cell area of each partition at synthesis, by the cells' LEF
# sizes, with the plain flops counted as their scan twins: lane group 22,737
# cells and 3,192 flops (3,035 + 233 um2), permute partition 28,891 cells and
# 6,039 flops (4,178 + 440 um2)
set lane_group_cell_area 3267.0
set permute_cell_area 4618.0

# Macro sizes, as in their LEF
set sram_256x64_size {16.720 42.000}
set sram_256x128_size {16.720 84.000}
set lane_group_macro_area [expr {6 * [lindex $sram_256x64_size 0] * [lindex $sram_256x64_size 1]}]
set permute_macro_area [expr {4 * [lindex $sram_256x128_size 0] * [lindex $sram_256x128_size 1]}]

# Utilization, cells and macros over the core. The outlines were first sized
# at 54% (lane group) and 46% (permute partition); area recovery sets 62% and
# 49%, which the specification's Outlines section derives from the routed
# cell areas and the die-area goals.
set lane_group_utilization 0.62
set permute_utilization 0.49

# Top geometry
set top_aspect 1.5
set strip_depth 14.04
set channel_x 6.048
set channel_y_max 10.0

# Every outline, channel and margin is a whole number of steps: two rows
# (0.54 um) in y and 0.432 um in x, which fits the sites and the M3 and M5
# tracks. So the rows of the top's strip and channels and the partitions'
# own rows stay on one grid. A die is its core plus a margin on each side.
set row_pair 0.54
set column_step 0.432
set margin_x 0.432
set margin_y 0.54

set lane_group_core_area [expr {($lane_group_cell_area + $lane_group_macro_area) / $lane_group_utilization}]
set permute_core_area [expr {($permute_cell_area + $permute_macro_area) / $permute_utilization}]

# All outlines for a lane group core of the given height. The top is strip,
# lane group, channel, lane group from north to south, and the permute
# partition is as tall as both lane groups and the channel between them.
# That channel is a whole number of rows, and the upper lane groups stand a
# whole number of M4 tracks (0.048 um) above the lower ones, so that the
# permute partition's group pins are level with their partners in both rows:
# the lane group and the channel together make a multiple of 2.16 um.
proc outlines_at {height} {
  global row_pair column_step margin_x margin_y channel_x channel_y_max strip_depth
  global lane_group_core_area permute_core_area
  set core_h [expr {$row_pair * round($height / $row_pair)}]
  set core_w [expr {$column_step * ceil($lane_group_core_area / $core_h / $column_step)}]
  set lane_group [list [format %.3f [expr {$core_w + 2 * $margin_x}]] [format %.3f [expr {$core_h + 2 * $margin_y}]]]

  set channel [expr {0.27 * floor($channel_y_max / 0.27)}]
  while {abs(fmod([lindex $lane_group 1] + $channel + 1e-6, 2.16)) > 2e-6} {
    set channel [expr {$channel - 0.27}]
  }

  set permute_h [expr {2 * [lindex $lane_group 1] + $channel}]
  set permute_w [expr {$column_step * ceil($permute_core_area / ($permute_h - 2 * $margin_y) / $column_step) + 2 * $margin_x}]
  set top_w [expr {2 * [lindex $lane_group 0] + $permute_w + 2 * $channel_x + 2 * $margin_x}]
  set top_h [expr {$strip_depth + $permute_h + 2 * $margin_y}]
  dict create lane_group $lane_group channel [format %.3f $channel] \
    permute [list [format %.3f $permute_w] [format %.3f $permute_h]] \
    top [list [format %.3f $top_w] [format %.3f $top_h]]
}

# The top's width falls as the lane groups grow taller, so bisection finds
# the height at which the top is 3:2
set low 60.0
set high 300.0
for {set step 0} {$step < 40} {incr step} {
  set height [expr {($low + $high) / 2.0}]
  lassign [dict get [outlines_at $height] top] top_w top_h
  if {$top_w > $top_aspect * $top_h} {
    set low $height
  } else {
    set high $height
  }
}

set outlines [outlines_at $high]
set lane_group_die [dict get $outlines lane_group]
set permute_die [dict get $outlines permute]
set top_die [dict get $outlines top]
set channel_y [dict get $outlines channel]

# The chip's bumps stand on a 40 um grid from (20, 20) um with 16 um pads,
# and the unit keeps nine columns of them, so its die reaches past the ninth
# pad (348 um). Where the 3:2 solution is narrower, the channels beside the
# permute partition widen a step at a time, which leaves the partitions as
# they are.
set top_min_width 348.0
while {[lindex $top_die 0] < $top_min_width - 1e-6} {
  set channel_x [format %.3f [expr {$channel_x + $column_step}]]
  lset top_die 0 [format %.3f [expr {[lindex $top_die 0] + 2 * $column_step}]]
}

# Taps: the kit allows 30 um from any cell to a tap along each well
set tap_distance 25.0

# Scan: the specification allows 700 flops a chain, and we plan 600 to leave
# room for ECOs. A buffer drives each scan_out port from its chain's last flop.
set scan_chain_limit 600
set scan_out_buffer BUFx2_ASAP7_75t_R
