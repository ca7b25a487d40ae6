// Shader-engine port register and record check for one ingress lane.
module wgs_top_ingress
  import wgs_pkg::*;
(
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    se_valid,
  input  wire [LINK_BITS-1:0]    se_data,
  input  wire                    se_ready,
  input  wire [63:0]             node_enable,
  output reg                     lane_valid,
  output wire                    lane_accept,
  output wire [NODE_BITS-1:0]    lane_node,
  output wire [PAYLOAD_BITS-1:0] lane_payload,
  output reg                     parity_drop,
  output reg                     invalid_drop
);

  localparam int CHECKED_BITS = NODE_BITS + PAYLOAD_BITS;

  reg [LINK_BITS-1:0] record;

  wire [PARITY_BITS-1:0] parity_error;
  wire                   parity_ok;
  wire                   node_ok;

  // PIN REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= se_valid & se_ready;
    end
  end

  always @(posedge clk) begin
    record <= se_data;
  end

  // PARITY
  genvar group;
  genvar member;
  generate
    for (group = 0; group < PARITY_BITS; group = group + 1) begin : g_parity
      localparam int GROUP_SIZE = (CHECKED_BITS - group + PARITY_BITS - 1) / PARITY_BITS;

      wire [GROUP_SIZE-1:0] group_bits;

      for (member = 0; member < GROUP_SIZE; member = member + 1) begin : g_member
        assign group_bits[member] = record[group + PARITY_BITS * member];
      end

      assign parity_error[group] = ^{record[CHECKED_BITS + group], group_bits};
    end
  endgenerate

  assign parity_ok = ~|parity_error;

  // NODE RANGE AND ENABLE
  // Entries at and above NODES are tied low, so this one lookup also checks the range.
  assign node_ok = node_enable[record[CHECKED_BITS-1:PAYLOAD_BITS]];

  // LANE
  assign lane_accept  = lane_valid & parity_ok & node_ok;
  assign lane_node    = record[CHECKED_BITS-1:PAYLOAD_BITS];
  assign lane_payload = record[PAYLOAD_BITS-1:0];

  // DROP FLAGS
  always @(posedge clk) begin
    if (!rst_n) begin
      parity_drop <= 1'b0;
      invalid_drop <= 1'b0;
    end else begin
      parity_drop <= lane_valid & ~parity_ok;
      invalid_drop <= lane_valid & parity_ok & ~node_ok;
    end
  end

endmodule
