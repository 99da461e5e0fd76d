# Placed timing in one sign-off mode, whose name the constraints read from
# SIGNOFF_MODE: slow corner, on-chip variation, ideal clocks
source [file join [file dirname [info script]] load.tcl]

set mode $::env(SIGNOFF_MODE)
load_stage 8_placed
set reports [file join $build_dir reports]
file mkdir $reports

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/$mode.setup.txt
puts [format "%s: worst slack %.1f ps, tns %.1f ps" $mode [worst_slack -max] [total_negative_slack -max]]

# Functional SRAM paths: read data to its first register, and register to
# the macro's address, data and enable pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros]} {
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  report_checks -path_delay max -from $outputs -group_path_count 5 -digits 1 > $reports/$mode.sram_read.txt
  report_checks -path_delay max -to $inputs -group_path_count 5 -digits 1 > $reports/$mode.sram_write.txt
  set read [lindex [find_timing_paths -path_delay max -from $outputs] 0]
  set write [lindex [find_timing_paths -path_delay max -to $inputs] 0]
  puts [format "%s: SRAM read paths %.1f ps, SRAM pin paths %.1f ps" $mode \
    [get_property $read slack] [get_property $write slack]]
}
