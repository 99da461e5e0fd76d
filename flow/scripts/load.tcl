# Set-up shared by the layout stages

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source [file join $::env(FLOORPLAN_DIR) $level.tcl]

# Stage hooks of the layout tool, if the make include names a file of them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc run_hook {name} {
  if {[llength [info procs hook_$name]]} {
    hook_$name
  }
}

# Options that the router's hooks add to a flow command, if any
proc hook_options {name} {
  if {[llength [info procs options_$name]]} {
    return [options_$name]
  }
  return {}
}

# Libraries of one corner (LIB_FILES), or of the slow and fast corners
# together (LIB_FILES and FAST_LIB_FILES) once hold is repaired
proc read_libraries {{corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
    foreach lib $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  set_dont_use $::env(DONT_USE)
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Timing set-up: the level's constraints, with their on-chip variation, and
# the platform's wire values
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  read_wire_values
}

proc read_wire_values {} {
  source [file join $::platform_dir setRC.tcl]

  # The platform gives M8 and M9 no resistance, which stops the analysis of
  # the top's grid, so the extraction rules' values stand in
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The platform's clock wire (51 ohm/um) is an average over the lower
  # layers, and the tree is routed on M5 (19 ohm/um)
  set_wire_rc -clock -layer M5
}

# Hold margin of every repair. Flat timing of the whole unit reads hold
# inside a partition a few ps worse than the partition alone. The top keeps
# more, because flat timing counts its budgets from the mean arrival of every
# level's registers, which its own registers meet only within a few ps at
# each corner, and because the partitions' registers arrive up to 26 ps apart
# at SS behind their clock gates.
set hold_margin [expr {$level eq "vpu_top" ? 20 : 10}]

# The routed repair fixes hold at the top at about 50 buffers an endpoint
# (677 for 14 endpoints between 12 and 20 ps in the first release 3.0 top),
# so on the routed wires the top keeps the partitions' 10 ps. Its clocks
# reach the partitions' registers within a few ps of the top's own by then.
set routed_hold_margin 10

# Behind the clock tree the constraints are read once the clocks have their
# latencies, since the port budgets count from the registers' mean arrival
proc load_stage {stage {corners slow}} {
  read_libraries $corners
  read_db [file join $::build_dir $stage.odb]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_wire_values
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  } else {
    read_constraints
  }
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

# Partition clock trims. The top has a trim buffer in front of each
# partition's clock gate (clk_trim_<partition>), whose size and flavour set
# the partition's arrival in steps of about 1 ps.
proc trim_cells {} {
  set cells {}
  foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24} {
    foreach flavour {R L SL} {
      set master [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$flavour]
      if {$master ne "NULL"} {
        lappend cells $master
      }
    }
  }
  return $cells
}

# A partition's registers are clocked at its pin's arrival plus its own
# mean insertion (partition_clocks, late at slow, derate included)
proc partition_arrival {partition} {
  set block [ord::get_db_block]
  set master [[[$block findInst $partition] getMaster] getName]
  set insertion [lindex [dict get $::partition_clocks $master] 0]
  expr {[get_property [get_pins $partition/clk] arrival_max_rise] + $insertion}
}

# Every partition's trim takes the cell that brings it nearest the latest
# of the partitions' earliest arrivals, on estimated wires or, with no
# estimate named, on the extracted ones that the timer holds
proc balance_trims {partitions parasitics} {
  set block [ord::get_db_block]
  set cells [trim_cells]
  set target 0.0
  foreach partition $partitions {
    set trim [$block findInst clk_trim_$partition]
    set original [$trim getMaster]
    set arrivals {}
    foreach master $cells {
      $trim swapMaster $master
      if {$parasitics ne ""} {
        estimate_parasitics $parasitics
      }
      lappend arrivals [partition_arrival $partition]
    }
    $trim swapMaster $original
    dict set options $partition $arrivals
    set target [expr {max($target, [tcl::mathfunc::min {*}$arrivals])}]
  }
  foreach partition $partitions {
    set best 0
    set arrivals [dict get $options $partition]
    for {set index 1} {$index < [llength $arrivals]} {incr index} {
      if {abs([lindex $arrivals $index] - $target) < abs([lindex $arrivals $best] - $target)} {
        set best $index
      }
    }
    [$block findInst clk_trim_$partition] swapMaster [lindex $cells $best]
  }
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  foreach partition $partitions {
    puts [format "partition clock: %s trimmed by %s, registers at %.1f ps (target %.1f)" $partition \
      [[[$block findInst clk_trim_$partition] getMaster] getName] [partition_arrival $partition] $target]
  }
}

# The top's own registers, and the partitions' registers weighted by their
# counts, for the delay at the root of the top's register tree
proc own_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set master [get_property [get_property $pin instance] ref_name]
    if {![string match ICG* $master] && ![string match fakeram* $master] && ![dict exists $::partition_clocks $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set total [expr {$total + $arrival}]
  }
  expr {$total / [llength $pins]}
}

proc partition_mean {partitions} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach partition $partitions {
    set master [[[$block findInst $partition] getMaster] getName]
    set registers [lindex [dict get $::partition_clocks $master] 1]
    set total [expr {$total + $registers * [partition_arrival $partition]}]
    incr count $registers
  }
  expr {$total / $count}
}

# The root delay buffer next to the tree (clk_delay_last, the last on the way
# from the port) takes the cell that brings the top's registers nearest the
# partitions' mean
proc size_last_delay {partitions parasitics} {
  set block [ord::get_db_block]
  set delay [$block findInst clk_delay_last]
  set own [own_clock_pins]
  set target [partition_mean $partitions]
  set best ""
  foreach master [trim_cells] {
    $delay swapMaster $master
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set miss [expr {abs($target - [late_mean $own])}]
    if {$best eq "" || $miss < $best_miss} {
      set best $master
      set best_miss $miss
    }
  }
  $delay swapMaster $best
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  puts [format "partition clock: registers at %.1f ps, the top's at %.1f ps, the last delay buffer %s" \
    $target [late_mean $own] [$best getName]]
}
