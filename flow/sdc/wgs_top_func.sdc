# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN OFF
# The flow sets ::leave_scan_free, so that shift paths get hold repair at this period.
if {![info exists ::leave_scan_free] || !$::leave_scan_free} {
  # Func runs with scan_en and test_mode low, which blocks the scan inputs and the reset bypass.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
# write_timing_model adds the clock driver's delay to every arc, so the flow sets ::writing_views to leave it out.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
}

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set reg_clk_mean [at_mean_arrival reg_clk]

# CLK: SHADER-ENGINE PORTS
set se_inputs [get_ports {se*_valid se*_data[*]}]
set_input_delay {*}$clk_mean -max 550 $se_inputs
set_input_delay {*}$clk_mean -min 0 $se_inputs
set_output_delay {*}$clk_mean -max 550 [get_ports se*_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports se*_ready]

# CLK: RESERVATIONS AND COMPLETIONS
set resv_inputs [get_ports {dsp_resv_valid dsp_resv_node[*] dsp_resv_count[*] dsp_cpl_valid dsp_cpl_node[*] dsp_cpl_count[*]}]
set_input_delay {*}$clk_mean -max 450 $resv_inputs
set_input_delay {*}$clk_mean -min 0 $resv_inputs
set resv_outputs [get_ports {dsp_resv_ready dsp_cpl_ready dsp_grant_valid dsp_grant_ok}]
set_output_delay {*}$clk_mean -max 500 $resv_outputs
set_output_delay {*}$clk_mean -min 0 $resv_outputs

# CLK: DESCRIPTORS AND RECORD LANES
set credit_inputs [get_ports {dsp_desc_credit dsp_rec_credit[*]}]
set_input_delay {*}$clk_mean -max 450 $credit_inputs
set_input_delay {*}$clk_mean -min 0 $credit_inputs
set egress_outputs [get_ports {dsp_desc_valid dsp_desc_data[*] dsp_rec_valid[*] dsp_rec_data[*] dsp_rec_batch[*]}]
set_output_delay {*}$clk_mean -max 450 $egress_outputs
set_output_delay {*}$clk_mean -min 0 $egress_outputs

# CLK: PASS-THROUGH BUS
set_input_delay {*}$clk_mean -max 500 [get_ports pt_in[*]]
set_input_delay {*}$clk_mean -min 0 [get_ports pt_in[*]]
set_output_delay {*}$clk_mean -max 500 [get_ports pt_out[*]]
set_output_delay {*}$clk_mean -min 0 [get_ports pt_out[*]]

# CLK: TEST
# Chains 0 to 14. 334 ps is 30% of the period, rounded up.
set test_inputs [get_ports {scan_en test_mode scan_in[14:0]}]
set test_outputs [get_ports {scan_out[14:0]}]
set_input_delay {*}$clk_mean -max 334 $test_inputs
set_input_delay {*}$clk_mean -min 0 $test_inputs
set_output_delay {*}$clk_mean -max 334 $test_outputs
set_output_delay {*}$clk_mean -min 0 $test_outputs

# REG_CLK: REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_mean -max 4000 $reg_inputs
set_input_delay {*}$reg_clk_mean -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_mean -max 4000 $reg_outputs
set_output_delay {*}$reg_clk_mean -min 0 $reg_outputs

# REG_CLK: TEST
set_input_delay {*}$reg_clk_mean -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_mean -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clk_mean -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_mean -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# reg_clk and clk are asynchronous. What crosses is the handshake into the two-flop synchronizers and the
# address, data and read data held behind it. Bound each path to one clk period, so that the held word has
# settled before the synchronized request can load it, and drop hold, which has no fixed edge pair to check.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read data going back to reg_clk are held alike.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n may change at any time and reach only the reset synchronizers, which assert at once and
# release on their own clock. Bound them to one clk period and drop hold, which has no launching edge.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CONSTANT PARTITION OUTPUT
# At NODES = 32 a node number has five bits, and wgs_resv drives rcmd_node[5] from a tie cell (its
# port keeps six bits). The partition's timing view has no arc from a constant, which leaves the
# banks' rcmd_node[5] inputs unconstrained, so the bit is given its value here.
set_case_analysis 0 [get_pins {u_resv/rcmd_node[5]}]
