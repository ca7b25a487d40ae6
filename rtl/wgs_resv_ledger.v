// Reservation ledger: the request loop and the free, reserved and committed counts.
module wgs_resv_ledger
  import wgs_pkg::*;
(
  input  wire                              clk,
  input  wire                              reset,

  // REQUESTS AND COMPLETIONS
  input  wire                              req_valid,
  input  wire [NODE_BITS-1:0]              req_node,
  input  wire [7:0]                        req_count,
  output reg                               grant_valid,
  output reg                               grant_ok,
  input  wire                              cpl_valid,
  input  wire [NODE_BITS-1:0]              cpl_node,
  input  wire [7:0]                        cpl_count,

  // COMMITS AND RETURNS
  input  wire [LANES-1:0]                  cmt_valid,
  input  wire [LANES*NODE_BITS-1:0]        cmt_node,
  output reg  [NODES-1:0][2:0]             commits,
  input  wire [NODES-1:0][2:0]             returns,

  // NODE CONTROL
  input  wire [NODES-1:0]                  enable,
  input  wire [NODES-1:0][6:0]             rows,
  input  wire [NODES-1:0]                  clear,

  // COUNTS
  output reg  [NODES-1:0][COUNT_BITS-1:0]  free,
  output reg  [NODES-1:0][COUNT_BITS-1:0]  reserved,
  output reg  [NODES-1:0][COUNT_BITS-1:0]  committed
);

  localparam int AHEAD_BITS  = 9;  // request count plus one bit for the B0 guard
  localparam int ADDEND_BITS = 9;  // completion up to 255 plus four returns
  localparam int WIDE_BITS   = COUNT_BITS + 2;  // signed sums of the completed node

  // COMMITS PER NODE
  always @* begin
    for (int n = 0; n < NODES; n++) begin
      commits[n] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (cmt_valid[lane] && cmt_node[lane*NODE_BITS +: NODE_BITS] == NODE_BITS'(n)) begin
          commits[n] = commits[n] + 3'd1;
        end
      end
    end
  end

  // STAGE AHEAD OF THE LOOP
  // The requested node's addend less the count is prepared here, so that the
  // loop adds one operand to the free count it reads.
  reg  [NODES-1:0]       request_select;
  reg  [2:0]             request_returns;
  reg  [NODES-1:0]       completion_select;
  reg  [ADDEND_BITS:0]   completion_change;
  reg  [NODES-1:0]       ahead_select;
  reg  [NODE_BITS-1:0]   ahead_node;
  reg  [AHEAD_BITS-1:0]  ahead_count;
  reg  [ADDEND_BITS:0]   ahead_change;
  reg                    ahead_valid;
  reg                    ahead_live;

  always @* begin
    request_returns = '0;
    for (int n = 0; n < NODES; n++) begin
      request_select[n]    = req_valid && req_count != 8'd0 && req_node == NODE_BITS'(n) && enable[n];
      completion_select[n] = cpl_valid && cpl_node == NODE_BITS'(n) && enable[n];
      request_returns      = request_returns | (returns[n] & {3{request_select[n]}});
    end
  end

  wire                 request_completed = (request_select & completion_select) != '0;
  wire [ADDEND_BITS:0] returns_change    = (ADDEND_BITS+1)'(request_returns) - (ADDEND_BITS+1)'(req_count);

  always @(posedge clk) begin
    ahead_select <= request_select;
    ahead_node   <= req_node;
    ahead_count  <= AHEAD_BITS'(req_count);
    ahead_change <= request_completed ? completion_change : returns_change;
    if (reset) begin
      ahead_valid <= 1'b0;
      ahead_live  <= 1'b0;
    end else begin
      ahead_valid <= req_valid;
      ahead_live  <= |request_select;
    end
  end

  // ADDEND PREPARED A CYCLE EARLIER
  // Returns stay per node, and the one completion of the cycle waits in a
  // shared register with its node select.
  reg [NODES-1:0][2:0]             returned;
  reg [NODES-1:0]                  completed_select;
  reg [ADDEND_BITS-1:0]            completed_amount;
  reg [NODES-1:0][ADDEND_BITS-1:0] addend;

  always @* begin
    for (int n = 0; n < NODES; n++) begin
      addend[n] = completed_select[n] ? completed_amount : ADDEND_BITS'(returned[n]);
    end
  end

  // RESERVATION LOOP
  reg [COUNT_BITS-1:0] free_selected;

  always @* begin
    free_selected = '0;
    for (int n = 0; n < NODES; n++) begin
      free_selected = free_selected | (free[n] & {COUNT_BITS{ahead_select[n]}});
    end
  end

  wire                  grant        = ahead_live && free_selected >= COUNT_BITS'(ahead_count);
  wire [COUNT_BITS-1:0] granted_free = free_selected + {{(COUNT_BITS-ADDEND_BITS-1){ahead_change[ADDEND_BITS]}}, ahead_change};

  // Let a clear win over a grant of the same cycle rather than gate the grant,
  // to keep the register decode out of the loop.
  always @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (reset) begin
        free[n] <= '0;
      end else if (clear[n]) begin
        free[n] <= {rows[n], 5'd0};
      end else if (ahead_select[n] && grant) begin
        free[n] <= granted_free;
      end else begin
        free[n] <= free[n] + COUNT_BITS'(addend[n]);
      end
    end
  end

  // GRANT OUTPUT
  reg [NODES-1:0]     granted_select;
  reg                 granted_any;
  reg [NODE_BITS-1:0] granted_node;
  reg [7:0]           granted_count;

  wire ahead_kept = (ahead_select & ~clear) != '0;

  always @(posedge clk) begin
    granted_select <= ahead_select & ~clear & {NODES{grant}};
    granted_node   <= ahead_node;
    granted_count  <= ahead_count[7:0];
    if (reset) begin
      granted_any <= 1'b0;
      grant_valid <= 1'b0;
      grant_ok    <= 1'b0;
    end else begin
      granted_any <= grant && ahead_kept;
      grant_valid <= ahead_valid;
      grant_ok    <= grant;
    end
  end

  // COMMITS AGAINST EACH NODE
  reg [NODES-1:0][COUNT_BITS:0]   commit_difference;
  reg [NODES-1:0][COUNT_BITS-1:0] after_commits;
  reg [NODES-1:0][3:0]            committed_change;

  always @* begin
    for (int n = 0; n < NODES; n++) begin
      commit_difference[n] = {1'b0, reserved[n]} - (COUNT_BITS+1)'(commits[n]);
      after_commits[n]     = commit_difference[n][COUNT_BITS] ? '0 : commit_difference[n][COUNT_BITS-1:0];
      committed_change[n]  = {1'b0, commits[n]} - {1'b0, returns[n]};
    end
  end

  // GRANTED NODE
  // Commits of the granted node are counted from the lanes directly, beside
  // the read of its reserved count.
  reg [COUNT_BITS-1:0] granted_old;
  reg [2:0]            granted_commits;

  always @* begin
    granted_old     = '0;
    granted_commits = '0;
    for (int n = 0; n < NODES; n++) begin
      granted_old = granted_old | (reserved[n] & {COUNT_BITS{granted_select[n]}});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (cmt_valid[lane] && cmt_node[lane*NODE_BITS +: NODE_BITS] == granted_node) begin
        granted_commits = granted_commits + 3'd1;
      end
    end
  end

  wire [COUNT_BITS-1:0] granted_sum      = granted_old + COUNT_BITS'(granted_count);
  wire                  granted_covered  = granted_sum > COUNT_BITS'(granted_commits);
  wire [COUNT_BITS-1:0] granted_reserved = granted_covered ? granted_sum - COUNT_BITS'(granted_commits) : '0;

  // COMPLETED NODE
  // Read the completed node's reserved count with its node number as the mux
  // select, which is quicker than a decode and a one-hot read. A number at or
  // above NODES selects nothing that is used. The grant and the commits of the
  // node go into bounds built from small operands beside the read, so that each
  // result below is one subtraction from the read count.
  wire [COUNT_BITS-1:0] completed_old     = reserved[cpl_node];
  wire [2:0]            completed_returns = returns[cpl_node];
  reg  [2:0]            completed_commits;

  always @* begin
    completed_commits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cmt_valid[lane] && cmt_node[lane*NODE_BITS +: NODE_BITS] == cpl_node) begin
        completed_commits = completed_commits + 3'd1;
      end
    end
  end

  // BOUNDS
  wire                   completion_granted = granted_any && granted_node == cpl_node;
  wire [WIDE_BITS-1:0]   granted_part       = completion_granted ? WIDE_BITS'(granted_count) : '0;
  wire [WIDE_BITS-1:0]   taken_part         = WIDE_BITS'(completed_commits);
  wire [WIDE_BITS-1:0]   returned_part      = WIDE_BITS'(completed_returns);
  wire [WIDE_BITS-1:0]   floor_bound        = taken_part - granted_part;
  wire [WIDE_BITS-1:0]   cover_bound        = WIDE_BITS'(cpl_count) + taken_part - granted_part;
  wire [WIDE_BITS-1:0]   cover_limit        = WIDE_BITS'(cpl_count) + taken_part - granted_part + 1'b1;
  wire [WIDE_BITS-1:0]   addend_bound       = taken_part - granted_part - returned_part;
  wire [WIDE_BITS-1:0]   change_bound       = taken_part - granted_part - returned_part + WIDE_BITS'(req_count);

  // RESULTS
  wire [WIDE_BITS-1:0]   completed_wide     = WIDE_BITS'(completed_old);
  wire [WIDE_BITS-1:0]   below_floor        = completed_wide - floor_bound;
  wire [WIDE_BITS-1:0]   below_cover        = completed_wide - cover_limit;
  wire [COUNT_BITS-1:0]  completion_left    = COUNT_BITS'(completed_wide - cover_bound);
  wire [ADDEND_BITS-1:0] base_addend        = ADDEND_BITS'(completed_wide - addend_bound);
  wire [ADDEND_BITS:0]   base_change        = (ADDEND_BITS+1)'(completed_wide - change_bound);
  wire [ADDEND_BITS-1:0] count_addend       = ADDEND_BITS'(cpl_count) + ADDEND_BITS'(completed_returns);
  wire [ADDEND_BITS:0]   count_change       = (ADDEND_BITS+1)'(WIDE_BITS'(cpl_count) + returned_part - WIDE_BITS'(req_count));
  wire                   base_negative      = below_floor[WIDE_BITS-1];
  wire                   completion_covers  = base_negative || below_cover[WIDE_BITS-1];
  wire [COUNT_BITS-1:0]  completed_reserved = completion_covers ? '0 : completion_left;
  reg  [ADDEND_BITS-1:0] completion_addend;

  // The same choice is made once more with the request's count taken off, for
  // a request of the completed node in the stage ahead of the loop.
  always @* begin
    if (!completion_covers) begin
      completion_addend = count_addend;
      completion_change = count_change;
    end else if (base_negative) begin
      completion_addend = ADDEND_BITS'(completed_returns);
      completion_change = returns_change;
    end else begin
      completion_addend = base_addend;
      completion_change = base_change;
    end
  end

  // LEDGER UPDATE
  always @(posedge clk) begin
    completed_amount <= completion_addend;
    for (int n = 0; n < NODES; n++) begin
      if (reset || clear[n]) begin
        reserved[n]         <= '0;
        committed[n]        <= '0;
        returned[n]         <= '0;
        completed_select[n] <= 1'b0;
      end else begin
        if (completion_select[n]) begin
          reserved[n] <= completed_reserved;
        end else if (granted_select[n]) begin
          reserved[n] <= granted_reserved;
        end else begin
          reserved[n] <= after_commits[n];
        end
        committed[n]        <= committed[n] + {{(COUNT_BITS-4){committed_change[n][3]}}, committed_change[n]};
        returned[n]         <= returns[n];
        completed_select[n] <= completion_select[n];
      end
    end
  end

endmodule
