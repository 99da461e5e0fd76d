# Abstract and slow timing view of a placed partition, for the top. The
# constraints leave the clock port undriven here, so that the view does not
# count a driver's delay into every arc.
source [file join [file dirname [info script]] load.tcl]

load_stage 8_placed
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers [file join $build_dir $level.lef]
write_timing_model -library_name ${level}_slow [file join $build_dir ${level}_slow.lib]
