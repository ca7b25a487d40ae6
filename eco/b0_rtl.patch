--- a/rtl/wgs_pkg.v
+++ b/rtl/wgs_pkg.v
@@ -25,6 +25,7 @@
 
   // LEDGER AND BATCHES
   localparam int COUNT_BITS   = 12;  // free, reserved, committed
+  localparam int GUARD_BITS   = 4;   // records a grant leaves in free, 0 to 15
   localparam int POS_BITS     = 11;  // record position within a node's queue, modulo 2048
   localparam int BATCH_BITS   = 7;
   localparam int SIZE_BITS    = 7;   // launch size 1 to 64
--- a/rtl/wgs_resv.v
+++ b/rtl/wgs_resv.v
@@ -126,6 +126,8 @@
   wire [NODES-1:0][COUNT_BITS-1:0]   committed;
   wire [NODES-1:0][COUNT_BITS-1:0]   unbatched;
   wire [7:0]                         batches;
+  wire [GUARD_BITS-1:0]              guard;
+  wire                               unreserved;
   wire                               cfg_table_access;
   wire                               cfg_table_write;
   wire [NODE_BITS-1:0]               cfg_table_addr;
@@ -148,9 +150,11 @@
     .rows              (rows),
     .clear             (clear),
     .hold              (hold),
+    .guard             (guard),
     .rel_overflow      (rel_overflow_q),
     .rel_overflow_node (rel_overflow_node_q),
     .batches           (batches),
+    .unreserved        (unreserved),
     .free              (free),
     .reserved          (reserved),
     .committed         (committed),
@@ -177,10 +181,12 @@
     .cpl_valid   (cpl_valid_q),
     .cpl_node    (cpl_node_q),
     .cpl_count   (cpl_count_q),
+    .guard       (guard),
     .cmt_valid   (cmt_valid_q),
     .cmt_node    (cmt_node_q),
     .commits     (commits),
     .returns     (returns),
+    .unreserved  (unreserved),
     .enable      (enable),
     .rows        (rows),
     .clear       (clear),
--- a/rtl/wgs_resv_cfg.v
+++ b/rtl/wgs_resv_cfg.v
@@ -21,11 +21,13 @@
   output wire [NODES-1:0][6:0]             rows,
   output wire [NODES-1:0]                  clear,
   output wire [NODES-1:0]                  hold,
+  output wire [GUARD_BITS-1:0]             guard,
 
   // STATUS FOR READ-BACK
   input  wire [LANES-1:0]                  rel_overflow,
   input  wire [LANES*NODE_BITS-1:0]        rel_overflow_node,
   input  wire [7:0]                        batches,
+  input  wire                              unreserved,
   input  wire [NODES-1:0][COUNT_BITS-1:0]  free,
   input  wire [NODES-1:0][COUNT_BITS-1:0]  reserved,
   input  wire [NODES-1:0][COUNT_BITS-1:0]  committed,
@@ -258,6 +260,34 @@
     end
   end
 
+  // RESERVATION GUARD
+  reg [GUARD_BITS-1:0] guard_q;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      guard_q <= '0;
+    end else if (writing && cfg_addr == 12'h021) begin
+      guard_q <= cfg_wdata[GUARD_BITS-1:0];
+    end
+  end
+
+  assign guard = guard_q;
+
+  // COMMIT CHECK FLAG
+  // A commit without a reservation in the cycle of a clearing write keeps the flag set.
+  reg  unreserved_flag;
+  wire unreserved_clear = writing && cfg_addr == 12'h022 && cfg_wdata[0];
+
+  always @(posedge clk) begin
+    if (reset) begin
+      unreserved_flag <= 1'b0;
+    end else if (unreserved) begin
+      unreserved_flag <= 1'b1;
+    end else if (unreserved_clear) begin
+      unreserved_flag <= 1'b0;
+    end
+  end
+
   // READ REQUEST
   always @(posedge clk) begin
     read_target <= write_wait ? write_node : target;
@@ -297,6 +327,10 @@
       read_value = 32'(node_word);
     end else if (read_status && read_global == 2'd0) begin
       read_value = {18'd0, overflow_node, 7'd0, overflow_flag};
+    end else if (read_status && read_global == 2'd1) begin
+      read_value = 32'(guard_q);
+    end else if (read_status && read_global == 2'd2) begin
+      read_value = 32'(unreserved_flag);
     end else if (read_status && read_global == 2'd3) begin
       read_value = {24'd0, batches};
     end
--- a/rtl/wgs_resv_ledger.v
+++ b/rtl/wgs_resv_ledger.v
@@ -14,12 +14,14 @@
   input  wire                              cpl_valid,
   input  wire [NODE_BITS-1:0]              cpl_node,
   input  wire [7:0]                        cpl_count,
+  input  wire [GUARD_BITS-1:0]             guard,
 
   // COMMITS AND RETURNS
   input  wire [LANES-1:0]                  cmt_valid,
   input  wire [LANES*NODE_BITS-1:0]        cmt_node,
   output reg  [NODES-1:0][2:0]             commits,
   input  wire [NODES-1:0][2:0]             returns,
+  output wire                              unreserved,
 
   // NODE CONTROL
   input  wire [NODES-1:0]                  enable,
@@ -32,7 +34,7 @@
   output reg  [NODES-1:0][COUNT_BITS-1:0]  committed
 );
 
-  localparam int AHEAD_BITS  = 9;  // request count plus one bit for the B0 guard
+  localparam int AHEAD_BITS  = 9;  // request count plus guard, up to 270
   localparam int ADDEND_BITS = 9;  // completion up to 255 plus four returns
   localparam int WIDE_BITS   = COUNT_BITS + 2;  // signed sums of the completed node
 
@@ -50,7 +52,8 @@
 
   // STAGE AHEAD OF THE LOOP
   // The requested node's addend less the count is prepared here, so that the
-  // loop adds one operand to the free count it reads.
+  // loop adds one operand to the free count it reads. The guard joins the
+  // count here too, because the loop's margin does not cover a subtraction.
   reg  [NODES-1:0]       request_select;
   reg  [2:0]             request_returns;
   reg  [NODES-1:0]       completion_select;
@@ -58,6 +61,7 @@
   reg  [NODES-1:0]       ahead_select;
   reg  [NODE_BITS-1:0]   ahead_node;
   reg  [AHEAD_BITS-1:0]  ahead_count;
+  reg  [GUARD_BITS-1:0]  ahead_guard;
   reg  [ADDEND_BITS:0]   ahead_change;
   reg                    ahead_valid;
   reg                    ahead_live;
@@ -77,7 +81,8 @@
   always @(posedge clk) begin
     ahead_select <= request_select;
     ahead_node   <= req_node;
-    ahead_count  <= AHEAD_BITS'(req_count);
+    ahead_count  <= AHEAD_BITS'(req_count) + AHEAD_BITS'(guard);
+    ahead_guard  <= guard;
     ahead_change <= request_completed ? completion_change : returns_change;
     if (reset) begin
       ahead_valid <= 1'b0;
@@ -139,10 +144,13 @@
 
   wire ahead_kept = (ahead_select & ~clear) != '0;
 
+  // A grant reserves the request's own count, without the guard.
+  wire [AHEAD_BITS-1:0] ahead_request = ahead_count - AHEAD_BITS'(ahead_guard);
+
   always @(posedge clk) begin
     granted_select <= ahead_select & ~clear & {NODES{grant}};
     granted_node   <= ahead_node;
-    granted_count  <= ahead_count[7:0];
+    granted_count  <= ahead_request[7:0];
     if (reset) begin
       granted_any <= 1'b0;
       grant_valid <= 1'b0;
@@ -158,11 +166,13 @@
   reg [NODES-1:0][COUNT_BITS:0]   commit_difference;
   reg [NODES-1:0][COUNT_BITS-1:0] after_commits;
   reg [NODES-1:0][3:0]            committed_change;
+  reg [NODES-1:0]                 saturated;
 
   always @* begin
     for (int n = 0; n < NODES; n++) begin
       commit_difference[n] = {1'b0, reserved[n]} - (COUNT_BITS+1)'(commits[n]);
-      after_commits[n]     = commit_difference[n][COUNT_BITS] ? '0 : commit_difference[n][COUNT_BITS-1:0];
+      saturated[n]         = commit_difference[n][COUNT_BITS];
+      after_commits[n]     = saturated[n] ? '0 : commit_difference[n][COUNT_BITS-1:0];
       committed_change[n]  = {1'b0, commits[n]} - {1'b0, returns[n]};
     end
   end
@@ -190,6 +200,13 @@
   wire                  granted_covered  = granted_sum > COUNT_BITS'(granted_commits);
   wire [COUNT_BITS-1:0] granted_reserved = granted_covered ? granted_sum - COUNT_BITS'(granted_commits) : '0;
 
+  // COMMITS WITHOUT A RESERVATION
+  // The granted node's grant reaches reserved ahead of its commits, so its
+  // sum with the grant decides in place of its own saturation.
+  wire granted_short = granted_any && granted_sum < COUNT_BITS'(granted_commits);
+
+  assign unreserved = (saturated & ~granted_select) != '0 || granted_short;
+
   // COMPLETED NODE
   // Read the completed node's reserved count with its node number as the mux
   // select, which is quicker than a decode and a one-hot read. A number at or
