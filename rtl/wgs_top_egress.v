// Record lane output registers, one for each queue bank, with gated data.
module wgs_top_egress
  import wgs_pkg::*;
(
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire                          ready,
  input  wire                          scan_en,

  // BANK RECORD STREAMS
  input  wire [LANES-1:0]              rd_valid,
  input  wire [LANES*PAYLOAD_BITS-1:0] rd_data,
  input  wire [LANES*BATCH_BITS-1:0]   rd_batch,

  // RECORD PORT
  output reg  [LANES-1:0]              dsp_rec_valid,
  output wire [LANES*PAYLOAD_BITS-1:0] dsp_rec_data,
  output wire [LANES*BATCH_BITS-1:0]   dsp_rec_batch
);

  // VALID
  always @(posedge clk) begin
    if (!rst_n) begin
      dsp_rec_valid <= '0;
    end else begin
      dsp_rec_valid <= rd_valid & {LANES{ready}};
    end
  end

  // GATED DATA
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire                    lane_clk;
      reg  [PAYLOAD_BITS-1:0] data;
      reg  [BATCH_BITS-1:0]   batch;

      wgs_clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_valid[lane]),
        .reset       (!rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        data <= rd_data[lane*PAYLOAD_BITS +: PAYLOAD_BITS];
        batch <= rd_batch[lane*BATCH_BITS +: BATCH_BITS];
      end

      assign dsp_rec_data[lane*PAYLOAD_BITS +: PAYLOAD_BITS] = data;
      assign dsp_rec_batch[lane*BATCH_BITS +: BATCH_BITS]    = batch;
    end
  endgenerate

endmodule
