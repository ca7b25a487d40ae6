// Reservation and batch partition: the ledger, the batch builder and the read commands.
module wgs_resv
  import wgs_pkg::*;
(
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [1:0]    scan_in,
  output wire [1:0]    scan_out,

  // COMMITS
  input  wire [3:0]    cmt_valid,
  input  wire [23:0]   cmt_node,

  // RESERVATIONS AND COMPLETIONS
  input  wire          req_valid,
  input  wire [5:0]    req_node,
  input  wire [7:0]    req_count,
  output wire          grant_valid,
  output wire          grant_ok,
  input  wire          cpl_valid,
  input  wire [5:0]    cpl_node,
  input  wire [7:0]    cpl_count,

  // DESCRIPTORS AND CREDITS
  output wire          desc_valid,
  output wire [95:0]   desc_data,
  input  wire          credit_desc,
  input  wire [3:0]    credit_rec,

  // READ COMMANDS
  output wire          rcmd_valid,
  output wire [5:0]    rcmd_node,
  output wire [6:0]    rcmd_batch,
  output wire [19:0]   rcmd_share,

  // READ-OUT REPORTS
  input  wire [3:0]    rel_valid,
  input  wire [23:0]   rel_node,
  input  wire [3:0]    rel_done,
  input  wire [3:0]    rel_overflow,
  input  wire [23:0]   rel_overflow_node,

  // CONFIGURATION
  input  wire          cfg_valid,
  input  wire          cfg_write,
  input  wire [11:0]   cfg_addr,
  input  wire [31:0]   cfg_wdata,
  output wire          cfg_ack,
  output wire [31:0]   cfg_rdata
);

  // RESET
  reg  rst_q;
  wire reset = !rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // INPUT REGISTERS
  reg [3:0]  cmt_valid_q;
  reg [23:0] cmt_node_q;
  reg        req_valid_q;
  reg [5:0]  req_node_q;
  reg [7:0]  req_count_q;
  reg        cpl_valid_q;
  reg [5:0]  cpl_node_q;
  reg [7:0]  cpl_count_q;
  reg        credit_desc_q;
  reg [3:0]  credit_rec_q;
  reg [3:0]  rel_valid_q;
  reg [23:0] rel_node_q;
  reg [3:0]  rel_done_q;
  reg [3:0]  rel_overflow_q;
  reg [23:0] rel_overflow_node_q;
  reg        cfg_valid_q;
  reg        cfg_write_q;
  reg [11:0] cfg_addr_q;
  reg [31:0] cfg_wdata_q;

  always @(posedge clk) begin
    cmt_node_q          <= cmt_node;
    req_node_q          <= req_node;
    req_count_q         <= req_count;
    cpl_node_q          <= cpl_node;
    cpl_count_q         <= cpl_count;
    rel_node_q          <= rel_node;
    rel_overflow_node_q <= rel_overflow_node;
    cfg_write_q         <= cfg_write;
    cfg_addr_q          <= cfg_addr;
    cfg_wdata_q         <= cfg_wdata;
    if (reset) begin
      cmt_valid_q    <= '0;
      req_valid_q    <= 1'b0;
      cpl_valid_q    <= 1'b0;
      credit_desc_q  <= 1'b0;
      credit_rec_q   <= '0;
      rel_valid_q    <= '0;
      rel_done_q     <= '0;
      rel_overflow_q <= '0;
      cfg_valid_q    <= 1'b0;
    end else begin
      cmt_valid_q    <= cmt_valid;
      req_valid_q    <= req_valid;
      cpl_valid_q    <= cpl_valid;
      credit_desc_q  <= credit_desc;
      credit_rec_q   <= credit_rec;
      rel_valid_q    <= rel_valid;
      rel_done_q     <= rel_done;
      rel_overflow_q <= rel_overflow;
      cfg_valid_q    <= cfg_valid;
    end
  end

  // CONFIGURATION
  wire [NODES-1:0]                   enable;
  wire [NODES-1:0][SIZE_BITS-1:0]    size;
  wire [NODES-1:0][TIMEOUT_BITS-1:0] timeout;
  wire [NODES-1:0][6:0]              rows;
  wire [NODES-1:0]                   clear;
  wire [NODES-1:0]                   hold;
  wire [NODES-1:0][COUNT_BITS-1:0]   free;
  wire [NODES-1:0][COUNT_BITS-1:0]   reserved;
  wire [NODES-1:0][COUNT_BITS-1:0]   committed;
  wire [NODES-1:0][COUNT_BITS-1:0]   unbatched;
  wire [7:0]                         batches;
  wire                               cfg_table_access;
  wire                               cfg_table_write;
  wire [NODE_BITS-1:0]               cfg_table_addr;
  wire [63:0]                        cfg_table_wdata;
  wire [63:0]                        node_rdata;

  wgs_resv_cfg u_cfg (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid_q),
    .cfg_write         (cfg_write_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .enable            (enable),
    .size              (size),
    .timeout           (timeout),
    .rows              (rows),
    .clear             (clear),
    .hold              (hold),
    .rel_overflow      (rel_overflow_q),
    .rel_overflow_node (rel_overflow_node_q),
    .batches           (batches),
    .free              (free),
    .reserved          (reserved),
    .committed         (committed),
    .unbatched         (unbatched),
    .table_access      (cfg_table_access),
    .table_write       (cfg_table_write),
    .table_addr        (cfg_table_addr),
    .table_wdata       (cfg_table_wdata),
    .table_rdata       (node_rdata)
  );

  // LEDGER
  wire [NODES-1:0][2:0] commits;
  wire [NODES-1:0][2:0] returns;

  wgs_resv_ledger u_ledger (
    .clk         (clk),
    .reset       (reset),
    .req_valid   (req_valid_q),
    .req_node    (req_node_q),
    .req_count   (req_count_q),
    .grant_valid (grant_valid),
    .grant_ok    (grant_ok),
    .cpl_valid   (cpl_valid_q),
    .cpl_node    (cpl_node_q),
    .cpl_count   (cpl_count_q),
    .cmt_valid   (cmt_valid_q),
    .cmt_node    (cmt_node_q),
    .commits     (commits),
    .returns     (returns),
    .enable      (enable),
    .rows        (rows),
    .clear       (clear),
    .free        (free),
    .reserved    (reserved),
    .committed   (committed)
  );

  wgs_resv_release u_release (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .rel_valid (rel_valid_q),
    .rel_node  (rel_node_q),
    .clear     (clear),
    .returns   (returns)
  );

  // BATCHES
  wire                  desc_sent;
  wire                  batch_read;
  wire [BATCH_BITS-1:0] batch_read_addr;
  wire                  batch_write;
  wire [BATCH_BITS-1:0] batch_write_addr;
  wire [24:0]           batch_wdata;
  wire [63:0]           batch_rdata;
  wire [7:0]            launched;

  wgs_resv_batch u_batch (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .cmt_valid   (cmt_valid_q),
    .cmt_node    (cmt_node_q),
    .commits     (commits),
    .clear       (clear),
    .hold        (hold),
    .size        (size),
    .timeout     (timeout),
    .unbatched   (unbatched),
    .credit_rec  (credit_rec_q),
    .rel_done    (rel_done_q),
    .desc_sent   (desc_sent),
    .table_taken (batch_read),
    .rcmd_valid  (rcmd_valid),
    .rcmd_node   (rcmd_node),
    .rcmd_batch  (rcmd_batch),
    .rcmd_share  (rcmd_share),
    .table_write (batch_write),
    .table_addr  (batch_write_addr),
    .table_wdata (batch_wdata),
    .launched    (launched),
    .batches     (batches)
  );

  // DESCRIPTORS
  wire                 desc_node_read;
  wire [NODE_BITS-1:0] desc_node_addr;

  wgs_resv_desc u_desc (
    .clk          (clk),
    .reset        (reset),
    .launched     (launched),
    .launch_write (batch_write),
    .launch_entry (batch_wdata),
    .credit_desc  (credit_desc_q),
    .desc_sent    (desc_sent),
    .batch_read   (batch_read),
    .batch_addr   (batch_read_addr),
    .batch_rdata  (batch_rdata[24:0]),
    .node_busy    (cfg_table_access),
    .node_read    (desc_node_read),
    .node_addr    (desc_node_addr),
    .node_rdata   (node_rdata),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data)
  );

  // TABLES
  // A descriptor's table read wins the batch table, and the launch waits a cycle.
  // The configuration bus wins the node table, and the descriptor waits a cycle.
  wgs_sram_128x64 u_batch_table (
    .clk    (clk),
    .enable (batch_read || batch_write),
    .write  (!batch_read),
    .addr   (batch_read ? batch_read_addr : batch_write_addr),
    .wdata  (64'(batch_wdata)),
    .rdata  (batch_rdata)
  );

  wgs_sram_128x64 u_node_table (
    .clk    (clk),
    .enable (cfg_table_access || desc_node_read),
    .write  (cfg_table_access && cfg_table_write),
    .addr   (7'(cfg_table_access ? cfg_table_addr : desc_node_addr)),
    .wdata  (cfg_table_wdata),
    .rdata  (node_rdata)
  );

  // TEST
  assign scan_out = 2'b00;

endmodule
