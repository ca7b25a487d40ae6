// Room slack of each bank's write credits in the steering, by the count of credits returned.
module steer_credit_slack
  import wgs_pkg::*;
(
  input wire        clk,
  input wire        ready,
  input wire        se_ready,
  input wire [11:0] wr_credit,
  input wire [15:0] bound_mask,
  input wire [6:0]  kept0,
  input wire [6:0]  kept1,
  input wire [6:0]  kept2,
  input wire [6:0]  kept3
);

  localparam int BANKS = 4;

  wire [6:0] kept [0:BANKS-1];

  assign kept[0] = kept0;
  assign kept[1] = kept1;
  assign kept[2] = kept2;
  assign kept[3] = kept3;

  int     least [0:BANKS-1][0:7];
  longint cycles [0:BANKS-1][0:7];

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int back = 0; back < 8; back++) begin
        least[bank][back] = 999;
        cycles[bank][back] = 0;
      end
    end
  end

  // Slack is kept + returned - threshold - bound, and room is high when it is 0 or more.
  always @(posedge clk) begin
    if (ready) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int back;
        int slack;
        back = wr_credit[3*bank +: 3];
        slack = int'(kept[bank]) + back - (se_ready ? 8 : 4) - $countones(bound_mask[4*bank +: 4]);
        cycles[bank][back]++;
        if (slack < least[bank][back]) least[bank][back] = slack;
        if (back >= 4) begin
          $display("PROBE cycle %0t bank %0d returned %0d kept %0d se_ready %0d bound %0d slack %0d", $time, bank,
                   back, kept[bank], se_ready, $countones(bound_mask[4*bank +: 4]), slack);
        end
      end
    end
  end

  final begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int back = 0; back < 8; back++) begin
        if (cycles[bank][back] > 0) begin
          $display("PROBE bank %0d returned %0d cycles %0d least slack %0d", bank, back, cycles[bank][back],
                   least[bank][back]);
        end
      end
    end
  end

endmodule

bind wgs_top_steer steer_credit_slack u_credit_slack (
  .clk        (clk),
  .ready      (ready),
  .se_ready   (se_ready),
  .wr_credit  (wr_credit),
  .bound_mask (bound_mask),
  .kept0      (g_credit[0].kept),
  .kept1      (g_credit[1].kept),
  .kept2      (g_credit[2].kept),
  .kept3      (g_credit[3].kept)
);
