// Queue bank partition: one stripe of every node's ring queue in eight SRAMs.
module wgs_bank
  import wgs_pkg::*;
(
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [1:0]    scan_in,
  output wire [1:0]    scan_out,

  // WRITE LANES
  input  wire [3:0]    wr_valid,
  input  wire [23:0]   wr_node,
  input  wire [1023:0] wr_data,
  output wire [2:0]    wr_credit,

  // READ COMMANDS
  input  wire          rcmd_valid,
  input  wire [5:0]    rcmd_node,
  input  wire [6:0]    rcmd_batch,
  input  wire [4:0]    rcmd_count,

  // RECORD STREAM
  output wire          rd_valid,
  output wire [255:0]  rd_data,
  output wire [6:0]    rd_batch,

  // READ-OUT REPORTS
  output wire          rel_valid,
  output wire [5:0]    rel_node,
  output wire          rel_done,
  output wire          rel_overflow,
  output wire [5:0]    rel_overflow_node,

  // CONFIGURATION
  input  wire          cfg_valid,
  input  wire          cfg_write,
  input  wire [11:0]   cfg_addr,
  input  wire [31:0]   cfg_wdata
);

endmodule
