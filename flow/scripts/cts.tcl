# Clock tree, then repair against the propagated clocks at the slow and
# fast corners
source [file join [file dirname [info script]] load.tcl]

load_stage 8_placed {slow fast}
run_hook repair_settings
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

# Each SRAM hangs on the leaf net of the register nearest its clock pin
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [[$inst getMaster] isSequential] && [$clock getNet] ne "NULL"} {
    lappend registers $clock
  }
}
foreach {iterm root} $sram_clocks {
  set nearest ""
  foreach clock $registers {
    set gap [distance $iterm $clock]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $clock
      set nearest_gap $gap
    }
  }
  set leaf [$nearest getNet]
  $iterm connect $leaf
  puts [format "SRAM clock: %s/clk on %s, %.1f um from %s" [[$iterm getInst] getName] [$leaf getName] \
    [expr {$nearest_gap / 1000.0}] [[$nearest getInst] getName]]
}

# Constraints again, now that the port budgets can count from the
# registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Limits, setup, then hold at both corners. Routing takes some setup slack
# back, and the top's flat timing reads hold inside a partition a few ps
# worse than the partition alone, so both repairs aim past zero.
set setup_margin 15
set hold_margin 10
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
