# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# fakeram7_64x256 has a typical view only, so it takes twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# PORT BUDGETS
# scan_en and test_mode are left free, so that shift and capture are both timed at the test clock.
set_input_delay {*}$clk_mean -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$clk_mean -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_mean -max 3000 [all_outputs]
set_output_delay {*}$clk_mean -min 0 [all_outputs]
