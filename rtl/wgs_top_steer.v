// Record steering, bank write credits, and the crossbar and commit registers.
module wgs_top_steer
  import wgs_pkg::*;
(
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire                          ready,
  input  wire                          ready_next,

  // LANES
  input  wire [LANES-1:0]              lane_valid,   // handshake taken
  input  wire [LANES-1:0]              lane_accept,  // and every check passed
  input  wire [LANES*NODE_BITS-1:0]    lane_node,
  input  wire [LANES*PAYLOAD_BITS-1:0] lane_payload,
  output reg                           se_ready,

  // CONFIGURATION
  input  wire                          cfg_valid,
  input  wire                          cfg_write,
  input  wire [ADDR_BITS-1:0]          cfg_addr,
  input  wire                          cfg_enable,  // cfg_wdata[0]
  input  wire [SIZE_BITS-1:0]          cfg_size,    // cfg_wdata[14:8]
  output wire [63:0]                   node_enable,

  // BANK WRITES
  input  wire [11:0]                   wr_credit,  // bank b in 3b+2:3b
  output reg  [15:0]                   wr_valid,   // bank b, lane l in bit 4b+l
  output reg  [LANES*NODE_BITS-1:0]    wr_node,
  output reg  [LANES*PAYLOAD_BITS-1:0] wr_data,

  // COMMITS
  output reg  [LANES-1:0]              cmt_valid,
  output reg  [LANES*NODE_BITS-1:0]    cmt_node
);

  localparam int BANKS       = 4;
  localparam int CREDIT_BITS = 6;

  localparam [ADDR_BITS-1:0]   NODE_FIRST    = 12'h100;
  localparam [ADDR_BITS-1:0]   NODE_LAST     = 12'h2FF;
  localparam [8:0]             NODE_OFFSET   = 9'h100;
  localparam [SIZE_BITS-1:0]   SIZE_MAX      = 7'd64;
  localparam [CREDIT_BITS-1:0] CREDIT_RESET  = WBUF_ENTRIES[CREDIT_BITS-1:0];
  localparam [3:0]             RESERVE_IDLE  = LANES[3:0];
  localparam [3:0]             RESERVE_BUSY  = RESERVE_IDLE + RESERVE_IDLE;

  wire [NODE_BITS-1:0] node_of_lane [0:LANES-1];
  wire [63:0]          pointer_low;
  wire [63:0]          pointer_high;

  reg  [1:0]             lane_pointer [0:LANES-1];
  reg  [1:0]             carried;      // the node's records in the last cycle
  reg  [LANES*LANES-1:0] same_node;    // bit 4l+o: lanes l and o carry one node
  reg  [1:0]             lane_bank [0:LANES-1];
  reg  [1:0]             bound_bank [0:LANES-1];
  reg  [1:0]             accepted_rank;
  reg  [1:0]             offered_rank;
  reg  [BANKS*LANES-1:0] bank_mask;
  reg  [BANKS*LANES-1:0] bound_mask;
  wire [BANKS-1:0]       room;
  wire [3:0]             threshold;
  reg                    ready_last;

  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : g_lane
      assign node_of_lane[lane_index] = lane_node[lane_index*NODE_BITS +: NODE_BITS];
    end
  endgenerate

  // NODE CONTROL WRITES
  wire [8:0]           node_offset = cfg_addr[8:0] - NODE_OFFSET;
  wire [NODE_BITS-1:0] ctrl_node   = node_offset[8:3];

  wire in_node_space = cfg_addr >= NODE_FIRST && cfg_addr <= NODE_LAST;
  wire size_ok       = cfg_size != 7'd0 && cfg_size <= SIZE_MAX;
  wire ctrl_write    = cfg_valid && cfg_write && in_node_space && node_offset[2:0] == 3'd0 && size_ok;

  // PER-NODE ENABLE AND ROTATION POINTER
  genvar node;
  generate
    for (node = 0; node < 64; node = node + 1) begin : g_node
      if (node < NODES) begin : g_used
        localparam [NODE_BITS-1:0] NODE_ID = node;

        reg       enabled;
        reg [1:0] pointer;  // before the last cycle's records
        reg [1:0] records;

        wire selected    = ctrl_write && ctrl_node == NODE_ID;
        wire enable_rise = selected && cfg_enable && !enabled;

        // The pointer takes the node's accepted records a cycle late, from the commit registers,
        // which keeps the parity and enable checks off its write-back. The lanes add them back.
        always @* begin
          records = 2'd0;
          for (int index = 0; index < LANES; index = index + 1) begin
            if (cmt_valid[index] && cmt_node[index*NODE_BITS +: NODE_BITS] == NODE_ID) begin
              records = records + 2'd1;
            end
          end
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            enabled <= 1'b0;
          end else if (selected) begin
            enabled <= cfg_enable;
          end
        end

        always @(posedge clk) begin
          if (!rst_n || enable_rise) begin
            pointer <= NODE_ID[1:0];
          end else begin
            pointer <= pointer + records;
          end
        end

        assign node_enable[node]  = enabled;
        assign pointer_low[node]  = pointer[0];
        assign pointer_high[node] = pointer[1];
      end else begin : g_absent
        assign node_enable[node]  = 1'b0;
        assign pointer_low[node]  = 1'b0;
        assign pointer_high[node] = 1'b0;
      end
    end
  endgenerate

  // LANE TO BANK
  // Records of one node in one cycle take consecutive banks, port 0 first.
  always @* begin
    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      carried = 2'd0;
      for (int last = 0; last < LANES; last = last + 1) begin
        if (cmt_valid[last] && cmt_node[last*NODE_BITS +: NODE_BITS] == node_of_lane[lane]) begin
          carried = carried + 2'd1;
        end
      end
      lane_pointer[lane] = {pointer_high[node_of_lane[lane]], pointer_low[node_of_lane[lane]]} + carried;
      for (int other = 0; other < LANES; other = other + 1) begin
        same_node[lane*LANES + other] = node_of_lane[lane] == node_of_lane[other];
      end
    end
  end

  // The bound steers every offered record as if it passed its checks. A node's accepted
  // records then take a prefix of the banks that its offered records take, so no bank gets
  // more than the bound, and the ready path skips the parity and enable checks.
  always @* begin
    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      accepted_rank = 2'd0;
      offered_rank = 2'd0;
      for (int other = 0; other < lane; other = other + 1) begin
        if (same_node[lane*LANES + other] && lane_accept[other]) begin
          accepted_rank = accepted_rank + 2'd1;
        end
        if (same_node[lane*LANES + other] && lane_valid[other]) begin
          offered_rank = offered_rank + 2'd1;
        end
      end
      lane_bank[lane] = lane_pointer[lane] + accepted_rank;
      bound_bank[lane] = lane_pointer[lane] + offered_rank;
    end
  end

  always @* begin
    for (int bank = 0; bank < BANKS; bank = bank + 1) begin
      for (int lane = 0; lane < LANES; lane = lane + 1) begin
        bank_mask[bank*LANES + lane] = lane_accept[lane] && lane_bank[lane] == bank[1:0];
        bound_mask[bank*LANES + lane] = lane_valid[lane] && bound_bank[lane] == bank[1:0];
      end
    end
  end

  // BANK CREDITS
  // Records taken in this cycle may all land in one bank in the next, and four more may
  // follow them, so the threshold reserves four for each cycle in which se_ready is high.
  assign threshold = se_ready ? RESERVE_BUSY : RESERVE_IDLE;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= ready;
    end
  end

  genvar column;
  generate
    for (column = 0; column < BANKS; column = column + 1) begin : g_credit
      reg  [CREDIT_BITS-1:0]   credit;          // free entries before the last cycle's steering
      wire [LANES-1:0]         lanes_last = ready_last ? wr_valid[column*LANES +: LANES] : '0;
      wire [2:0]               steered_last;    // records steered to the bank in the last cycle
      wire [2:0]               returned = ready ? wr_credit[3*column +: 3] : 3'd0;
      wire [CREDIT_BITS:0]     available;
      wire [CREDIT_BITS:0]     kept;
      reg  [CREDIT_BITS:0]     available_if;
      reg  [CREDIT_BITS+1:0]   headroom_if;
      reg  [8*(LANES+1)-1:0]   fits;            // bit 5r+n: headroom of n or more if r come back
      reg  [LANES:0]           bound_reaches;   // bit n: the bound is n or more
      wire [LANES:0]           enough = fits[returned*(LANES+1) +: LANES+1];

      assign steered_last = {2'b00, lanes_last[0]}
                          + {2'b00, lanes_last[1]}
                          + {2'b00, lanes_last[2]}
                          + {2'b00, lanes_last[3]};

      assign kept = {1'b0, credit} - {{(CREDIT_BITS-2){1'b0}}, steered_last};

      assign available = kept + {{(CREDIT_BITS-2){1'b0}}, returned};

      // room is worked out for every count that the bank can return, and wr_credit, which comes
      // late from the outer banks, only selects. The bound stays a thermometer, so no adder
      // follows the lane masks.
      always @* begin
        for (int back = 0; back < 8; back = back + 1) begin
          available_if = kept + {{(CREDIT_BITS-2){1'b0}}, back[2:0]};
          headroom_if = {1'b0, available_if} - {{(CREDIT_BITS-2){1'b0}}, threshold};
          for (int count = 0; count <= LANES; count = count + 1) begin
            fits[back*(LANES+1) + count] = !headroom_if[CREDIT_BITS+1]
                                        && headroom_if[CREDIT_BITS:0] >= count[CREDIT_BITS:0];
          end
        end
      end

      always @* begin
        bound_reaches = '0;
        for (int subset = 0; subset < 16; subset = subset + 1) begin
          if ((bound_mask[column*LANES +: LANES] & subset[3:0]) == subset[3:0]) begin
            bound_reaches[$countones(subset[3:0])] = 1'b1;
          end
        end
      end

      assign room[column] = &(enough | ~bound_reaches);

      // The steered count is taken off a cycle late and counted from the crossbar's lane masks,
      // which keeps the parity and enable checks off the counter. room takes off both the last
      // cycle's count and this cycle's bound.
      always @(posedge clk) begin
        if (!rst_n || !ready) begin
          credit <= CREDIT_RESET;
        end else begin
          credit <= available[CREDIT_BITS-1:0];
        end
      end
    end
  endgenerate

  // SHADER-ENGINE READY
  always @(posedge clk) begin
    if (!rst_n) begin
      se_ready <= 1'b0;
    end else begin
      se_ready <= ready_next && &room;
    end
  end

  // CROSSBAR AND COMMIT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      cmt_valid <= '0;
    end else begin
      wr_valid <= bank_mask;
      cmt_valid <= lane_accept;
    end
  end

  always @(posedge clk) begin
    wr_data <= lane_payload;
    wr_node <= lane_node;
    cmt_node <= lane_node;
  end

endmodule
