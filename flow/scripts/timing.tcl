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
