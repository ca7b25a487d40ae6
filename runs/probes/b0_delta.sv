// The logic that B0 adds to wgs_resv, alone, for the cell count of its ECO.
module b0_delta (
  input  wire        clk,
  input  wire        reset,
  input  wire        writing,
  input  wire [11:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  input  wire [7:0]  req_count,
  input  wire [31:0] saturated,
  input  wire [31:0] granted_select,
  input  wire        granted_any,
  input  wire [11:0] granted_sum,
  input  wire [2:0]  granted_commits,
  input  wire        read_guard,
  input  wire        read_flag,
  output reg  [8:0]  ahead_count,
  output wire [7:0]  granted_count,
  output wire [3:0]  read_bits
);

  reg [3:0] guard;
  reg [3:0] ahead_guard;
  reg       flag;

  // GUARD
  always @(posedge clk) begin
    if (reset) begin
      guard <= '0;
    end else if (writing && cfg_addr == 12'h021) begin
      guard <= cfg_wdata[3:0];
    end
  end

  // STAGE AHEAD OF THE LOOP
  // In A0 the eight low bits of ahead_count are flops already.
  always @(posedge clk) begin
    ahead_count <= 9'(req_count) + 9'(guard);
    ahead_guard <= guard;
  end

  wire [8:0] ahead_request = ahead_count - 9'(ahead_guard);

  assign granted_count = ahead_request[7:0];

  // COMMIT CHECK
  wire granted_short = granted_any && granted_sum < 12'(granted_commits);
  wire unreserved    = (saturated & ~granted_select) != '0 || granted_short;
  wire flag_clear    = writing && cfg_addr == 12'h022 && cfg_wdata[0];

  always @(posedge clk) begin
    if (reset) begin
      flag <= 1'b0;
    end else if (unreserved) begin
      flag <= 1'b1;
    end else if (flag_clear) begin
      flag <= 1'b0;
    end
  end

  // READ-BACK
  assign read_bits = ({4{read_guard}} & guard) | {3'b000, read_flag & flag};

endmodule
