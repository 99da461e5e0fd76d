# Fillers, checks and the final database, DEF, netlist, parasitics and
# constraints
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 12_eco {slow fast}
set reports [file join $build_dir reports]

# Every gap in the rows gets a filler, plain ones without decap, since
# decap cells added after routing can come too near the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Checks of the routed database: antennas, and the router's own checks of
# rules and wiring where the hooks give them
check_antennas -report_file [file join $reports antenna.rpt]
run_hook route_checks

# The database and DEF come before any extraction, which drops the
# router's patches
save_stage final
write_verilog [file join $build_dir final.v]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
write_sdc [file join $build_dir final.sdc]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
