// Decoded AND-OR selection of one of COUNT words by its index.
module wgs_bank_select #(
  parameter int WIDTH      = 1,
  parameter int COUNT      = 2,
  parameter int INDEX_BITS = $clog2(COUNT)
) (
  input  wire [COUNT*WIDTH-1:0] words,
  input  wire [INDEX_BITS-1:0]  index,
  output reg  [WIDTH-1:0]       word
);

  // The library has no multiplexer cell. A decoded select maps onto AOI22 and
  // AOI222 gates at about one cell per input, half the cost of a 2:1 tree.
  always @* begin
    word = '0;
    for (int i = 0; i < COUNT; i = i + 1) begin
      word = word | (words[i*WIDTH +: WIDTH] & {WIDTH{index == i[INDEX_BITS-1:0]}});
    end
  end

endmodule
