# Pin placement from the pin-order file: edge, port, layer and offset
source [file join [file dirname [info script]] load.tcl]

load_stage 3_macros

set die_w [lindex $die_size 0]
set die_h [lindex $die_size 1]
set count 0
set handle [open $pin_order_file]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge port layer offset
  if {[get_ports $port] eq ""} {
    error "the pin order names $port, which $level has not"
  }
  switch $edge {
    north { set location [list $offset $die_h] }
    south { set location [list $offset 0] }
    east  { set location [list $die_w $offset] }
    west  { set location [list 0 $offset] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  incr count
}
close $handle

if {$count != [llength [get_ports *]]} {
  error "the pin order places $count of [llength [get_ports *]] ports"
}

save_stage 4_pins
