# Checks of a stage's database: every endpoint constrained, legal macros and
# every supply pin on its net. Any miss ends the run with an error.
source [file join [file dirname [info script]] load.tcl]

set stage $::env(CHECK_STAGE)
load_stage $stage

# Messages that the router's hook has accepted, with its reason
set accepted {}
run_hook check
set block [ord::get_db_block]
set misses {}

# Constraints
set report [file join $build_dir $stage.constraints.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set handle [open $report]
set lines {}
foreach line [split [read $handle] "\n"] {
  set known [expr {[string trim $line] eq ""}]
  foreach code $accepted {
    if {[string first $code $line] >= 0} {
      set known 1
    }
  }
  if {!$known} {
    lappend lines $line
  }
}
close $handle
if {[llength $lines]} {
  lappend misses "constraints: see $report"
}

# Macros: placed, fixed, inside the core, on the manufacturing grid and clear
# of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro $name is outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend misses "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every power and ground pin on a supply net, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Before detailed placement the cells are off their rows, so only the grid
# itself is checked there
set grid_options {}
if {$stage ne "8_placed"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file [file join $build_dir $stage.$net.grid.txt]} message]} {
    lappend misses "grid $net: $message"
  }
}

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  error "$stage: [llength $misses] checks missed"
}
puts "$stage: constraints, macros and supplies pass"
