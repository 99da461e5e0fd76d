# gatesyn script for one level: gatesyn tools/synth.tcl top T files F sdc S out DIR threads N libs {..} [lefs {..}] [boxes {..}] [resets {..}]
set options [dict merge {lefs {} boxes {} resets {}} $argv]
foreach key {top files sdc out threads libs} {
    if {![dict exists $options $key]} {
        error "synth.tcl: missing '$key'"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set_thread_count [dict get $options threads]

# Libraries: slow corner, standard cells first (they set ps and fF), then macros and hardened partitions
foreach library [dict get $options libs] {
    read_liberty $library
}
foreach lef [dict get $options lefs] {
    read_lef $lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells. Every flip-flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, DFFLQx4 and the
# latches stay out, and so do the scan flops, which scan insertion places itself. DFFASRHQNx1
# stays allowed for the reset synchronizer alone, whose flops are never on a chain. The tiny
# x1p and xp cells are left out as in the kit's flow, for pin access. Clock gating is off, so
# the only clock gates are the ICG cells that vpu_clock_gate instantiates, and they stay.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDFH* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep the names, values and polarity of the RTL, for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set files {}
set list [open [dict get $options files]]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend files $line
    }
}
close $list
if {[llength [dict get $options resets]]} {
    set_reset_inputs [dict get $options resets]
}
foreach box [dict get $options boxes] {
    read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$files

# Constraints of the implementation flow (SIGNOFF_MODE unset). The port budgets count from the mean
# clock arrival at the registers, so the clocks are taken as ideal here: with an estimated tree, an
# output would lose the tree's depth from its budget and an input gain it.
read_sdc -read_dir /opt/signoff [dict get $options sdc]
set_clock_latency 0 [all_clocks]

# High effort: the permute partition's automorph index path from seq_xr_index missed by 8 ps at medium
synthesize -effort high -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_checks -path_delay min -path_count 5 -digits 1 > $out/hold.txt
report_wns -digits 1 > $out/wns.txt
report_tns -digits 1 > $out/tns.txt
