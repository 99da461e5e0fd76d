# vpu_lane_group: one file for every mode, picked by SIGNOFF_MODE (unset in the implementation flow)
set_cmd_units -time ps -capacitance fF

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Core clock
set core_period 800
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls. The implementation flow leaves both free, so that repair also covers the shift paths.
if {$mode eq "shift"} {
    # Shift: chains selected
    set_case_analysis 1 [get_ports scan_en]
    # Shift: clock gates open, reset bypassed
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode ne "flow"} {
    # Functional and BIST modes: scan muxes on the data path
    set_case_analysis 0 [get_ports scan_en]
    # Functional and BIST modes: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads. Timing views leave clk without a driver, because the view writer would add that
# cell's delay to every arc.
set driven [all_inputs]
if {[info exists ::env(TIMING_VIEW)]} {
    set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has a typical view only, so it takes 10% and the SRAM path figures are estimates
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets, counted from the mean clock arrival at the registers (derivation in budgets.rst).
# Data crosses to and from the permute partition register to register, over at most 10 um: the
# sender keeps 242 ps to its pin (800 - 27 - 531) and the receiver 473 ps from its pin (800 - 27 - 300),
# which leaves 58 ps for the channel and for the offset between the two partitions' clock trees.
# Every output holds its value until 35 ps after the mean clock edge at FF: a port register's
# clock-to-output there is at least 28 ps and its output buffer adds about 15 ps, and the output
# -min of -35 holds each pin to it. An input from another partition or the top can then change
# no earlier than 8 ps after the mean edge: 35 ps, less 15 ps of OCV between separate trees and
# 12 ps between the partitions' mean arrivals. Scan inputs come from the top's pins without a
# register, so they keep -27.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set earliest 8
set output_hold 35
set scan_earliest -27

# Permute partition channel
set_input_delay {*}$core -max 300 [get_ports xfer_in_*]
set_input_delay {*}$core -min $earliest [get_ports xfer_in_*]
set_output_delay {*}$core -max 531 [get_ports xfer_out_*]
set_output_delay {*}$core -min -$output_hold [get_ports xfer_out_*]

# Sequencer, BIST bus and reset from the top, up to about 200 um of buffered wire
set control_inputs [get_ports -filter "direction == input" {seq_* bist_*}]
set control_outputs [get_ports -filter "direction == output" {bist_*}]
set_input_delay {*}$core -max 400 $control_inputs
set_input_delay {*}$core -min $earliest $control_inputs
set_output_delay {*}$core -max 400 $control_outputs
set_output_delay {*}$core -min -$output_hold $control_outputs

# Reset from the top's reset register. It fans out to every reset register and clock gate across the
# partition, so the partition keeps 473 ps of the cycle and the top's register, a flop with up to
# 200 um of buffered wire behind it, gets 300.
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min $earliest [get_ports rst_n]

# Scan and test ports
set scan_budget 400
if {$mode eq "shift"} {
    set scan_budget 2000
}
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min $scan_earliest $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min -$output_hold [get_ports scan_out*]

# The flow leaves scan_en and test_mode free. They change only at the 10 ns shift clock, so here
# their paths get that period, and the scan_en timing record at the shift clock covers them.
if {$mode eq "flow"} {
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}
