// Work-graph record scheduler: ingress, crossbar, four queue banks, the ledger and egress.
module wgs_top
  import wgs_pkg::*;
(
  input  wire          clk,
  input  wire          reg_clk,
  input  wire          rst_n,
  input  wire          reg_rst_n,

  // SHADER-ENGINE PORTS
  input  wire          se0_valid,
  input  wire [271:0]  se0_data,
  output wire          se0_ready,
  input  wire          se1_valid,
  input  wire [271:0]  se1_data,
  output wire          se1_ready,
  input  wire          se2_valid,
  input  wire [271:0]  se2_data,
  output wire          se2_ready,
  input  wire          se3_valid,
  input  wire [271:0]  se3_data,
  output wire          se3_ready,

  // DISPATCHER PORTS
  input  wire          dsp_resv_valid,
  input  wire [5:0]    dsp_resv_node,
  input  wire [7:0]    dsp_resv_count,
  output wire          dsp_resv_ready,
  output wire          dsp_grant_valid,
  output wire          dsp_grant_ok,
  input  wire          dsp_cpl_valid,
  input  wire [5:0]    dsp_cpl_node,
  input  wire [7:0]    dsp_cpl_count,
  output wire          dsp_cpl_ready,
  output wire          dsp_desc_valid,
  output wire [95:0]   dsp_desc_data,
  input  wire          dsp_desc_credit,
  output wire [3:0]    dsp_rec_valid,
  output wire [1023:0] dsp_rec_data,
  output wire [27:0]   dsp_rec_batch,
  input  wire [3:0]    dsp_rec_credit,

  // REGISTER PORT
  input  wire          reg_req,
  input  wire          reg_write,
  input  wire [11:0]   reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata,

  // PASS-THROUGH BUS
  input  wire [575:0]  pt_in,
  output wire [575:0]  pt_out,

  // TEST
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out
);

endmodule
