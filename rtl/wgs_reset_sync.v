// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module wgs_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire rst_n_sync
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan holds the synchronized reset inactive, so shift and capture see no reset.
  assign rst_n_sync = test_mode ? 1'b1 : stage2;

endmodule
