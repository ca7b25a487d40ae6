// Descriptor builder: batch table entry plus node table word, one per descriptor credit.
module wgs_resv_desc
  import wgs_pkg::*;
(
  input  wire                  clk,
  input  wire                  reset,

  // LAUNCHES AND CREDITS
  input  wire [7:0]            launched,
  input  wire                  launch_write,
  input  wire [24:0]           launch_entry,
  input  wire                  credit_desc,
  output wire                  desc_sent,

  // BATCH TABLE
  output wire                  batch_read,
  output wire [BATCH_BITS-1:0] batch_addr,
  input  wire [24:0]           batch_rdata,

  // NODE TABLE
  input  wire                  node_busy,
  output wire                  node_read,
  output wire [NODE_BITS-1:0]  node_addr,
  input  wire [63:0]           node_rdata,

  // DESCRIPTOR OUTPUT
  output reg                   desc_valid,
  output reg  [DESC_BITS-1:0]  desc_data
);

  reg [7:0]            issued;
  reg [7:0]            credit;
  reg [24:0]           recent_entry;
  reg                  entry_valid;
  reg                  entry_recent;
  reg [24:0]           entry_copy;
  reg [BATCH_BITS-1:0] entry_batch;
  reg                  word_valid;
  reg [BATCH_BITS-1:0] word_batch;
  reg [24:0]           word_entry;

  // LATEST LAUNCH
  always @(posedge clk) begin
    if (launch_write) begin
      recent_entry <= launch_entry;
    end
  end

  // ISSUE
  // The descriptor of the latest launch takes its entry from a register, so
  // that a descriptor kept up with the launches leaves the batch table to them.
  // An older entry is read from the table, only into an empty entry stage: the
  // table output then holds while the node table is busy, and the launch sees
  // a table read decided from flops alone.
  wire waiting      = issued != launched && credit != '0;
  wire latest       = 8'(issued + 1'b1) == launched;
  wire entry_moves  = entry_valid && !node_busy;
  wire issue_table  = waiting && !latest && !entry_valid;
  wire issue_recent = waiting && latest && (!entry_valid || entry_moves);
  wire issue        = issue_table || issue_recent;

  wire [24:0] entry = entry_recent ? entry_copy : batch_rdata;

  assign batch_read = issue_table;
  assign batch_addr = issued[BATCH_BITS-1:0];
  assign node_read  = entry_moves;
  assign node_addr  = entry[NODE_BITS-1:0];
  assign desc_sent  = desc_valid;

  always @(posedge clk) begin
    if (issue) begin
      entry_batch  <= issued[BATCH_BITS-1:0];
      entry_recent <= issue_recent;
      entry_copy   <= recent_entry;
    end
    if (entry_moves) begin
      word_batch <= entry_batch;
      word_entry <= entry;
    end
    if (reset) begin
      issued      <= '0;
      credit      <= '0;
      entry_valid <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      issued      <= issued + 8'(issue);
      credit      <= credit + 8'(credit_desc) - 8'(issue);
      entry_valid <= issue || (entry_valid && !entry_moves);
      word_valid  <= entry_moves;
    end
  end

  // OUTPUT
  always @(posedge clk) begin
    if (word_valid) begin
      desc_data <= {word_entry[23:13], word_entry[24], word_entry[12:0], word_batch, node_rdata};
    end
    if (reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= word_valid;
    end
  end

endmodule
