// Configuration registers of the reservation partition and their read-back.
module wgs_resv_cfg
  import wgs_pkg::*;
(
  input  wire                              clk,
  input  wire                              reset,
  input  wire                              scan_en,

  // CONFIGURATION BUS
  input  wire                              cfg_valid,
  input  wire                              cfg_write,
  input  wire [ADDR_BITS-1:0]              cfg_addr,
  input  wire [DATA_BITS-1:0]              cfg_wdata,
  output reg                               cfg_ack,
  output reg  [DATA_BITS-1:0]              cfg_rdata,

  // NODE CONTROL
  output wire [NODES-1:0]                  enable,
  output wire [NODES-1:0][SIZE_BITS-1:0]   size,
  output wire [NODES-1:0][TIMEOUT_BITS-1:0] timeout,
  output wire [NODES-1:0][6:0]             rows,
  output wire [NODES-1:0]                  clear,
  output wire [NODES-1:0]                  hold,

  // STATUS FOR READ-BACK
  input  wire [LANES-1:0]                  rel_overflow,
  input  wire [LANES*NODE_BITS-1:0]        rel_overflow_node,
  input  wire [7:0]                        batches,
  input  wire [NODES-1:0][COUNT_BITS-1:0]  free,
  input  wire [NODES-1:0][COUNT_BITS-1:0]  reserved,
  input  wire [NODES-1:0][COUNT_BITS-1:0]  committed,
  input  wire [NODES-1:0][COUNT_BITS-1:0]  unbatched,

  // NODE TABLE
  output wire                              table_access,
  output wire                              table_write,
  output wire [NODE_BITS-1:0]              table_addr,
  output wire [63:0]                       table_wdata,
  input  wire [63:0]                       table_rdata
);

  // ADDRESS DECODE
  wire                 node_space = cfg_addr[11:10] == 2'b00 && cfg_addr[9] != cfg_addr[8];
  wire [NODE_BITS-1:0] target     = {cfg_addr[9], cfg_addr[7:3]};
  wire [2:0]           field      = cfg_addr[2:0];
  wire                 answered   = cfg_valid && cfg_addr >= 12'h020 && cfg_addr <= 12'h2FF;
  wire                 writing    = cfg_valid && cfg_write;

  reg [NODES-1:0] target_select;

  always @* begin
    for (int n = 0; n < NODES; n++) begin
      target_select[n] = cfg_valid && node_space && target == NODE_BITS'(n);
    end
  end

  wire target_exists  = |target_select;
  wire target_enabled = |(target_select & enable);

  // NODE WRITES
  // The queue banks take a NODE_CTRL or NODE_REGION write from the bus when it
  // is answered, so the write is kept here and applied four cycles after it is
  // answered, in the same cycle as in the banks. A write that enables a node
  // waits to be answered until every launched record of the node has been read
  // from the banks, or the clear would take them from under their reads. The
  // node is held meanwhile: it is not picked, and its batch in the build stage
  // is dropped.
  wire node_access = writing && target_exists && field[2:1] == 2'b00;

  reg                    write_wait;
  reg                    write_held;
  reg                    write_idle;
  reg  [3:0]             write_stage;
  reg  [NODE_BITS-1:0]   write_node;
  reg                    write_region;
  reg                    write_enables;
  reg  [25:0]            write_data;
  wire [NODES-1:0]       write_hits;
  reg                    write_check;
  reg  [25:0]            node_word;  // read-back word of the selected node
  reg  [COUNT_BITS-1:0]  write_unbatched;
  wire                   write_drained;

  wire                   write_go     = write_wait && (!write_enables || write_idle);
  wire                   write_apply  = write_stage[3];
  wire [SIZE_BITS-1:0]   new_size     = write_data[14:8];
  wire [5:0]             new_base     = write_data[5:0];
  wire [6:0]             new_rows     = write_data[14:8];
  wire                   size_ok      = new_size != '0 && new_size <= 7'd64;
  wire                   region_ok    = new_rows != '0 && 8'(new_base) + 8'(new_rows) <= 8'd64 && (write_hits & enable) == '0;
  wire                   ctrl_write   = write_apply && !write_region && size_ok;
  wire                   region_write = write_apply && write_region && region_ok;
  wire                   enables_now  = field == 3'd0 && cfg_wdata[14:8] != '0 && cfg_wdata[14:8] <= 7'd64
                                        && cfg_wdata[0] && !target_enabled;

  // Launched records of the node are all read once its committed count equals
  // its unbatched count. The waiting write has the register bus to itself, so
  // the read-back select carries the written node: the first cycle of the wait
  // takes the unbatched count from it, and each later cycle compares the
  // committed count with that. The unbatched count of the node is fixed while
  // it waits, as the node is disabled and held (see the check below).
  wire [COUNT_BITS-1:0] node_count = node_word[COUNT_BITS-1:0];

  assign write_drained = write_check && node_count == write_unbatched;

  always @(posedge clk) begin
    if (node_access) begin
      write_node    <= target;
      write_region  <= field[0];
      write_enables <= enables_now;
      write_data    <= cfg_wdata[25:0];
    end
    if (!write_check) begin
      write_unbatched <= node_count;
    end
    write_check <= write_wait && !write_go;
    write_idle  <= write_wait && write_drained;
    if (reset) begin
      write_wait  <= 1'b0;
      write_held  <= 1'b0;
      write_stage <= '0;
    end else begin
      write_wait  <= node_access || (write_wait && !write_go);
      write_held  <= node_access ? enables_now : write_held && !write_apply;
      write_stage <= {write_stage[2:0], write_go};
    end
  end

  // WAIT CHECK
  // The comparison above holds only while the written node's unbatched count
  // stands still during the wait.
  always @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (!reset && write_check && write_enables && write_hits[n]) begin
        assert (unbatched[n] == write_unbatched)
          else $error("wgs_resv: unbatched count of node %0d moved while its enable waited", n);
      end
    end
  end

  // READ STAGE
  reg                 read_ack;
  reg                 read_data;
  reg                 read_node;
  reg                 read_table;
  reg [NODE_BITS-1:0] read_target;
  reg [2:0]           read_field;
  reg [1:0]           read_global;
  reg                 read_status;

  // PER-NODE CONTROL
  reg [NODES-1:0][25:0] node_words;

  genvar node;

  for (node = 0; node < NODES; node++) begin : g_node
    reg                    enable_q;
    reg [SIZE_BITS-1:0]    size_q;
    reg [TIMEOUT_BITS-1:0] timeout_q;
    reg [5:0]              base_q;
    reg [6:0]              rows_q;
    wire                   write_hit  = write_node == NODE_BITS'(node);
    wire                   ctrl_hit   = ctrl_write && write_hit;
    wire                   region_hit = region_write && write_hit;
    wire                   gated_clk;

    wgs_clock_gate u_gate (
      .clk         (clk),
      .enable      (ctrl_hit || region_hit),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
      if (reset) begin
        enable_q  <= 1'b0;
        size_q    <= SIZE_BITS'(1);
        timeout_q <= '0;
        base_q    <= '0;
        rows_q    <= 7'd1;
      end else begin
        if (ctrl_hit) begin
          enable_q  <= write_data[0];
          size_q    <= new_size;
          timeout_q <= write_data[25:16];
        end
        if (region_hit) begin
          base_q <= new_base;
          rows_q <= new_rows;
        end
      end
    end

    assign enable[node]  = enable_q;
    assign size[node]    = size_q;
    assign timeout[node] = timeout_q;
    assign rows[node]    = rows_q;
    assign clear[node]   = ctrl_hit && write_data[0] && !enable_q;
    assign hold[node]    = write_held && write_hit;
    assign write_hits[node] = write_hit;

    // Pick the field inside each node first to keep the node select 26 bits wide.
    always @* begin
      case (read_field)
        3'd0:    node_words[node] = {timeout_q, 1'b0, size_q, 7'd0, enable_q};
        3'd1:    node_words[node] = {11'd0, rows_q, 2'd0, base_q};
        3'd4:    node_words[node] = 26'(free[node]);
        3'd5:    node_words[node] = 26'(reserved[node]);
        3'd6:    node_words[node] = 26'(committed[node]);
        3'd7:    node_words[node] = 26'(unbatched[node]);
        default: node_words[node] = '0;
      endcase
    end
  end

  // DESCRIPTOR WORD
  reg [31:0] staging;

  always @(posedge clk) begin
    if (writing && field == 3'd2 && target_exists) begin
      staging <= cfg_wdata;
    end
  end

  assign table_access = target_exists && (field == 3'd3 || (field == 3'd2 && !cfg_write));
  assign table_write  = cfg_write;
  assign table_addr   = target;
  assign table_wdata  = {cfg_wdata, staging};

  // OVERFLOW FLAG
  reg                 overflow_flag;
  reg [NODE_BITS-1:0] overflow_node;
  reg [NODE_BITS-1:0] first_overflow;

  always @* begin
    first_overflow = '0;
    for (int bank = LANES - 1; bank >= 0; bank--) begin
      if (rel_overflow[bank]) begin
        first_overflow = rel_overflow_node[bank*NODE_BITS +: NODE_BITS];
      end
    end
  end

  wire overflow_seen  = rel_overflow != '0;
  wire overflow_clear = writing && cfg_addr == 12'h020 && cfg_wdata[0];

  always @(posedge clk) begin
    if (reset) begin
      overflow_flag <= 1'b0;
      overflow_node <= '0;
    end else if (overflow_seen && (!overflow_flag || overflow_clear)) begin
      overflow_flag <= 1'b1;
      overflow_node <= first_overflow;
    end else if (overflow_clear) begin
      overflow_flag <= 1'b0;
      overflow_node <= '0;
    end
  end

  // READ REQUEST
  always @(posedge clk) begin
    read_target <= write_wait ? write_node : target;
    read_field  <= node_access ? 3'd7 : write_wait ? 3'd6 : field;
    read_global <= cfg_addr[1:0];
    if (reset) begin
      read_ack    <= 1'b0;
      read_data   <= 1'b0;
      read_node   <= 1'b0;
      read_table  <= 1'b0;
      read_status <= 1'b0;
    end else begin
      read_ack    <= (answered && !node_access) || write_go;
      read_data   <= answered && !cfg_write;
      read_node   <= target_exists;
      read_table  <= table_access;
      read_status <= cfg_addr[11:2] == 10'h008;
    end
  end

  // READ DATA

  always @* begin
    node_word = '0;
    for (int n = 0; n < NODES; n++) begin
      node_word = node_word | (node_words[n] & {26{read_target == NODE_BITS'(n)}});
    end
  end

  reg [DATA_BITS-1:0] read_value;

  always @* begin
    read_value = '0;
    if (read_table) begin
      read_value = read_field[0] ? table_rdata[63:32] : table_rdata[31:0];
    end else if (read_node) begin
      read_value = 32'(node_word);
    end else if (read_status && read_global == 2'd0) begin
      read_value = {18'd0, overflow_node, 7'd0, overflow_flag};
    end else if (read_status && read_global == 2'd3) begin
      read_value = {24'd0, batches};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= read_ack;
      cfg_rdata <= read_data ? read_value : '0;
    end
  end

endmodule
