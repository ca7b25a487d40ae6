// Register port on reg_clk, with ID and SCRATCH and the request end of the crossing to clk.
module wgs_regif
  import wgs_pkg::*;
(
  input  wire                 reg_clk,
  input  wire                 rst_n,
  input  wire                 main_rst_n,   // rst_n synchronized to reg_clk

  // REGISTER PORT
  input  wire                 reg_req,
  input  wire                 reg_write,
  input  wire [ADDR_BITS-1:0] reg_addr,
  input  wire [DATA_BITS-1:0] reg_wdata,
  output reg                  reg_ack,
  output reg  [DATA_BITS-1:0] reg_rdata,

  // CROSSING TO CLK
  output reg                  cross_req,
  output reg                  cross_write,
  output reg  [ADDR_BITS-1:0] cross_addr,
  output reg  [DATA_BITS-1:0] cross_wdata,
  input  wire                 cross_ack,
  input  wire [DATA_BITS-1:0] cross_rdata
);

  localparam [DATA_BITS-1:0] BLOCK_ID = 32'h5747_5301;

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] LOCAL = 2'd1;
  localparam [1:0] QUEUE = 2'd2;
  localparam [1:0] CROSS = 2'd3;

  reg  [1:0]           state;
  reg                  armed;     // reg_req has been low since the last acknowledge
  reg                  orphan;    // the requester was reset, so the answer is dropped
  reg  [DATA_BITS-1:0] scratch;
  wire                 acknowledged;

  wire take     = rst_n && state == IDLE && reg_req && armed;
  wire is_local = reg_addr[ADDR_BITS-1:1] == '0;

  // ACKNOWLEDGE SYNCHRONIZER
  // Not reset, so that after a reg_rst_n it still shows an acknowledge that is up.
  wgs_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (acknowledged)
  );

  // HELD REQUEST
  // These hold still from the request edge until the next request is taken. The main side
  // loads them once, after it has seen cross_req rise.
  always @(posedge reg_clk) begin
    if (take) begin
      cross_write <= reg_write;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  // A new crossing starts only while the acknowledge is low, which also covers an access that
  // the main side is still answering after a reg_rst_n. The acknowledge of the previous access
  // has fallen by the earliest cycle of a new request, so a request normally crosses in the
  // cycle it is taken.
  //
  // A reg_rst_n alone keeps a taken access in QUEUE or CROSS, so that it still crosses exactly
  // once, and drops its answer. Only a reset of both domains clears it, because the held
  // request is random at power-on and must not be sent.
  wire clear = !rst_n && !main_rst_n;

  always @(posedge reg_clk) begin
    if (clear) begin
      state <= IDLE;
      armed <= 1'b1;
      orphan <= 1'b0;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;

      if (!reg_req || !rst_n) begin
        armed <= 1'b1;
      end

      if (!rst_n && (state == QUEUE || state == CROSS)) begin
        orphan <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            armed <= 1'b0;
            if (is_local) begin
              state <= LOCAL;
            end else if (!acknowledged) begin
              cross_req <= 1'b1;
              state <= CROSS;
            end else begin
              state <= QUEUE;
            end
          end
        end

        LOCAL: begin
          reg_ack <= 1'b1;
          if (cross_write) begin
            reg_rdata <= '0;
          end else if (cross_addr[0]) begin
            reg_rdata <= scratch;
          end else begin
            reg_rdata <= BLOCK_ID;
          end
          state <= IDLE;
        end

        QUEUE: begin
          if (!acknowledged) begin
            cross_req <= 1'b1;
            state <= CROSS;
          end
        end

        default: begin
          if (acknowledged) begin
            if (!orphan) begin
              reg_ack <= 1'b1;
              reg_rdata <= cross_rdata;
            end
            orphan <= 1'b0;
            cross_req <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      // no answer while the register domain is in reset
      if (!rst_n) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // SCRATCH
  always @(posedge reg_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (state == LOCAL && cross_write && cross_addr[0]) begin
      scratch <= cross_wdata;
    end
  end

endmodule
