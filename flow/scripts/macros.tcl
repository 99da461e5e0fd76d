# Macro placement. Each macro is found by the collar or partition instance
# that holds it and placed where the floorplan settings say.
source [file join [file dirname [info script]] load.tcl]

load_stage 2_scan_swap

set block [ord::get_db_block]
set placed {}
foreach {owner place} $macro_places {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && ($name eq $owner || [regexp "^$owner\[./\]" $name])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $owner, found [llength $found]"
  }
  set inst [lindex $found 0]
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
}

# Every macro must have a place of its own
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
    error "macro [$inst getName] has no place in the floorplan settings"
  }
}

# Keep-outs of the floorplan. Rows are cut around these and the macros
# when the taps go in.
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

save_stage 3_macros
