// Read-out bookkeeping that returns each node's slots to free in record order.
module wgs_resv_release
  import wgs_pkg::*;
(
  input  wire                        clk,
  input  wire                        reset,
  input  wire                        scan_en,
  input  wire [LANES-1:0]            rel_valid,
  input  wire [LANES*NODE_BITS-1:0]  rel_node,
  input  wire [NODES-1:0]            clear,
  output wire [NODES-1:0][2:0]       returns
);

  // A bank reads at most CMD_DEPTH commands of 16 records ahead of a late bank.
  localparam int PENDING_BITS = $clog2(CMD_DEPTH * 16 + 1);

  genvar node;

  for (node = 0; node < NODES; node++) begin : g_node
    reg  [LANES-1:0][PENDING_BITS-1:0] pending;
    reg  [1:0]                         oldest;
    wire [LANES-1:0]                   read_hit;
    wire [LANES-1:0]                   waiting;
    reg  [LANES-1:0]                   in_order;
    reg  [LANES-1:0]                   run;
    reg  [LANES-1:0]                   bank_return;
    wire                               gated_clk;

    // READS AND WAITING RECORDS
    for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
      assign read_hit[bank] = rel_valid[bank] && rel_node[bank*NODE_BITS +: NODE_BITS] == NODE_BITS'(node);
      assign waiting[bank]  = pending[bank] != '0;
    end

    // RUN FROM THE OLDEST BANK
    always @* begin
      for (int step = 0; step < LANES; step++) begin
        in_order[step] = waiting[2'(oldest + 2'(step))];
      end
      run[0] = in_order[0];
      for (int step = 1; step < LANES; step++) begin
        run[step] = run[step-1] && in_order[step];
      end
      for (int bank = 0; bank < LANES; bank++) begin
        bank_return[bank] = run[2'(2'(bank) - oldest)];
      end
    end

    // Returns leave through a register on the free-running clock, so that the
    // ledger takes them from flops and the register clears itself after a run.
    reg [2:0] returned;

    always @(posedge clk) begin
      if (reset || clear[node]) begin
        returned <= '0;
      end else begin
        returned <= 3'(run[0]) + 3'(run[1]) + 3'(run[2]) + 3'(run[3]);
      end
    end

    assign returns[node] = returned;

    // COUNTERS
    wgs_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear[node] || read_hit != '0 || waiting != '0),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
      if (reset || clear[node]) begin
        pending <= '0;
        oldest  <= 2'(node);
      end else begin
        for (int bank = 0; bank < LANES; bank++) begin
          pending[bank] <= pending[bank] + PENDING_BITS'(read_hit[bank]) - PENDING_BITS'(bank_return[bank]);
        end
        oldest <= oldest + 2'(run[0]) + 2'(run[1]) + 2'(run[2]) + 2'(run[3]);
      end
    end
  end

endmodule
