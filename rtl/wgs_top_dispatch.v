// Dispatcher port registers for reservations, completions, credits, grants and descriptors.
module wgs_top_dispatch
  import wgs_pkg::*;
(
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 ready,

  // DISPATCHER PINS
  input  wire                 dsp_resv_valid,
  input  wire [NODE_BITS-1:0] dsp_resv_node,
  input  wire [7:0]           dsp_resv_count,
  input  wire                 dsp_cpl_valid,
  input  wire [NODE_BITS-1:0] dsp_cpl_node,
  input  wire [7:0]           dsp_cpl_count,
  input  wire                 dsp_desc_credit,
  input  wire [LANES-1:0]     dsp_rec_credit,
  output reg                  dsp_grant_valid,
  output reg                  dsp_grant_ok,
  output reg                  dsp_desc_valid,
  output reg  [DESC_BITS-1:0] dsp_desc_data,

  // LEDGER SIDE
  output reg                  req_valid,
  output reg  [NODE_BITS-1:0] req_node,
  output reg  [7:0]           req_count,
  output reg                  cpl_valid,
  output reg  [NODE_BITS-1:0] cpl_node,
  output reg  [7:0]           cpl_count,
  output reg                  credit_desc,
  output reg  [LANES-1:0]     credit_rec,
  input  wire                 grant_valid,
  input  wire                 grant_ok,
  input  wire                 desc_valid,
  input  wire [DESC_BITS-1:0] desc_data
);

  // INPUT REGISTERS
  // ready is dsp_resv_ready and dsp_cpl_ready, and it also opens the credit inputs.
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      cpl_valid <= 1'b0;
      credit_desc <= 1'b0;
      credit_rec <= '0;
    end else begin
      req_valid <= dsp_resv_valid & ready;
      cpl_valid <= dsp_cpl_valid & ready;
      credit_desc <= dsp_desc_credit & ready;
      credit_rec <= dsp_rec_credit & {LANES{ready}};
    end
  end

  always @(posedge clk) begin
    req_node <= dsp_resv_node;
    req_count <= dsp_resv_count;
    cpl_node <= dsp_cpl_node;
    cpl_count <= dsp_cpl_count;
  end

  // OUTPUT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      dsp_grant_valid <= 1'b0;
      dsp_desc_valid <= 1'b0;
    end else begin
      dsp_grant_valid <= grant_valid & ready;
      dsp_desc_valid <= desc_valid & ready;
    end
  end

  always @(posedge clk) begin
    dsp_grant_ok <= grant_ok;
    dsp_desc_data <= desc_data;
  end

endmodule
