# Test-enable ECO, last session: the spliced layout's checks and its
# database, DEF, netlist, parasitics and constraints
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_physical
read_def $::env(ECO_DEF)
read_wire_values
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports [file join $build_dir reports]
file mkdir $reports

# No cell moved, so every gap still has its filler and none may be added
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set added [expr {[llength [$block getInsts]] - $cells}]
puts "fillers added: $added"
if {$added != 0} {
  error "filler placement added $added cells"
}
global_connect
check_placement

# Antennas, the router's rule check and the wiring check
check_antennas -report_file [file join $reports antenna.rpt]
run_hook route_checks
set report [open [file join $reports route_drc_final.rpt]]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "rule markers: $markers"
if {$markers > 0} {
  error "the spliced layout has $markers rule markers"
}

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
