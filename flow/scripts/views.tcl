# Abstract and timing view of a routed partition, for the top, at the corner
# whose libraries this session reads. The constraints leave the clock port
# undriven here, so that the view does not count a driver's delay into every
# arc.
source [file join [file dirname [info script]] load.tcl]

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
load_stage final
read_spef [file join $build_dir final.spef]

write_timing_model -library_name ${level}_$corner [file join $build_dir ${level}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $level.lef]
}
