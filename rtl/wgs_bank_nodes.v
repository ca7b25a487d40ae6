// Queue state of every node in the bank.
module wgs_bank_nodes
  import wgs_pkg::*;
(
  input  wire                         clk,
  input  wire                         reset,
  input  wire                         scan_en,

  // CONFIGURATION
  input  wire                         ctrl_write,
  input  wire                         region_write,
  input  wire [NODE_BITS-1:0]         cfg_node,
  input  wire                         cfg_enable,
  input  wire [ROW_BITS-1:0]          cfg_base,
  input  wire [ROW_BITS:0]            cfg_rows,

  // WRITE LANES
  input  wire [LANES-1:0]             lane_valid,
  input  wire [LANES*NODE_BITS-1:0]   lane_node,
  output reg  [LANES-1:0]             lane_accept,
  output reg  [LANES*3-1:0]           lane_sram,
  output reg  [LANES*ROW_BITS-1:0]    lane_row,
  output reg  [2:0]                   lane_drops,
  output reg                          overflow,
  output reg  [NODE_BITS-1:0]         overflow_node,

  // READ ENGINE
  input  wire [NODE_BITS-1:0]         query_node,
  output wire [SLOT_BITS-1:0]         query_head,
  output wire [ROW_BITS-1:0]          query_base,
  output wire [ROW_BITS:0]            query_rows,
  input  wire                         read_go,
  input  wire [NODE_BITS-1:0]         read_node,
  input  wire [SLOT_BITS-1:0]         read_head_next
);

  localparam [NODE_BITS:0] NODE_LIMIT  = (NODE_BITS + 1)'(NODES);
  localparam int           ROWS_BITS   = ROW_BITS + 1;
  localparam int           LOOKUP_BITS = 1 + ROW_BITS + SLOT_BITS;
  localparam int           QUERY_BITS  = SLOT_BITS + ROW_BITS + ROWS_BITS;
  localparam [NODES-1:0]   NODE_ONE    = 1;

  reg [NODES-1:0] enable;

  // LANE LOOKUP
  wire [NODES*LOOKUP_BITS-1:0] lane_table;
  wire [LOOKUP_BITS-1:0]       lane_lookup [0:LANES-1];

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wgs_bank_select #(
        .WIDTH      (LOOKUP_BITS),
        .COUNT      (NODES),
        .INDEX_BITS (NODE_BITS)
      ) u_lookup (
        .words (lane_table),
        .index (lane_node[lane*NODE_BITS +: NODE_BITS]),
        .word  (lane_lookup[lane])
      );
    end
  endgenerate

  reg [NODE_BITS-1:0] node;
  reg [SLOT_BITS-1:0] tail;
  reg [ROW_BITS-1:0]  base;
  reg [LANES-1:0]     lane_full;
  reg [LANES-1:0]     lane_known;
  reg [NODES-1:0]     lane_decode [0:LANES-1];

  always @* begin
    lane_drops = 3'd0;
    for (int l = 0; l < LANES; l = l + 1) begin
      node = lane_node[l*NODE_BITS +: NODE_BITS];
      {lane_full[l], base, tail} = lane_lookup[l];
      lane_known[l] = {1'b0, node} < NODE_LIMIT;
      lane_accept[l] = lane_valid[l] && lane_known[l] && !lane_full[l];
      lane_drops = lane_drops + {2'b00, lane_valid[l] && !lane_accept[l]};
      lane_sram[l*3 +: 3] = tail[2:0] + node[2:0];
      lane_row[l*ROW_BITS +: ROW_BITS] = base + tail[SLOT_BITS-1:3];
      lane_decode[l] = lane_accept[l] ? NODE_ONE << node : '0;
    end
  end

  // OVERFLOW REPORT
  reg [LANES-1:0]     overflowing;
  reg [NODE_BITS-1:0] first_overflow;
  reg [NODES-1:0]     overflow_decode;

  always @* begin
    overflowing = lane_valid & lane_known & lane_full;
    first_overflow = lane_node[NODE_BITS-1:0];
    overflow_decode = '0;
    for (int l = LANES - 1; l >= 0; l = l - 1) begin
      if (overflowing[l]) begin
        first_overflow = lane_node[l*NODE_BITS +: NODE_BITS];
        overflow_decode = overflow_decode | (NODE_ONE << lane_node[l*NODE_BITS +: NODE_BITS]);
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
    end else begin
      overflow <= |overflowing;
    end
    overflow_node <= first_overflow;
  end

  // ENGINE LOOKUP
  wire [NODES*QUERY_BITS-1:0] query_table;

  wgs_bank_select #(
    .WIDTH      (QUERY_BITS),
    .COUNT      (NODES),
    .INDEX_BITS (NODE_BITS)
  ) u_query (
    .words (query_table),
    .index (query_node),
    .word  ({query_head, query_base, query_rows})
  );

  // NODE DECODE
  wire [NODES-1:0] cfg_decode  = NODE_ONE << cfg_node;
  wire [NODES-1:0] read_decode = read_go ? NODE_ONE << read_node : '0;
  wire [NODES-1:0] advance     = lane_decode[0] | lane_decode[1] | lane_decode[2] | lane_decode[3];

  // SHARED NEXT VALUES
  // Region and head registers load one shared value with the reset folded in,
  // because the library has no synchronous-reset flop.
  wire [ROW_BITS-1:0]  base_next = reset ? '0 : cfg_base;
  wire [ROWS_BITS-1:0] rows_next = reset ? 7'd1 : cfg_rows;
  wire [SLOT_BITS-1:0] head_next = reset ? '0 : read_head_next;

  // NODE STATE
  // Occupancy is held as head, tail and a full flag. Head meeting tail means a
  // full region when the flag is set and an empty one otherwise.
  wire [63:0] empty;
  wire [63:0] overflowed;

  genvar n;
  generate
    // Node IDs from NODES up hold no queue
    if (NODES < 64) begin : g_absent
      assign empty[63:NODES] = '1;
      assign overflowed[63:NODES] = '0;
    end

    for (n = 0; n < NODES; n = n + 1) begin : g_node
      wire clear = ctrl_write && cfg_decode[n] && cfg_enable && !enable[n];
      wire take_region = region_write && cfg_decode[n] && !enable[n];
      wire region_clk;
      wire head_clk;
      wire tail_clk;

      reg  [ROW_BITS-1:0]  base_row;
      reg  [ROWS_BITS-1:0] rows;
      reg  [SLOT_BITS-1:0] head_slot;
      reg  [SLOT_BITS-1:0] tail_slot;
      reg                  full_flag;
      reg                  lost_record;

      wgs_clock_gate u_region_gate (
        .clk         (clk),
        .enable      (take_region),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (region_clk)
      );

      wgs_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (clear || read_decode[n]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      wgs_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (clear || advance[n]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      // Enable
      always @(posedge clk) begin
        if (reset) begin
          enable[n] <= 1'b0;
        end else if (ctrl_write && cfg_decode[n]) begin
          enable[n] <= cfg_enable;
        end
      end

      // Region
      always @(posedge region_clk) begin
        base_row <= base_next;
        rows <= rows_next;
      end

      // Head
      always @(posedge head_clk) begin
        head_slot <= head_next & {SLOT_BITS{!clear}};
      end

      // Tail
      wire [SLOT_BITS:0]   tail_step = {1'b0, tail_slot} + 1'b1;
      wire [SLOT_BITS-1:0] tail_next = (tail_step == {rows, 3'b000}) ? '0 : tail_step[SLOT_BITS-1:0];

      always @(posedge tail_clk) begin
        if (reset || clear) begin
          tail_slot <= '0;
        end else begin
          tail_slot <= tail_next;
        end
      end

      // Full flag
      always @(posedge clk) begin
        if (reset || clear) begin
          full_flag <= 1'b0;
        end else if (advance[n] != read_decode[n]) begin
          full_flag <= advance[n] && (tail_next == head_slot);
        end
      end

      // Lost record
      always @(posedge clk) begin
        if (reset || clear) begin
          lost_record <= 1'b0;
        end else if (overflow_decode[n]) begin
          lost_record <= 1'b1;
        end
      end

      assign empty[n] = (head_slot == tail_slot) && !full_flag;
      assign overflowed[n] = lost_record;

      assign lane_table[n*LOOKUP_BITS +: LOOKUP_BITS] = {full_flag, base_row, tail_slot};
      assign query_table[n*QUERY_BITS +: QUERY_BITS] = {head_slot, base_row, rows};
    end
  endgenerate

  // READ SAFETY CHECK
  // A read command reaches the bank only after its records, because the commit
  // path is longer than the record path. An empty queue at a read means that broke,
  // unless the node lost a record to a full region since its enable. The lost-record
  // flags feed only this check and fall away in synthesis.
  // Gate-level runs start from random states, so the check waits for a first reset.
  reg reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset && read_go) begin
      assert (!empty[read_node] || overflowed[read_node])
        else $error("wgs_bank: read of node %0d with zero occupancy", read_node);
    end
  end

endmodule
