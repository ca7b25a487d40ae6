// Read engine that turns read commands into record reads.
module wgs_bank_read
  import wgs_pkg::*;
(
  input  wire                                clk,
  input  wire                                reset,
  input  wire                                scan_en,

  // COMMANDS
  input  wire                                cmd_valid,
  input  wire [NODE_BITS-1:0]                cmd_node,
  input  wire [BATCH_BITS-1:0]               cmd_batch,
  input  wire [SHARE_BITS-1:0]               cmd_count,

  // NODE STATE
  output wire [NODE_BITS-1:0]                query_node,
  input  wire [SLOT_BITS-1:0]                query_head,
  input  wire [ROW_BITS-1:0]                 query_base,
  input  wire [ROW_BITS:0]                   query_rows,

  // SRAM READ
  output wire [2:0]                          read_sram,
  output wire [ROW_BITS-1:0]                 read_row,
  input  wire                                read_hazard,
  output wire                                read_go,
  output wire [NODE_BITS-1:0]                read_node,
  output wire [SLOT_BITS-1:0]                read_head_next,
  input  wire [BANK_SRAMS*PAYLOAD_BITS-1:0]  sram_rdata,

  // RECORD STREAM
  output reg                                 rd_valid,
  output reg  [PAYLOAD_BITS-1:0]             rd_data,
  output reg  [BATCH_BITS-1:0]               rd_batch,

  // READ-OUT REPORTS
  output reg                                 rel_valid,
  output reg  [NODE_BITS-1:0]                rel_node,
  output reg                                 rel_done
);

  localparam int COMMAND_BITS = NODE_BITS + BATCH_BITS + SHARE_BITS;
  localparam int POINTER_BITS = $clog2(CMD_DEPTH);

  // COMMAND QUEUE
  reg [COMMAND_BITS-1:0] queue [0:CMD_DEPTH-1];
  reg [POINTER_BITS-1:0] queue_write;
  reg [POINTER_BITS-1:0] queue_read;
  reg [POINTER_BITS:0]   queue_used;
  wire                   take;

  wire [COMMAND_BITS-1:0] oldest = queue[queue_read];
  wire [NODE_BITS-1:0]    next_node = oldest[COMMAND_BITS-1 -: NODE_BITS];
  wire [BATCH_BITS-1:0]   next_batch = oldest[SHARE_BITS +: BATCH_BITS];
  wire [SHARE_BITS-1:0]   next_count = oldest[SHARE_BITS-1:0];

  // CMD_DEPTH need not be a power of two, so the pointers wrap at the last entry.
  wire [POINTER_BITS-1:0] write_next = (queue_write == POINTER_BITS'(CMD_DEPTH - 1)) ? '0 : queue_write + 1'b1;
  wire [POINTER_BITS-1:0] read_next = (queue_read == POINTER_BITS'(CMD_DEPTH - 1)) ? '0 : queue_read + 1'b1;

  always @(posedge clk) begin
    if (cmd_valid) begin
      queue[queue_write] <= {cmd_node, cmd_batch, cmd_count};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      if (cmd_valid) begin
        queue_write <= write_next;
      end
      if (take) begin
        queue_read <= read_next;
      end
      queue_used <= queue_used + {{POINTER_BITS{1'b0}}, cmd_valid} - {{POINTER_BITS{1'b0}}, take};
    end
  end

  assign query_node = next_node;

  // CURRENT COMMAND
  reg                   active;
  reg [NODE_BITS-1:0]   node;
  reg [BATCH_BITS-1:0]  batch;
  reg [SHARE_BITS-1:0]  remaining;
  reg [SLOT_BITS-1:0]   head;
  reg [ROW_BITS-1:0]    base;
  reg [ROW_BITS:0]      rows;
  reg [2:0]             sram;
  reg [ROW_BITS-1:0]    row;

  wire wanted = active && (remaining != '0);
  wire done = active && ((remaining == '0) || ((remaining == 1) && read_go));

  assign read_go = wanted && !read_hazard;
  assign read_sram = sram;
  assign read_row = row;
  assign read_node = node;
  assign take = (!active || done) && (queue_used != '0);

  // NEXT SLOT
  wire [SLOT_BITS:0]  head_step = {1'b0, head} + 1'b1;
  wire                head_wrap = head_step == {rows, 3'b000};
  wire [ROW_BITS-1:0] row_next = head_wrap ? base : row + {{(ROW_BITS-1){1'b0}}, &head[2:0]};

  assign read_head_next = head_wrap ? '0 : head_step[SLOT_BITS-1:0];

  // FIRST SLOT
  // The queued command may be for the node being read. Its head then comes from
  // this cycle's step, because the node's head register is written only at the edge.
  wire                 same_node = active && (next_node == node);
  wire [SLOT_BITS-1:0] start_head = !same_node ? query_head : read_go ? read_head_next : head;
  wire [2:0]           start_sram = start_head[2:0] + next_node[2:0];
  wire [ROW_BITS-1:0]  start_row = query_base + start_head[SLOT_BITS-1:3];

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      node <= next_node;
      batch <= next_batch;
      remaining <= next_count;
      head <= start_head;
      base <= query_base;
      rows <= query_rows;
      sram <= start_sram;
      row <= start_row;
    end else if (read_go) begin
      remaining <= remaining - 1'b1;
      head <= read_head_next;
      sram <= sram + 1'b1;
      row <= row_next;
    end
  end

  // REPORTS
  always @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
      rel_done <= 1'b0;
    end else begin
      rel_valid <= read_go;
      rel_done <= done;
    end
    rel_node <= node;
  end

  // RECORD STREAM
  reg                  returning;
  reg [2:0]            returning_sram;
  reg [BATCH_BITS-1:0] returning_batch;
  wire                 output_clk;

  always @(posedge clk) begin
    if (reset) begin
      returning <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      returning <= read_go;
      rd_valid <= returning;
    end
    returning_sram <= sram;
    returning_batch <= batch;
  end

  wgs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (returning),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  wire [PAYLOAD_BITS-1:0] returning_data;

  wgs_bank_select #(
    .WIDTH (PAYLOAD_BITS),
    .COUNT (BANK_SRAMS)
  ) u_return (
    .words (sram_rdata),
    .index (returning_sram),
    .word  (returning_data)
  );

  always @(posedge output_clk) begin
    rd_data <= returning_data;
    rd_batch <= returning_batch;
  end

endmodule
