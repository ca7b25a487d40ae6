// Batch builder: per-node batching, launch decisions, read commands and batch IDs.
module wgs_resv_batch
  import wgs_pkg::*;
(
  input  wire                               clk,
  input  wire                               reset,
  input  wire                               scan_en,

  // NODE STATE
  input  wire [LANES-1:0]                   cmt_valid,
  input  wire [LANES*NODE_BITS-1:0]         cmt_node,
  input  wire [NODES-1:0][2:0]              commits,
  input  wire [NODES-1:0]                   clear,
  input  wire [NODES-1:0]                   hold,
  input  wire [NODES-1:0][SIZE_BITS-1:0]    size,
  input  wire [NODES-1:0][TIMEOUT_BITS-1:0] timeout,
  output wire [NODES-1:0][COUNT_BITS-1:0]   unbatched,

  // CREDITS AND REPORTS
  input  wire [LANES-1:0]                   credit_rec,
  input  wire [LANES-1:0]                   rel_done,
  input  wire                               desc_sent,
  input  wire                               table_taken,

  // READ COMMANDS
  output reg                                rcmd_valid,
  output reg  [NODE_BITS-1:0]               rcmd_node,
  output reg  [BATCH_BITS-1:0]              rcmd_batch,
  output reg  [LANES*SHARE_BITS-1:0]        rcmd_share,

  // BATCH TABLE
  output wire                               table_write,
  output wire [BATCH_BITS-1:0]              table_addr,
  output wire [24:0]                        table_wdata,

  // BATCH COUNTS
  output reg  [7:0]                         launched,
  output wire [7:0]                         batches
);

  localparam int COMMAND_BITS = $clog2(CMD_DEPTH + 1);

  // PICK AND BUILD STAGES
  reg                                pick_valid;
  reg  [NODES-1:0]                   pick_select;
  reg  [NODE_BITS-1:0]               pick_node;
  reg                                build_valid;
  reg  [NODES-1:0]                   build_select;
  reg  [NODE_BITS-1:0]               build_node;
  reg  [SIZE_BITS-1:0]               build_count;
  reg  [POS_BITS-1:0]                build_position;
  reg                                build_timeout;
  reg  [LANES-1:0][SHARE_BITS-1:0]   build_share;
  reg  [COUNT_BITS-1:0]              build_remaining;
  wire                               launch;
  wire [COUNT_BITS-1:0]              launch_remaining;
  wire [POS_BITS-1:0]                launch_position;

  wire [NODES-1:0]                   ready;
  wire [NODES-1:0][POS_BITS-1:0]     position;

  // PER-NODE BATCH STATE
  genvar node;

  for (node = 0; node < NODES; node++) begin : g_node
    reg  [COUNT_BITS-1:0]   unbatched_q;
    reg  [TIMEOUT_BITS-1:0] timer;
    reg  [POS_BITS-1:0]     position_q;
    wire                    gated_clk;

    wire empty       = unbatched_q == '0;
    wire full        = unbatched_q >= COUNT_BITS'(size[node]);
    wire timer_done  = timer >= timeout[node];
    wire launched_at = launch && build_select[node];

    assign ready[node]     = full || (timeout[node] != '0 && !empty && timer_done);
    assign unbatched[node] = unbatched_q;
    assign position[node]  = position_q;

    // An idle node with no records keeps its clock closed.
    wgs_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear[node] || commits[node] != '0 || launched_at || !empty),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
      if (reset || clear[node]) begin
        unbatched_q <= '0;
        timer       <= '0;
        position_q  <= '0;
      end else begin
        if (launched_at) begin
          unbatched_q <= launch_remaining;
          position_q  <= launch_position;
        end else begin
          unbatched_q <= unbatched_q + COUNT_BITS'(commits[node]);
        end
        // The timer runs to its full range whatever the timeout, so that a
        // raised timeout counts from the timer's start.
        if (launched_at || empty) begin
          timer <= '0;
        end else if (timer != '1) begin
          timer <= timer + 1'b1;
        end
      end
    end
  end

  // ROUND-ROBIN PICK
  reg  [NODES-1:0]     last_pick;
  reg  [NODE_BITS-1:0] upper_node;
  reg  [NODE_BITS-1:0] lower_node;
  wire                 pick_leaves;
  reg                  build_stalled;  // the build stage's batch missed its launch

  // A node whose batch waits in the build stage gets no second turn until it
  // has launched, and a node held by an enabling write gets none at all.
  wire [NODES-1:0] above_last    = ~((last_pick - 1'b1) | last_pick);
  wire [NODES-1:0] candidates    = ready & ~hold & ~(pick_select & {NODES{pick_valid}})
                                 & ~(build_select & {NODES{build_stalled}});
  wire [NODES-1:0] upper         = candidates & above_last;
  wire [NODES-1:0] upper_first   = upper & ~(upper - 1'b1);
  wire [NODES-1:0] lower_first   = candidates & ~(candidates - 1'b1);
  wire             upper_waiting = upper != '0;
  wire             pick_open     = !pick_valid || pick_leaves;

  always @* begin
    upper_node = '0;
    lower_node = '0;
    for (int n = 0; n < NODES; n++) begin
      upper_node = upper_node | (NODE_BITS'(n) & {NODE_BITS{upper_first[n]}});
      lower_node = lower_node | (NODE_BITS'(n) & {NODE_BITS{lower_first[n]}});
    end
  end

  always @(posedge clk) begin
    if (pick_open) begin
      pick_select <= upper_waiting ? upper_first : lower_first;
      pick_node   <= upper_waiting ? upper_node : lower_node;
    end
    if (reset) begin
      pick_valid <= 1'b0;
      last_pick  <= '0;
    end else if (pick_open) begin
      pick_valid <= candidates != '0;
      if (candidates != '0) begin
        last_pick <= upper_waiting ? upper_first : lower_first;
      end
    end
  end

  // BUILD FROM THE PICKED NODE
  reg [COUNT_BITS-1:0] choice_unbatched;
  reg [SIZE_BITS-1:0]  choice_size;
  reg [POS_BITS-1:0]   choice_position;
  reg [2:0]            choice_commits;
  reg [2:0]            build_commits;

  always @* begin
    choice_unbatched = '0;
    choice_size      = '0;
    choice_position  = '0;
    choice_commits   = '0;
    build_commits    = '0;
    for (int n = 0; n < NODES; n++) begin
      choice_unbatched = choice_unbatched | (unbatched[n] & {COUNT_BITS{pick_select[n]}});
      choice_size      = choice_size | (size[n] & {SIZE_BITS{pick_select[n]}});
      choice_position  = choice_position | (position[n] & {POS_BITS{pick_select[n]}});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (cmt_valid[lane] && cmt_node[lane*NODE_BITS +: NODE_BITS] == pick_node) begin
        choice_commits = choice_commits + 3'd1;
      end
      if (cmt_valid[lane] && cmt_node[lane*NODE_BITS +: NODE_BITS] == build_node) begin
        build_commits = build_commits + 3'd1;
      end
    end
  end

  wire                  choice_ready  = (ready & ~hold & pick_select) != '0;
  wire [COUNT_BITS:0]   choice_excess = {1'b0, choice_unbatched} - (COUNT_BITS+1)'(choice_size);
  wire                  choice_short  = choice_excess[COUNT_BITS];
  wire [SIZE_BITS-1:0]  choice_count  = choice_short ? choice_unbatched[SIZE_BITS-1:0] : choice_size;
  wire [COUNT_BITS-1:0] choice_rest   = choice_unbatched - COUNT_BITS'(choice_size) + COUNT_BITS'(choice_commits);
  wire [COUNT_BITS-1:0] choice_left   = choice_short ? COUNT_BITS'(choice_commits) : choice_rest;
  wire [1:0]            first_bank    = choice_position[1:0] + pick_node[1:0];

  // SHARES
  reg [LANES-1:0][SHARE_BITS-1:0] choice_share;

  always @* begin
    for (int bank = 0; bank < LANES; bank++) begin
      choice_share[bank] = SHARE_BITS'(choice_count[SIZE_BITS-1:2]) + SHARE_BITS'(2'(2'(bank) - first_bank) < choice_count[1:0]);
    end
  end

  // STAGE HANDOVER
  // A pick of the node in the build stage waits for that batch to launch, and
  // then builds again from the updated counts. It is dropped if the batch
  // stalls, as is a pick that is no longer ready. An enabling write drops the
  // held node's batch from the build stage.
  wire build_open = !build_valid || launch;
  wire conflict   = build_valid && pick_node == build_node;
  wire move       = pick_valid && choice_ready && build_open && !conflict;
  wire build_held = (build_select & hold) != '0;

  assign pick_leaves      = move || (pick_valid && (!choice_ready || (conflict && build_stalled)));
  assign launch_remaining = build_remaining + COUNT_BITS'(build_commits);
  assign launch_position  = build_position + POS_BITS'(build_count);

  always @(posedge clk) begin
    if (move) begin
      build_select        <= pick_select;
      build_node          <= pick_node;
      build_count         <= choice_count;
      build_position      <= choice_position;
      build_timeout       <= choice_short;
      build_share         <= choice_share;
      build_remaining     <= choice_left;
    end else if (build_valid) begin
      // commits of the waiting node
      build_remaining <= launch_remaining;
    end
    if (reset) begin
      build_valid   <= 1'b0;
      build_stalled <= 1'b0;
    end else begin
      build_valid   <= move || (build_valid && !launch && !build_held);
      build_stalled <= build_valid && !launch && !build_held;
    end
  end

  // LAUNCH CONDITIONS
  reg [LANES-1:0][7:0]              lane_credit;
  reg [LANES-1:0][COMMAND_BITS-1:0] commands;
  reg [LANES-1:0][7:0]              done;
  reg [7:0]                         sent;
  reg [7:0]                         retired;
  reg [7:0]                         in_flight;
  reg [LANES-1:0]                   enough_credit;
  reg [LANES-1:0]                   command_room;

  always @* begin
    for (int bank = 0; bank < LANES; bank++) begin
      enough_credit[bank] = lane_credit[bank] >= 8'(build_share[bank]);
      command_room[bank]  = commands[bank] != COMMAND_BITS'(CMD_DEPTH);
    end
  end

  assign batches = in_flight;
  assign launch  = build_valid && !build_held && enough_credit == '1 && command_room == '1 && !in_flight[7] && !table_taken;

  // CREDITS AND BATCH COUNTS
  wire retire = done[0] != retired && done[1] != retired && done[2] != retired && done[3] != retired && sent != retired;

  always @(posedge clk) begin
    if (reset) begin
      lane_credit <= '0;
      commands    <= '0;
      done        <= '0;
      launched    <= '0;
      sent        <= '0;
      retired     <= '0;
      in_flight   <= '0;
    end else begin
      for (int bank = 0; bank < LANES; bank++) begin
        lane_credit[bank] <= lane_credit[bank] + 8'(credit_rec[bank]) - (launch ? 8'(build_share[bank]) : 8'd0);
        commands[bank]    <= commands[bank] + COMMAND_BITS'(launch) - COMMAND_BITS'(rel_done[bank]);
        done[bank]        <= done[bank] + 8'(rel_done[bank]);
      end
      launched  <= launched + 8'(launch);
      sent      <= sent + 8'(desc_sent);
      retired   <= retired + 8'(retire);
      in_flight <= in_flight + 8'(launch) - 8'(retire);
    end
  end

  // READ COMMAND OUTPUT
  always @(posedge clk) begin
    if (launch) begin
      rcmd_node  <= build_node;
      rcmd_batch <= launched[BATCH_BITS-1:0];
      rcmd_share <= build_share;
    end
    if (reset) begin
      rcmd_valid <= 1'b0;
    end else begin
      rcmd_valid <= launch;
    end
  end

  assign table_write = launch;
  assign table_addr  = launched[BATCH_BITS-1:0];
  assign table_wdata = {build_timeout, build_position, build_count, build_node};

endmodule
