# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# A scan test holds test_mode high throughout, which bypasses both reset synchronizers. scan_en stays free,
# so that shift and capture are both timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set reg_clk_mean [at_mean_arrival reg_clk]

# CLK
set clk_inputs [get_ports {
  se*_valid se*_data[*]
  dsp_resv_valid dsp_resv_node[*] dsp_resv_count[*] dsp_cpl_valid dsp_cpl_node[*] dsp_cpl_count[*]
  dsp_desc_credit dsp_rec_credit[*]
  pt_in[*]
  scan_en test_mode scan_in[14:0]
}]
set_input_delay {*}$clk_mean -max 3000 $clk_inputs
set_input_delay {*}$clk_mean -min 0 $clk_inputs

set clk_outputs [get_ports {
  se*_ready
  dsp_resv_ready dsp_cpl_ready dsp_grant_valid dsp_grant_ok
  dsp_desc_valid dsp_desc_data[*] dsp_rec_valid[*] dsp_rec_data[*] dsp_rec_batch[*]
  pt_out[*]
  scan_out[14:0]
}]
set_output_delay {*}$clk_mean -max 3000 $clk_outputs
set_output_delay {*}$clk_mean -min 0 $clk_outputs

# REG_CLK
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set_input_delay {*}$reg_clk_mean -max 3000 $reg_inputs
set_input_delay {*}$reg_clk_mean -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_output_delay {*}$reg_clk_mean -max 3000 $reg_outputs
set_output_delay {*}$reg_clk_mean -min 0 $reg_outputs

# CROSSINGS
# The clocks stay asynchronous in shift, and no chain mixes them. Bound the handshake and the word held behind it
# to one test-clock period, and drop hold, which has no fixed edge pair to check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read data going back to reg_clk are held alike.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n may change at any time and reach only the reset synchronizers. Bound them to one
# test-clock period and drop hold, which has no launching edge.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CONSTANT PARTITION OUTPUT
# At NODES = 32 a node number has five bits, and wgs_resv drives rcmd_node[5] from a tie cell (its
# port keeps six bits). The partition's timing view has no arc from a constant, which leaves the
# banks' rcmd_node[5] inputs unconstrained, so the bit is given its value here.
set_case_analysis 0 [get_pins {u_resv/rcmd_node[5]}]
