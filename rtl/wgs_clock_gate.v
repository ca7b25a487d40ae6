// Integrated clock gate with the synchronous reset forced into its enable.
module wgs_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire reset,       // active high, synchronous to clk
  input  wire test_enable, // scan_en
  output wire gated_clk
);

  // The reset opens the gate, so that the registers behind it see their synchronous reset.
  wire open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
