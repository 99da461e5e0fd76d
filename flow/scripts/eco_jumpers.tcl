# Test-enable ECO, second session: route each jumper alone, from its scan_en
# landing to the open end of the gates' old test-enable wiring, with every
# other wire held
source [file join [file dirname [info script]] load.tcl]

read_physical
read_def $::env(CUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Jumpers: test-enable net, scan_en net, landing pin and the open end
set jumpers {}
set route_layers {}
set file [open $::env(JUMPER_FILE)]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set entry [dict create {*}$line]
  set test_net [$block findNet [dict get $entry net]]
  set scan_net [$block findNet [dict get $entry scan_net]]
  lassign [dict get $entry landing] inst_name pin_name
  set landing [[$block findInst $inst_name] findITerm $pin_name]
  if {$test_net eq "NULL" || $scan_net eq "NULL" || $landing eq "NULL"} {
    error "jumper not found in the layout: $line"
  }
  lappend jumpers [list $test_net $scan_net $landing [dict get $entry end_layer] [dict get $entry end_box]]
  lappend route_layers [dict get $entry route_layer]
}
close $file

# The scratch layout: each jumper is a net of two pins, and the wiring of
# every net within reach of a jumper becomes fixed special wiring, so that
# the router can move nothing. Nets further away lose their wiring and are
# set special too, which keeps them out of both routers.
set margin 5000
set windows {}
foreach jumper $jumpers {
  lassign $jumper test_net scan_net landing end_layer end_box
  lassign $end_box x0 y0
  lassign [pin_center $landing] x1 y1
  lappend windows [list [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] \
    [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]]
}

proc near_window {shape windows} {
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

proc hold_wiring {net owner windows} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire ""
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  set held 0
  while {[$itr next $shape]} {
    if {![near_window $shape $windows]} {
      continue
    }
    if {$swire eq ""} {
      set swire [odb::dbSWire_create $owner ROUTED]
    }
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held
  }
  odb::dbWire_destroy $wire
  return $held
}

set jumper_nets {}
# The open end is a pin of the jumper's net, so that the router must reach it
foreach jumper $jumpers {
  lassign $jumper test_net scan_net landing end_layer end_box
  set jumper_net [odb::dbNet_create $block eco_jumper_[llength $jumper_nets]]
  hold_wiring $test_net $jumper_net $windows
  hold_wiring $scan_net $jumper_net $windows
  foreach iterm [concat [$test_net getITerms] [$scan_net getITerms]] {
    $iterm disconnect
  }
  $landing connect $jumper_net
  set bterm [odb::dbBTerm_create $jumper_net eco_end_[llength $jumper_nets]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $end_layer] {*}$end_box
  $bpin setPlacementStatus PLACED
  lappend jumper_nets $jumper_net
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $jumper_nets $net] >= 0} {
    continue
  }
  incr held [hold_wiring $net $net $windows]
  $net setSpecial
}
puts "held shapes: $held"

# Jumpers on the open end's layer and below, so that every mask above
# stays as it was. The global router needs a vertical layer, so it always
# takes M3, and the detailed router keeps to the guides' cells below it.
set top_layer [lindex [lsort $route_layers] end]
set_routing_layers -signal M2-M3
global_route -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc [file join $::env(ECO_DIR) jumpers_drc.rpt]
write_def $::env(SCRATCH_DEF)
