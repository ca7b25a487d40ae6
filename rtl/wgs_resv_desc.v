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

  localparam int RECENT_BITS = 2;
  localparam int RECENT      = 1 << RECENT_BITS;  // launched entries kept in flops

  reg [7:0]              issued;
  reg [7:0]              behind;  // launches without an issued descriptor
  reg [7:0]              credit;
  reg [RECENT-1:0][24:0] recent_entry;
  reg                    fetch_valid;
  reg                    fetch_table;
  reg [24:0]             fetch_copy;
  reg [BATCH_BITS-1:0]   fetch_batch;
  reg                    hold_valid;
  reg [24:0]             hold_entry;
  reg [BATCH_BITS-1:0]   hold_batch;
  reg                    word_valid;
  reg [BATCH_BITS-1:0]   word_batch;
  reg [24:0]             word_entry;

  // RECENT LAUNCHES
  always @(posedge clk) begin
    if (launch_write) begin
      recent_entry[launched[RECENT_BITS-1:0]] <= launch_entry;
    end
  end

  // ISSUE
  // The last four launched entries are kept in flops, so a descriptor path that
  // keeps up leaves the batch table to the launches. An older entry is read from
  // the table, one a cycle, until the descriptors are back within four launches.
  // The table read holds the launch, so it is decided from flops alone, and it
  // needs room in the fetch stage or the hold slot: the table output then stays
  // until it has been taken.
  wire waiting     = behind != '0 && credit != '0;
  wire from_table  = behind > 8'(RECENT);
  wire stage_room  = !fetch_valid || !hold_valid;
  wire issue       = waiting && stage_room;
  wire entry_moves = (fetch_valid || hold_valid) && !node_busy;

  // OLDEST ENTRY
  wire [24:0]           fetch_entry = fetch_table ? batch_rdata : fetch_copy;
  wire [24:0]           head_entry  = hold_valid ? hold_entry : fetch_entry;
  wire [BATCH_BITS-1:0] head_batch  = hold_valid ? hold_batch : fetch_batch;

  // A fetched entry that does not leave this cycle drops into the hold slot,
  // unless the hold slot stays full.
  wire hold_load = fetch_valid && (hold_valid ? entry_moves : !entry_moves);

  assign batch_read = issue && from_table;
  assign batch_addr = issued[BATCH_BITS-1:0];
  assign node_read  = entry_moves;
  assign node_addr  = head_entry[NODE_BITS-1:0];
  assign desc_sent  = desc_valid;

  always @(posedge clk) begin
    if (issue) begin
      fetch_batch <= issued[BATCH_BITS-1:0];
      fetch_table <= from_table;
      fetch_copy  <= recent_entry[issued[RECENT_BITS-1:0]];
    end
    if (hold_load) begin
      hold_batch <= fetch_batch;
      hold_entry <= fetch_entry;
    end
    if (entry_moves) begin
      word_batch <= head_batch;
      word_entry <= head_entry;
    end
    if (reset) begin
      issued      <= '0;
      behind      <= '0;
      credit      <= '0;
      fetch_valid <= 1'b0;
      hold_valid  <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      issued      <= issued + 8'(issue);
      behind      <= behind + 8'(launch_write) - 8'(issue);
      credit      <= credit + 8'(credit_desc) - 8'(issue);
      fetch_valid <= issue || (fetch_valid && hold_valid && !entry_moves);
      hold_valid  <= hold_load || (hold_valid && !entry_moves);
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
