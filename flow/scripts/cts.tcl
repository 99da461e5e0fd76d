# Clock tree, then repair against the propagated clocks at the slow and
# fast corners
source [file join [file dirname [info script]] load.tcl]

load_stage 8_placed {slow fast}
set block [ord::get_db_block]

# The SRAMs' clock pins leave the clock net while the tree is built. The
# builder would otherwise give them a macro tree of their own, which arrives
# well ahead of the registers and costs hold cells on every SRAM input.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Tree of BUFx12 cells, estimated on M5, where it is routed
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[hook_options clock_tree]

# Each SRAM gets a clock buffer of its own beside its clock pin, a twin of
# the leaf buffer of the nearest register, fed two levels above that leaf
# buffer's input. The SRAM's clock so arrives ahead of the registers, which
# meets the macro's 50 ps of input hold without hold cells, and the pin side
# has over 400 ps of setup slack to give. The read side limits how early: the
# macro's view is typical only, so at SS its 200 ps clock-to-output is set
# against the slow tree, and three levels (157 ps ahead at SS in the permute
# partition) cost hold cells on the read data. No leaf of the tree carries
# the SRAM's pin, which had taken one leaf's slew to 58 ps (the limit is 60).
set sram_clock_levels_up 2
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
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [$clock getNet] eq "NULL"} {
    continue
  }
  set leaf_buffer [driver [$clock getNet]]
  if {$leaf_buffer ne "NULL" && [string match BUF* [[$leaf_buffer getMaster] getName]]} {
    lappend registers $clock
  }
}
set index 0
foreach {iterm root} $sram_clocks {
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

  # Two microns out from the pin's edge of the macro, clear of its halo
  set macro [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set outward [expr {$pin_x > ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1}]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$index"]
  $buffer setLocation [expr {$pin_x + $outward * 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "SRAM clock: %s/clk from %s on %s, beside %s" [[$iterm getInst] getName] [$buffer getName] \
    [$feed getName] [$leaf_buffer getName]]
  incr index
}
detailed_placement

# Constraints again, now that the port budgets can count from the
# registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
