# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN OFF
# The flow sets ::leave_scan_free, so that shift paths get hold repair at this period.
if {![info exists ::leave_scan_free] || !$::leave_scan_free} {
  # Func runs with scan_en and test_mode low, which blocks the scan inputs.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# fakeram7_64x256 has a typical view only, so it takes twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# Ports face top buffers: a BUFx4 drives each input, and each output sees a buffer's input and a short stub.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
# write_timing_model adds the clock driver's delay to every arc, so the flow sets ::writing_views to leave it out.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# PORT BUDGETS
# Every port is registered inside, and a net between levels has one clk cycle. The top's share of an input is a
# register's clock-to-output (about 90 ps at SS) and up to 600 ps of wire and buffers, which the crossbar broadcast
# needs to reach the far bank. That of an output is the gather wire and a register's setup. Each side takes 700 ps,
# which leaves 1111 - 700 - 33 = 378 ps for the pin stub and the register inside.
set_input_delay {*}$clk_mean -max 700 [all_inputs -no_clocks]
set_input_delay {*}$clk_mean -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_mean -max 700 [all_outputs]
set_output_delay {*}$clk_mean -min 0 [all_outputs]
