# Clock tree, then repair against the propagated clocks at the slow and
# fast corners
source [file join [file dirname [info script]] load.tcl]

load_stage 8_placed {slow fast}
set block [ord::get_db_block]

# The SRAM clock gates leave the clock net while the tree is built. The
# builder would otherwise give them and their macros a tree of their own,
# which arrives well ahead of the registers and costs hold cells on every
# SRAM input.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  set iterm [$gate findITerm CLK]
  lappend sram_gates $iterm [$iterm getNet]
  $iterm disconnect
}

# The partitions' clock gates leave the clock net too. Behind each gate a
# partition clocks its registers another 150 to 290 ps later at SS, so the
# builder, which balances the gates against the top's registers, would push
# the top's whole tree that much later. They get a feed of their own below.
set partition_gates {}
if {[info exists partition_clocks]} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[dict exists $partition_clocks [[[$iterm getInst] getMaster] getName]]} {
        dict set partition_gates [[$iterm getInst] getName] $inst
      }
    }
  }
  dict for {partition gate} $partition_gates {
    [$gate findITerm CLK] disconnect
  }
}

# Tree of BUFx12 cells, estimated on M5, where it is routed
set clock_buffer BUFx12_ASAP7_75t_L
if {![info exists clock_buffers]} {
  set clock_buffers [list $clock_buffer]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[hook_options clock_tree]

# Each SRAM clock gate is fed one level above the leaf buffer of the
# nearest register, so the macro's clock arrives 35 to 50 ps ahead of the
# registers at SS. Both sides of every macro then keep over 120 ps of setup
# at 800 ps and the read registers over 120 ps of hold at FF, where two
# levels gave leads of up to 128 ps and 52 ps of skew between the permute
# partition's macros. The rest of the macro's 50 ps input hold falls on hold
# cells at its pins. No leaf of the tree carries the gate, which had taken
# one leaf's slew to 58 ps with the macro's pin on it (the limit is 60).
set sram_clock_levels_up 1
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName]: no clock input"
}

# Nets of the free tree, from the clock port through buffers alone. A
# register behind a logic gate never serves as the nearest one, since a feed
# found from it would clock the macro through that gate.
set free_nets [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set free_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [$clock getNet] eq "NULL"} {
    continue
  }
  if {![dict exists $free_nets [[$clock getNet] getName]]} {
    continue
  }
  set leaf_buffer [driver [$clock getNet]]
  if {$leaf_buffer ne "NULL" && [string match BUF* [[$leaf_buffer getMaster] getName]]} {
    lappend registers $clock
  }
}

# The gate drives the macro's 25 fF clock pin, on which the RTL's x1 cell
# gives about 290 ps of slew at SS and the x8 cell about 40 (the limit is 60)
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach {iterm root} $sram_gates {
  set nearest ""
  foreach clock $registers {
    set gap [distance $iterm $clock]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $clock
      set nearest_gap $gap
    }
  }
  set leaf_buffer [driver [$nearest getNet]]
  set feed [[$leaf_buffer findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
    set upper_feed [clock_input [driver $feed]]
    if {[driver $upper_feed] eq "NULL"} {
      break
    }
    set feed $upper_feed
  }
  if {![dict exists $free_nets [$feed getName]]} {
    error "the feed [$feed getName] of [[$iterm getInst] getName] is not on the free tree"
  }
  set gate [$iterm getInst]
  $gate swapMaster $sram_gate_master
  $iterm connect $feed
  puts [format "SRAM clock gate: %s on %s, beside %s" [$gate getName] [$feed getName] [$leaf_buffer getName]]
}
detailed_placement

# Constraints again, now that the port budgets can count from the
# registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition feed. One buffer beside the clock pin drives a buffer above
# each vertical channel and the permute partition's gate. The channel buffer
# drives the lower lane group's gate down the channel, and the upper group's
# gate through one more buffer, which holds back the nearer group by about
# the time of the wire down the channel. The gates are ICGx3: the RTL's x1
# cell gave up to 44 ps of slew and 37 ps of delay at a lane group's pin.
if {[dict size $partition_gates]} {
  set clock_port [$block findBTerm clk]
  set clock_box [$clock_port getBBox]
  set strip_y [expr {$upper_y + $lane_group_h + 1.0}]
  if {[$clock_box xMin] == 0} {
    set clock_x 3.0
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2000.0}]
    set feed_y $clock_y
  } else {
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2000.0}]
    set clock_y [expr {[$clock_box yMax] / 1000.0 - 3.0}]
    set feed_y $strip_y
  }
  set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  dict for {partition gate} $partition_gates {
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect [$clock_port getNet]
  }
  proc gate_clock {partition} {
    get_pins [[dict get $::partition_gates $partition] getName]/CLK
  }
  set sides [list \
    west [expr {$permute_x - $channel_x / 2}] u_group2 u_group0 \
    east [expr {$east_x - $channel_x / 2}] u_group3 u_group1]
  set feed_loads [list [gate_clock u_permute]]
  foreach {side x lower upper} $sides {
    set upper_buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [gate_clock $upper] \
      -location [list $x $feed_y] -buffer_name clk_feed_${upper} -net_name clk_feed_${upper}]
    set side_buffer [insert_buffer -buffer_cell $clock_buffer \
      -load_pins [list [gate_clock $lower] [get_pins [get_full_name $upper_buffer]/A]] \
      -location [list $x $feed_y] -buffer_name clk_feed_$side -net_name clk_feed_$side]
    lappend feed_loads [get_pins [get_full_name $side_buffer]/A]
  }
  insert_buffer -buffer_cell $clock_buffer -load_pins $feed_loads -location [list $clock_x $clock_y] \
    -buffer_name clk_feed -net_name clk_feed -load_pins_on_diff_nets
  detailed_placement
  estimate_parasitics -placement

  # Trim buffers. One feed buffer moves a partition by 12 to 20 ps, more
  # than the 12 ps by which the channel budgets let the partitions' means
  # differ, so each gate gets a trim buffer of its own. The ECO stage sizes
  # them again on the extracted wires.
  dict for {partition gate} $partition_gates {
    set gate_box [$gate getBBox]
    set trim [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [gate_clock $partition] \
      -location [list [expr {[$gate_box xMin] / 1000.0}] [expr {[$gate_box yMin] / 1000.0}]] \
      -buffer_name clk_trim_$partition -net_name clk_trim_$partition]
    [$block findInst [get_full_name $trim]] rename clk_trim_$partition
  }
  detailed_placement
  estimate_parasitics -placement
  balance_trims [dict keys $partition_gates] -placement
  detailed_placement
  estimate_parasitics -placement

  # Delay at the root of the register tree, one buffer at a time, until the
  # top's registers are clocked no earlier than the mean of the partitions'
  # registers, each counted at its pin's arrival plus the partition's own
  # insertion.
  set own_clocks [own_clock_pins]
  set partition_total 0.0
  set partition_registers 0
  dict for {partition gate} $partition_gates {
    set master [[[$block findInst $partition] getMaster] getName]
    lassign [dict get $partition_clocks $master] insertion registers
    set arrival [partition_arrival $partition]
    set partition_total [expr {$partition_total + $registers * $arrival}]
    incr partition_registers $registers
    puts [format "partition clock: %s gate %s, registers at %.1f ps" $partition [$gate getName] $arrival]
  }
  set partition_mean [expr {$partition_total / $partition_registers}]
  set root [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
  set root [lsearch -all -inline -not -glob [lmap pin $root {get_full_name $pin}] clk_feed*]
  if {[llength $root] != 1} {
    error "the clock port drives [llength $root] cells beside the partition feed, not the tree's root alone"
  }
  for {set delays 0} {$delays < 16} {incr delays} {
    set gap [expr {$partition_mean - [late_mean $own_clocks]}]
    if {$gap < 10.0} {
      break
    }
    set delay [insert_buffer -buffer_cell [expr {[info exists delay_buffer] ? $delay_buffer : $clock_buffer}] -load_pins [get_pins $root] \
      -location [list $clock_x $clock_y] -buffer_name clk_delay -net_name clk_delay]
    if {$delays == 0} {
      [$block findInst [get_full_name $delay]] rename clk_delay_last
      set delay [get_cells clk_delay_last]
    }
    set root [get_full_name $delay]/A
    detailed_placement
    estimate_parasitics -placement
  }

  # The delay buffer next to the tree's root takes the size and flavour that
  # brings the top's registers nearest the partitions' mean. The ECO stage
  # sizes it again on the extracted wires. It is the first one put in, since
  # the last one hangs on the port's net beside the partitions' feed.
  if {$delays > 0} {
    size_last_delay [dict keys $partition_gates] -placement
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "partition clock: %d delay buffers" $delays]
}
report_clock_skew -digits 1

# Limits, setup, then hold at both corners. Routing takes some setup slack
# back, so setup repair aims past zero.
set setup_margin 15
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 9_cts
