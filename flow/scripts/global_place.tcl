# Global placement
source [file join [file dirname [info script]] load.tcl]

load_stage 5_power

global_placement -timing_driven -density $placement_density

save_stage 6_global_place
