// Queue bank partition: one stripe of every node's ring queue in eight SRAMs.
module wgs_bank
  import wgs_pkg::*;
(
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [1:0]    scan_in,
  output wire [1:0]    scan_out,

  // WRITE LANES
  input  wire [3:0]    wr_valid,
  input  wire [23:0]   wr_node,
  input  wire [1023:0] wr_data,
  output wire [2:0]    wr_credit,

  // READ COMMANDS
  input  wire          rcmd_valid,
  input  wire [5:0]    rcmd_node,
  input  wire [6:0]    rcmd_batch,
  input  wire [4:0]    rcmd_count,

  // RECORD STREAM
  output wire          rd_valid,
  output wire [255:0]  rd_data,
  output wire [6:0]    rd_batch,

  // READ-OUT REPORTS
  output wire          rel_valid,
  output wire [5:0]    rel_node,
  output wire          rel_done,
  output wire          rel_overflow,
  output wire [5:0]    rel_overflow_node,

  // CONFIGURATION
  input  wire          cfg_valid,
  input  wire          cfg_write,
  input  wire [11:0]   cfg_addr,
  input  wire [31:0]   cfg_wdata
);

  // INPUT REGISTERS
  reg                           reset;
  reg  [LANES-1:0]              lane_valid;
  reg  [LANES*NODE_BITS-1:0]    lane_node;
  reg  [LANES*PAYLOAD_BITS-1:0] lane_data;
  reg                           cmd_valid;
  reg  [NODE_BITS-1:0]          cmd_node;
  reg  [BATCH_BITS-1:0]         cmd_batch;
  reg  [SHARE_BITS-1:0]         cmd_count;
  reg                           cfg_valid_in;
  reg                           cfg_write_in;
  reg  [ADDR_BITS-1:0]          cfg_addr_in;
  reg  [6:0]                    cfg_high_in;
  reg  [ROW_BITS-1:0]           cfg_low_in;

  always @(posedge clk) begin
    reset <= !rst_n;
  end

  always @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      cmd_valid <= 1'b0;
      cfg_valid_in <= 1'b0;
    end else begin
      lane_valid <= wr_valid;
      cmd_valid <= rcmd_valid;
      cfg_valid_in <= cfg_valid;
    end
    lane_node <= wr_node;
    lane_data <= wr_data;
    cmd_node <= rcmd_node;
    cmd_batch <= rcmd_batch;
    cmd_count <= rcmd_count;
    cfg_write_in <= cfg_write;
    cfg_addr_in <= cfg_addr;
    cfg_high_in <= cfg_wdata[14:8];
    cfg_low_in <= cfg_wdata[5:0];
  end

  // CONFIGURATION
  wire                 ctrl_write;
  wire                 region_write;
  wire [NODE_BITS-1:0] cfg_node;
  wire                 cfg_enable;
  wire [ROW_BITS-1:0]  cfg_base;
  wire [ROW_BITS:0]    cfg_rows;

  wgs_bank_cfg u_cfg (
    .cfg_valid      (cfg_valid_in),
    .cfg_write      (cfg_write_in),
    .cfg_addr       (cfg_addr_in),
    .cfg_wdata_high (cfg_high_in),
    .cfg_wdata_low  (cfg_low_in),
    .ctrl_write     (ctrl_write),
    .region_write   (region_write),
    .cfg_node       (cfg_node),
    .cfg_enable     (cfg_enable),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows)
  );

  // NODE STATE
  wire [LANES-1:0]          lane_accept;
  wire [LANES*3-1:0]        lane_sram;
  wire [LANES*ROW_BITS-1:0] lane_row;
  wire [2:0]                lane_drops;
  wire [NODE_BITS-1:0]      query_node;
  wire [SLOT_BITS-1:0]      query_head;
  wire [ROW_BITS-1:0]       query_base;
  wire [ROW_BITS:0]         query_rows;
  wire                      read_go;
  wire [NODE_BITS-1:0]      read_node;
  wire [SLOT_BITS-1:0]      read_head_next;
  wire [2:0]                read_sram;
  wire [ROW_BITS-1:0]       read_row;
  wire                      read_hazard;

  wgs_bank_nodes u_nodes (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ctrl_write     (ctrl_write),
    .region_write   (region_write),
    .cfg_node       (cfg_node),
    .cfg_enable     (cfg_enable),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .lane_valid     (lane_valid),
    .lane_node      (lane_node),
    .lane_accept    (lane_accept),
    .lane_sram      (lane_sram),
    .lane_row       (lane_row),
    .lane_drops     (lane_drops),
    .overflow       (rel_overflow),
    .overflow_node  (rel_overflow_node),
    .query_node     (query_node),
    .query_head     (query_head),
    .query_base     (query_base),
    .query_rows     (query_rows),
    .read_go        (read_go),
    .read_node      (read_node),
    .read_head_next (read_head_next)
  );

  // WRITE BUFFER
  wire [2:0]                bus_valid;
  wire [3*3-1:0]            bus_sram;
  wire [3*ROW_BITS-1:0]     bus_row;
  wire [3*PAYLOAD_BITS-1:0] bus_data;

  wgs_bank_wbuf u_wbuf (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lane_accept (lane_accept),
    .lane_sram   (lane_sram),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_drops  (lane_drops),
    .credit      (wr_credit),
    .read_sram   (read_sram),
    .read_row    (read_row),
    .read_hazard (read_hazard),
    .read_go     (read_go),
    .bus_valid   (bus_valid),
    .bus_sram    (bus_sram),
    .bus_row     (bus_row),
    .bus_data    (bus_data)
  );

  // READ ENGINE
  wire [BANK_SRAMS*PAYLOAD_BITS-1:0] sram_rdata;

  wgs_bank_read u_read (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_node       (cmd_node),
    .cmd_batch      (cmd_batch),
    .cmd_count      (cmd_count),
    .query_node     (query_node),
    .query_head     (query_head),
    .query_base     (query_base),
    .query_rows     (query_rows),
    .read_sram      (read_sram),
    .read_row       (read_row),
    .read_hazard    (read_hazard),
    .read_go        (read_go),
    .read_node      (read_node),
    .read_head_next (read_head_next),
    .sram_rdata     (sram_rdata),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_batch       (rd_batch),
    .rel_valid      (rel_valid),
    .rel_node       (rel_node),
    .rel_done       (rel_done)
  );

  // SRAM PORTS
  wire [BANK_SRAMS-1:0]          sram_enable;
  wire [BANK_SRAMS-1:0]          sram_write;
  wire [BANK_SRAMS*ROW_BITS-1:0] sram_addr;

  genvar k;
  generate
    for (k = 0; k < BANK_SRAMS; k = k + 1) begin : g_port
      localparam int   GROUP = k % 3;
      localparam [2:0] INDEX = k;

      wire reading = read_go && (read_sram == INDEX);
      wire writing = bus_valid[GROUP] && (bus_sram[GROUP*3 +: 3] == INDEX);

      assign sram_enable[k] = reading || writing;
      assign sram_write[k] = writing;
      assign sram_addr[k*ROW_BITS +: ROW_BITS] = reading ? read_row : bus_row[GROUP*ROW_BITS +: ROW_BITS];
    end
  endgenerate

  // SRAMS
  wgs_sram_64x256 u_sram0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[5:0]),
    .wdata  (bus_data[255:0]),
    .rdata  (sram_rdata[255:0])
  );

  wgs_sram_64x256 u_sram1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[11:6]),
    .wdata  (bus_data[511:256]),
    .rdata  (sram_rdata[511:256])
  );

  wgs_sram_64x256 u_sram2 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write[2]),
    .addr   (sram_addr[17:12]),
    .wdata  (bus_data[767:512]),
    .rdata  (sram_rdata[767:512])
  );

  wgs_sram_64x256 u_sram3 (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (sram_write[3]),
    .addr   (sram_addr[23:18]),
    .wdata  (bus_data[255:0]),
    .rdata  (sram_rdata[1023:768])
  );

  wgs_sram_64x256 u_sram4 (
    .clk    (clk),
    .enable (sram_enable[4]),
    .write  (sram_write[4]),
    .addr   (sram_addr[29:24]),
    .wdata  (bus_data[511:256]),
    .rdata  (sram_rdata[1279:1024])
  );

  wgs_sram_64x256 u_sram5 (
    .clk    (clk),
    .enable (sram_enable[5]),
    .write  (sram_write[5]),
    .addr   (sram_addr[35:30]),
    .wdata  (bus_data[767:512]),
    .rdata  (sram_rdata[1535:1280])
  );

  wgs_sram_64x256 u_sram6 (
    .clk    (clk),
    .enable (sram_enable[6]),
    .write  (sram_write[6]),
    .addr   (sram_addr[41:36]),
    .wdata  (bus_data[255:0]),
    .rdata  (sram_rdata[1791:1536])
  );

  wgs_sram_64x256 u_sram7 (
    .clk    (clk),
    .enable (sram_enable[7]),
    .write  (sram_write[7]),
    .addr   (sram_addr[47:42]),
    .wdata  (bus_data[511:256]),
    .rdata  (sram_rdata[2047:1792])
  );

  // SCAN
  assign scan_out = 2'b00;

endmodule
