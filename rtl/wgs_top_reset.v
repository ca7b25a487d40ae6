// Reset synchronizers, the partition reset register and the main-domain ready flag.
module wgs_top_reset (
  input  wire clk,
  input  wire reg_clk,
  input  wire rst_n,
  input  wire reg_rst_n,
  input  wire test_mode,
  output wire main_rst_n,       // synchronized, for the top's own registers
  output wire reg_domain_rst_n,
  output wire main_reg_rst_n,   // rst_n synchronized to reg_clk
  output reg  partition_rst_n,
  output reg  ready,
  output wire ready_next
);

  reg partition_copy_n;

  // SYNCHRONIZERS
  wgs_reset_sync u_main_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (main_rst_n)
  );

  wgs_reset_sync u_reg_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (reg_domain_rst_n)
  );

  // The register port clears an access that it still owes the main side only while both
  // domains are in reset, so it needs the main reset on its own clock.
  wgs_reset_sync u_main_reg_sync (
    .clk         (reg_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (main_reg_rst_n)
  );

  // PARTITION RESET
  always @(posedge clk) begin
    partition_rst_n <= main_rst_n;
  end

  // READY
  // The copy matches the register stage at the input of every partition, so ready rises in
  // the first cycle in which all partitions run.
  assign ready_next = main_rst_n & partition_copy_n;

  always @(posedge clk) begin
    if (!main_rst_n) begin
      partition_copy_n <= 1'b0;
      ready <= 1'b0;
    end else begin
      partition_copy_n <= partition_rst_n;
      ready <= ready_next;
    end
  end

endmodule
