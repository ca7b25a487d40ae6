// Write buffer that holds records until their SRAM is free.
module wgs_bank_wbuf
  import wgs_pkg::*;
(
  input  wire                            clk,
  input  wire                            reset,
  input  wire                            scan_en,

  // LANES
  input  wire [LANES-1:0]                lane_accept,
  input  wire [LANES*3-1:0]              lane_sram,
  input  wire [LANES*ROW_BITS-1:0]       lane_row,
  input  wire [LANES*PAYLOAD_BITS-1:0]   lane_data,
  input  wire [2:0]                      lane_drops,
  output reg  [2:0]                      credit,

  // READ
  input  wire [2:0]                      read_sram,
  input  wire [ROW_BITS-1:0]             read_row,
  output reg                             read_hazard,
  input  wire                            read_go,

  // WRITE BUSES
  output reg  [2:0]                      bus_valid,
  output wire [3*3-1:0]                  bus_sram,
  output wire [3*ROW_BITS-1:0]           bus_row,
  output wire [3*PAYLOAD_BITS-1:0]       bus_data
);

  localparam int COLUMNS     = LANES;
  localparam int DEPTH       = WBUF_ENTRIES / COLUMNS;
  localparam int INPUT_ROWS  = 2;
  localparam int HELD_BITS   = $clog2(DEPTH + 1);
  localparam int RECORD_BITS = 3 + ROW_BITS + PAYLOAD_BITS;

  // Records are dealt to the four columns in ring order and their credits go
  // back in the same order, so no column ever holds more than DEPTH records.
  // Each column is a fall-through queue with its oldest record in row 0.
  reg [1:0] write_column;
  reg [1:0] oldest_column;

  function automatic [1:0] group_of(input [2:0] index);
    case (index)
      3'd0, 3'd3, 3'd6: group_of = 2'd0;
      3'd1, 3'd4, 3'd7: group_of = 2'd1;
      default:          group_of = 2'd2;
    endcase
  endfunction

  // ARRIVAL RANKS
  reg [2:0]         arrivals;
  reg [2:0]         rank [0:LANES-1];
  reg [1:0]         column_lane [0:COLUMNS-1];
  reg [COLUMNS-1:0] push;
  reg [1:0]         target;
  reg [1:0]         offset;

  always @* begin
    arrivals = 3'd0;
    for (int l = 0; l < LANES; l = l + 1) begin
      rank[l] = arrivals;
      arrivals = arrivals + {2'b00, lane_accept[l]};
    end

    for (int c = 0; c < COLUMNS; c = c + 1) begin
      column_lane[c] = 2'd0;
      for (int l = 0; l < LANES; l = l + 1) begin
        target = write_column + rank[l][1:0];
        if (lane_accept[l] && target == c[1:0]) begin
          column_lane[c] = l[1:0];
        end
      end
      offset = c[1:0] - write_column;
      push[c] = {1'b0, offset} < arrivals;
    end
  end

  // COLUMN BUSES
  wire [LANES*RECORD_BITS-1:0] lane_records;
  wire [RECORD_BITS-1:0]       column_record [0:COLUMNS-1];

  genvar lane;
  genvar column;
  genvar row;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      assign lane_records[lane*RECORD_BITS +: RECORD_BITS] = {lane_sram[lane*3 +: 3], lane_row[lane*ROW_BITS +: ROW_BITS], lane_data[lane*PAYLOAD_BITS +: PAYLOAD_BITS]};
    end

    for (column = 0; column < COLUMNS; column = column + 1) begin : g_fill
      wgs_bank_select #(
        .WIDTH (RECORD_BITS),
        .COUNT (LANES)
      ) u_select (
        .words (lane_records),
        .index (column_lane[column]),
        .word  (column_record[column])
      );
    end
  endgenerate

  // COLUMN QUEUES
  reg  [COLUMNS-1:0]             drained;
  reg  [COLUMNS-1:0]             retired;
  wire [COLUMNS-1:0]             head_valid;
  wire [COLUMNS*RECORD_BITS-1:0] head_records;
  wire [COLUMNS*HELD_BITS-1:0]   finished_counts;
  wire [COLUMNS-1:0]             column_hazard;

  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
      reg  [DEPTH-1:0]       valid;
      reg  [HELD_BITS-1:0]   finished;
      wire [RECORD_BITS-1:0] row_record [0:DEPTH-1];

      // Moves are worked out for both cases of a pop and chosen late, because
      // the pop is decided at the end of the read path.
      reg [DEPTH-1:0] move [0:1];
      reg [DEPTH-1:0] occupied [0:1];
      reg [DEPTH:0]   vacancy [0:1];
      reg             free;
      reg             leave;
      reg             arrive;

      always @* begin
        for (int p = 0; p < 2; p = p + 1) begin
          free = !valid[0] || (p == 1);
          move[p][0] = 1'b0;
          for (int r = 1; r < DEPTH; r = r + 1) begin
            move[p][r] = valid[r] && free;
            free = !valid[r] || move[p][r];
          end

          for (int r = 0; r < DEPTH; r = r + 1) begin
            leave = (r == 0) ? (p == 1) : move[p][r];
            arrive = (r < DEPTH - 1) ? move[p][r+1] : 1'b0;
            occupied[p][r] = (valid[r] && !leave) || arrive;
          end

          vacancy[p][DEPTH] = 1'b1;
          for (int r = DEPTH - 1; r >= 0; r = r - 1) begin
            vacancy[p][r] = vacancy[p][r+1] && !occupied[p][r];
          end
        end
      end

      wire [DEPTH-1:1] moving = drained[column] ? move[1][DEPTH-1:1] : move[0][DEPTH-1:1];
      wire [DEPTH-1:0] held = drained[column] ? occupied[1] : occupied[0];
      wire [DEPTH:0]   vacant = drained[column] ? vacancy[1] : vacancy[0];

      // Placement
      // An arrival goes straight to row 0 or 1 when nothing lies above that
      // row, and otherwise enters the top row and falls.
      reg [DEPTH-1:0] place;

      always @* begin
        place = '0;
        for (int r = 0; r < INPUT_ROWS; r = r + 1) begin
          if (push[column] && vacant[r] && (r == 0 || !vacant[r-1])) begin
            place[r] = 1'b1;
          end
        end
        if (push[column] && !vacant[INPUT_ROWS-1]) begin
          place[DEPTH-1] = 1'b1;
        end
      end

      for (row = 0; row < DEPTH; row = row + 1) begin : g_row
        wire                  row_clk;
        wire                  load;
        reg [RECORD_BITS-1:0] record;

        if (row < DEPTH - 1) begin : g_load_fall
          assign load = place[row] || moving[row+1];
        end else begin : g_load_top
          assign load = place[row];
        end

        wgs_clock_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .reset       (reset),
          .test_enable (scan_en),
          .gated_clk   (row_clk)
        );

        // The two sources are selected by their own one-hot loads, so the input
        // rows take an AO22 per bit instead of a multiplexer.
        if (row < INPUT_ROWS) begin : g_data_input
          always @(posedge row_clk) begin
            record <= (column_record[column] & {RECORD_BITS{place[row]}}) | (row_record[row+1] & {RECORD_BITS{moving[row+1]}});
          end
        end else if (row < DEPTH - 1) begin : g_data_fall
          always @(posedge row_clk) begin
            record <= row_record[row+1];
          end
        end else begin : g_data_top
          always @(posedge row_clk) begin
            record <= column_record[column];
          end
        end

        assign row_record[row] = record;
      end

      always @(posedge clk) begin
        if (reset) begin
          valid <= '0;
          finished <= '0;
        end else begin
          valid <= held | place;
          finished <= finished + {{(HELD_BITS-1){1'b0}}, drained[column]} - {{(HELD_BITS-1){1'b0}}, retired[column]};
        end
      end

      // Read after write
      reg hazard;

      always @* begin
        hazard = 1'b0;
        for (int r = 0; r < DEPTH; r = r + 1) begin
          if (valid[r] && row_record[r][RECORD_BITS-1:PAYLOAD_BITS] == {read_sram, read_row}) begin
            hazard = 1'b1;
          end
        end
      end

      assign column_hazard[column] = hazard;
      assign head_valid[column] = valid[0];
      assign head_records[column*RECORD_BITS +: RECORD_BITS] = row_record[0];
      assign finished_counts[column*HELD_BITS +: HELD_BITS] = finished;
    end
  endgenerate

  always @* begin
    read_hazard = |column_hazard;
  end

  // HEAD AGES
  reg [4:0]         age [0:COLUMNS-1];
  reg [COLUMNS-1:0] older [0:COLUMNS-1];
  reg [1:0]         slot;

  always @* begin
    for (int c = 0; c < COLUMNS; c = c + 1) begin
      slot = c[1:0] - oldest_column;
      age[c] = {3'b000, slot} + {finished_counts[c*HELD_BITS +: HELD_BITS], 2'b00};
    end
    for (int c = 0; c < COLUMNS; c = c + 1) begin
      for (int d = 0; d < COLUMNS; d = d + 1) begin
        older[c][d] = age[d] < age[c];
      end
    end
  end

  // BUS CHOICE
  // Bus g serves the SRAMs k with k mod 3 == g and takes the oldest head of its
  // group that does not collide with this cycle's read.
  reg [1:0]         bus_column [0:2];
  reg [COLUMNS-1:0] eligible;
  reg [COLUMNS-1:0] chosen;
  reg [2:0]         sram;

  always @* begin
    drained = '0;
    for (int g = 0; g < 3; g = g + 1) begin
      for (int c = 0; c < COLUMNS; c = c + 1) begin
        sram = head_records[c*RECORD_BITS + PAYLOAD_BITS + ROW_BITS +: 3];
        eligible[c] = head_valid[c] && group_of(sram) == g[1:0] && !(read_go && sram == read_sram);
      end
      for (int c = 0; c < COLUMNS; c = c + 1) begin
        chosen[c] = eligible[c] && !(|(eligible & older[c]));
      end
      bus_valid[g] = |chosen;
      bus_column[g] = 2'd0;
      for (int c = 0; c < COLUMNS; c = c + 1) begin
        if (chosen[c]) begin
          bus_column[g] = c[1:0];
        end
      end
      drained = drained | chosen;
    end
  end

  wire [RECORD_BITS-1:0] bus_record [0:2];

  genvar bus;
  generate
    for (bus = 0; bus < 3; bus = bus + 1) begin : g_bus
      wgs_bank_select #(
        .WIDTH (RECORD_BITS),
        .COUNT (COLUMNS)
      ) u_select (
        .words (head_records),
        .index (bus_column[bus]),
        .word  (bus_record[bus])
      );

      assign {bus_sram[bus*3 +: 3], bus_row[bus*ROW_BITS +: ROW_BITS], bus_data[bus*PAYLOAD_BITS +: PAYLOAD_BITS]} = bus_record[bus];
    end
  endgenerate

  // RETIRE
  // Credits follow arrival order. At most three retire a cycle, so that three
  // entries and four dropped records still fit the 3-bit credit.
  reg [1:0] retire;
  reg [1:0] slot_column;
  reg       blocked;

  always @* begin
    retire = 2'd0;
    retired = '0;
    blocked = 1'b0;
    for (int j = 0; j < 3; j = j + 1) begin
      slot_column = oldest_column + j[1:0];
      if (!blocked && (finished_counts[slot_column*HELD_BITS +: HELD_BITS] != '0 || drained[slot_column])) begin
        retire = retire + 1'b1;
        retired[slot_column] = 1'b1;
      end else begin
        blocked = 1'b1;
      end
    end
  end

  // POINTERS
  always @(posedge clk) begin
    if (reset) begin
      write_column <= 2'd0;
      oldest_column <= 2'd0;
      credit <= 3'd0;
    end else begin
      write_column <= write_column + arrivals[1:0];
      oldest_column <= oldest_column + retire;
      credit <= {1'b0, retire} + lane_drops;
    end
  end

endmodule
