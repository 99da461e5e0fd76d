# blk, mode mbist
set_units -time ps -capacitance fF
current_design blk

# Clock
create_clock -name clk -period 800 [get_ports {clk}]
set_clock_uncertainty -setup 27 clk
set_clock_uncertainty -hold 8 clk
set_propagated_clock [get_clocks {clk}]

# Mode
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {a d[*] scan_en test_mode}]
set_load -pin_load 10 [get_ports {y q[*]}]

# Port budgets
set_input_delay 400 -clock [get_clocks {clk}] -max [get_ports {a d[*] scan_en test_mode}]
set_input_delay 0 -clock [get_clocks {clk}] -min [get_ports {a d[*] scan_en test_mode}]
set_output_delay 400 -clock [get_clocks {clk}] -max [get_ports {y q[*]}]
set_output_delay 0 -clock [get_clocks {clk}] -min [get_ports {y q[*]}]
