# Timing repair and detailed placement
source [file join [file dirname [info script]] load.tcl]

load_stage 7_scan_stitch
run_hook repair_settings

# A buffer at every port, which sign-off asks of each port that switches.
# Slew, load and fanout next, which also gives scan_en its buffer tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Setup at the slow corner, then legal places for all cells
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 8_placed
write_verilog [file join $build_dir 8_placed.v]
