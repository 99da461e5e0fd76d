# Global placement
source [file join [file dirname [info script]] load.tcl]

load_stage 5_power

global_placement -timing_driven -density $placement_density

# SRAM clock gates
# Each macro's gate is found through the net on the macro's clock pin and put
# two microns out from that pin, clear of the macro's halo, so that the gated
# clock wire stays a few microns long. Detailed placement legalizes it there.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  set macro [$inst getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  set outward [expr {$pin_x > ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1}]
  set gate_x [expr {$outward > 0 ? $pin_x + 2000 : $pin_x - 2000 - [[$gate getMaster] getWidth]}]
  $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "SRAM clock gate: %s beside %s/clk" [$gate getName] [$inst getName]]
}

save_stage 6_global_place
