# Every failing setup endpoint of one stage in one sign-off mode, slow corner,
# with its worst path's start, slack, logic depth and span, for sorting into
# classes by cause (scripts/path_classes.py)
source [file join [file dirname [info script]] load.tcl]

set stage $::env(CLASS_STAGE)
if {$stage ne "8_placed" && $stage ne "7_scan_stitch"} {
  set ::clock_tree_built 1
}
load_stage $stage
estimate_parasitics -placement
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set micron [$block getDefUnits]

proc point_location {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[sta::sta_to_db_inst [get_property $pin instance]] getLocation]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(CLASS_SLACK) -sort_by_slack]
set out [open $::env(CLASS_FILE) w]
puts $out "endpoint,startpoint,slack_ps,depth,span_um,route_um,start_clock,end_clock"
foreach path $paths {
  set points [get_property $path points]
  set depth 0
  set route 0.0
  set last {}
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
    set here [point_location $pin]
    if {$last ne {}} {
      set route [expr {$route + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  set first [point_location [get_property [lindex $points 0] pin]]
  set span [expr {(abs([lindex $last 0] - [lindex $first 0]) + abs([lindex $last 1] - [lindex $first 1])) / double($micron)}]
  set start_clock [get_property [get_property $path startpoint_clock] full_name]
  set end_clock [get_property [get_property $path endpoint_clock] full_name]
  puts $out [format "%s,%s,%.1f,%d,%.1f,%.1f,%s,%s" \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [get_property $path slack] $depth $span [expr {$route / double($micron)}] $start_clock $end_clock]
}
close $out
puts [format "%s %s: %d endpoints under %s ps, worst slack %.1f ps" $level $::env(SIGNOFF_MODE) [llength $paths] $::env(CLASS_SLACK) [worst_slack -max]]
