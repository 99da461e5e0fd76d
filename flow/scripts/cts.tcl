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

# Tree of BUFx12 cells, estimated on M5, where it is routed
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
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
