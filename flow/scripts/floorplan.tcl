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
