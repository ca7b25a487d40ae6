// Decode of the node register writes that the queue bank keeps.
module wgs_bank_cfg
  import wgs_pkg::*;
(
  input  wire                 cfg_valid,
  input  wire                 cfg_write,
  input  wire [ADDR_BITS-1:0] cfg_addr,
  input  wire [6:0]           cfg_wdata_high,
  input  wire [ROW_BITS-1:0]  cfg_wdata_low,

  output wire                 ctrl_write,
  output wire                 region_write,
  output wire [NODE_BITS-1:0] cfg_node,
  output wire                 cfg_enable,
  output wire [ROW_BITS-1:0]  cfg_base,
  output wire [ROW_BITS:0]    cfg_rows
);

  localparam [NODE_BITS:0] NODE_LIMIT = (NODE_BITS + 1)'(NODES);

  // NODE ADDRESS
  wire [8:0] offset = cfg_addr[8:0] - 9'h100;
  wire node_space = (cfg_addr[11:8] == 4'h1) || (cfg_addr[11:8] == 4'h2);
  wire node_write = cfg_valid && cfg_write && node_space && ({1'b0, offset[8:3]} < NODE_LIMIT);

  assign cfg_node = offset[8:3];

  // NODE_CTRL
  wire [6:0] size = cfg_wdata_high;

  assign ctrl_write = node_write && (offset[2:0] == 3'd0) && (size != 7'd0) && (size <= 7'd64);
  assign cfg_enable = cfg_wdata_low[0];

  // NODE_REGION
  wire [7:0] region_end = {2'b00, cfg_wdata_low} + {1'b0, cfg_wdata_high};

  assign cfg_base = cfg_wdata_low;
  assign cfg_rows = cfg_wdata_high;
  assign region_write = node_write && (offset[2:0] == 3'd1) && (cfg_rows != 7'd0) && (region_end <= 8'd64);

endmodule
