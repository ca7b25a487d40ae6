// Reservation and batch partition: the ledger, the batch builder and the read commands.
module wgs_resv
  import wgs_pkg::*;
(
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [1:0]    scan_in,
  output wire [1:0]    scan_out,

  // COMMITS
  input  wire [3:0]    cmt_valid,
  input  wire [23:0]   cmt_node,

  // RESERVATIONS AND COMPLETIONS
  input  wire          req_valid,
  input  wire [5:0]    req_node,
  input  wire [7:0]    req_count,
  output wire          grant_valid,
  output wire          grant_ok,
  input  wire          cpl_valid,
  input  wire [5:0]    cpl_node,
  input  wire [7:0]    cpl_count,

  // DESCRIPTORS AND CREDITS
  output wire          desc_valid,
  output wire [95:0]   desc_data,
  input  wire          credit_desc,
  input  wire [3:0]    credit_rec,

  // READ COMMANDS
  output wire          rcmd_valid,
  output wire [5:0]    rcmd_node,
  output wire [6:0]    rcmd_batch,
  output wire [19:0]   rcmd_share,

  // READ-OUT REPORTS
  input  wire [3:0]    rel_valid,
  input  wire [23:0]   rel_node,
  input  wire [3:0]    rel_done,
  input  wire [3:0]    rel_overflow,
  input  wire [23:0]   rel_overflow_node,

  // CONFIGURATION
  input  wire          cfg_valid,
  input  wire          cfg_write,
  input  wire [11:0]   cfg_addr,
  input  wire [31:0]   cfg_wdata,
  output wire          cfg_ack,
  output wire [31:0]   cfg_rdata
);

endmodule
