// Configuration bus master, main end of the register crossing and the drop registers.
module wgs_top_cfg
  import wgs_pkg::*;
(
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 ready,

  // CROSSING FROM REG_CLK
  input  wire                 cross_req,
  input  wire                 cross_write,
  input  wire [ADDR_BITS-1:0] cross_addr,
  input  wire [DATA_BITS-1:0] cross_wdata,
  output reg                  cross_ack,
  output reg  [DATA_BITS-1:0] cross_rdata,

  // CONFIGURATION BUS
  output reg                  cfg_valid,
  output reg                  node_valid,
  output reg                  cfg_write,
  output reg  [ADDR_BITS-1:0] cfg_addr,
  output reg  [DATA_BITS-1:0] cfg_wdata,
  input  wire                 resv_ack,
  input  wire [DATA_BITS-1:0] resv_rdata,

  // INGRESS DROPS
  input  wire [LANES-1:0]     parity_drop,
  input  wire [LANES-1:0]     invalid_drop
);

  localparam [ADDR_BITS-1:0] STATUS        = 12'h010;
  localparam [ADDR_BITS-1:0] PARITY_DROPS  = 12'h011;
  localparam [ADDR_BITS-1:0] INVALID_DROPS = 12'h012;
  localparam [ADDR_BITS-1:0] RESV_FIRST    = 12'h020;
  localparam [ADDR_BITS-1:0] RESV_LAST     = 12'h2FF;

  wire request;
  reg  busy;      // an access is on the bus or waiting for u_resv
  reg  current;   // the request that started it is still up
  reg  done;      // answered, until the request falls

  reg  [1:0]           status;
  reg  [15:0]          parity_count;
  reg  [15:0]          invalid_count;
  reg  [DATA_BITS-1:0] own_rdata;

  // REQUEST SYNCHRONIZER
  // The synchronizer and done follow the request alone and ignore the main reset, so that an
  // access answered just before a main reset is answered again afterwards, not performed again.
  wgs_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_req),
    .q     (request)
  );

  // ACCESS CONTROL
  // A main reset abandons an access that has not been answered, and the request, still up,
  // starts it again after the reset. An access whose request fell for a reg_rst_n is finished
  // on the bus but not acknowledged.
  wire in_resv = cfg_addr >= RESV_FIRST && cfg_addr <= RESV_LAST;
  wire start   = ready && request && !done && !busy;
  wire answer  = busy && (in_resv ? resv_ack : cfg_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      busy <= 1'b0;
      current <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      cfg_valid <= start;
      busy <= start || (busy && !answer);
      current <= start || (current && request);
      cross_ack <= ready && request && (done || (answer && current));
    end
  end

  // NODE WRITES TO THE BANKS
  // The banks take a node register write when u_resv answers it, because
  // u_resv may hold an enabling write and applies every node write in step with
  // the banks.
  always @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= answer && in_resv && cfg_write;
    end
  end

  always @(posedge clk) begin
    if (!request) begin
      done <= 1'b0;
    end else if (answer && current) begin
      done <= 1'b1;
    end
  end

  // BUS REGISTERS
  always @(posedge clk) begin
    if (start) begin
      cfg_write <= cross_write;
      cfg_addr <= cross_addr;
      cfg_wdata <= cross_wdata;
    end
  end

  // READ DATA
  always @* begin
    case (cfg_addr)
      STATUS:        own_rdata = {30'd0, status};
      PARITY_DROPS:  own_rdata = {16'd0, parity_count};
      INVALID_DROPS: own_rdata = {16'd0, invalid_count};
      default:       own_rdata = '0;
    endcase
  end

  always @(posedge clk) begin
    if (answer && current) begin
      if (cfg_write) begin
        cross_rdata <= '0;
      end else if (in_resv) begin
        cross_rdata <= resv_rdata;
      end else begin
        cross_rdata <= own_rdata;
      end
    end
  end

  // STATUS
  // A drop in the cycle of a clearing write keeps its flag set.
  wire       status_write = cfg_valid && cfg_write && cfg_addr == STATUS;
  wire [1:0] status_clear = status_write ? cfg_wdata[1:0] : 2'b00;
  wire [1:0] status_set   = {|invalid_drop, |parity_drop};

  always @(posedge clk) begin
    if (!rst_n) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // DROP COUNTERS
  wire [2:0] parity_new = {2'b00, parity_drop[0]}
                        + {2'b00, parity_drop[1]}
                        + {2'b00, parity_drop[2]}
                        + {2'b00, parity_drop[3]};

  wire [2:0] invalid_new = {2'b00, invalid_drop[0]}
                         + {2'b00, invalid_drop[1]}
                         + {2'b00, invalid_drop[2]}
                         + {2'b00, invalid_drop[3]};

  wire [16:0] parity_sum  = {1'b0, parity_count} + {14'd0, parity_new};
  wire [16:0] invalid_sum = {1'b0, invalid_count} + {14'd0, invalid_new};

  always @(posedge clk) begin
    if (!rst_n) begin
      parity_count <= 16'd0;
      invalid_count <= 16'd0;
    end else begin
      parity_count <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
      invalid_count <= invalid_sum[16] ? 16'hFFFF : invalid_sum[15:0];
    end
  end

endmodule
