# Floorplan: netlist, outline, rows and tracks
source [file join [file dirname [info script]] load.tcl]

read_libraries
read_physical
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set die_w [lindex $die_size 0]
set die_h [lindex $die_size 1]
set margin_x [lindex $core_margin 0]
set margin_y [lindex $core_margin 1]
initialize_floorplan \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# A level whose blocks stand off the platform's M4 grid moves its M4 tracks
# to theirs, so that the blocks' pins lie on its tracks
if {[info exists m4_track_offset]} {
  set layer [[ord::get_db_tech] findLayer M4]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  odb::dbTrackGrid_destroy $grid
  make_tracks M4 -x_offset [expr {$x_origin / 1000.0}] -x_pitch [expr {$x_step / 1000.0}] \
    -y_offset $m4_track_offset -y_pitch [expr {$y_step / 1000.0}]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Starting utilization, counted before scan flops and taps are added
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "Floorplan: die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_w $die_h $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 1_floorplan
