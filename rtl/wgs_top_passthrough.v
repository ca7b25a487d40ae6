// One register stage of the pass-through bus.
module wgs_top_passthrough (
  input  wire         clk,
  input  wire [575:0] d,
  output reg  [575:0] q
);

  always @(posedge clk) begin
    q <= d;
  end

endmodule
