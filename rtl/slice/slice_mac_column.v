// ===========================================================================
// slice_mac_column.v : INT8 multiply and carry-save accumulate column
// ===========================================================================

module slice_mac_column #(
  parameter SUBCYCLES = 1
) (
  input  wire                      clk,
  input  wire                      sum_clk,
  input  wire [7:0]                weight,
  input  wire [11:0]               digits,
  input  wire                      first,
  output wire [40*SUBCYCLES-1:0]   sums
);

  // Three rows to two: sums in the low half, carries in the high half
  function [39:0] compress;
    input [19:0] row_a;
    input [19:0] row_b;
    input [19:0] row_c;
    begin
      compress[19:0]  = row_a ^ row_b ^ row_c;
      compress[39:20] = {(row_a[18:0] & row_b[18:0]) | (row_a[18:0] & row_c[18:0]) | (row_b[18:0] & row_c[18:0]), 1'b0};
    end
  endfunction

  // =========================================================================
  // Operands
  // =========================================================================

  // Each column holds its own copy of the feature digits, so the row
  // selects are not behind a broadcast buffer tree
  reg [7:0]  weight_operand;
  reg [11:0] digit_operand;

  always @(posedge clk) begin
    weight_operand <= weight;
    digit_operand  <= digits;
  end

  // =========================================================================
  // Booth rows, radix 4 on the feature
  // =========================================================================

  wire [19:0] weight_once  = {{12{weight_operand[7]}}, weight_operand};
  wire [19:0] weight_twice = {{11{weight_operand[7]}}, weight_operand, 1'b0};
  wire [3:0]  once         = digit_operand[3:0];
  wire [3:0]  twice        = digit_operand[7:4];
  wire [3:0]  negative     = digit_operand[11:8];

  // A negative digit adds the inverted row and a 1 at its weight
  wire [19:0] booth_row [0:3];

  genvar digit;
  generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : g_digit
      wire [19:0] magnitude = once[digit] ? weight_once : (twice[digit] ? weight_twice : 20'd0);

      assign booth_row[digit] = (magnitude ^ {20{negative[digit]}}) << (2 * digit);
    end
  endgenerate

  wire [19:0] negative_row = {13'd0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

  // =========================================================================
  // Carry-save accumulate
  // =========================================================================

  // Each slot holds a save word (low half) and a carry word (high half). No
  // carry runs along the word here, the reader adds the two.
  reg  [39:0] sum [0:SUBCYCLES-1];

  wire [39:0] sum_base = first ? 40'd0 : sum[0];

  // Seven rows to two in four levels
  wire [39:0] level1_a = compress(booth_row[0], booth_row[1], booth_row[2]);
  wire [39:0] level1_b = compress(booth_row[3], negative_row, sum_base[19:0]);
  wire [39:0] level2   = compress(level1_a[19:0], level1_a[39:20], level1_b[19:0]);
  wire [39:0] level3   = compress(level2[19:0], level2[39:20], level1_b[39:20]);
  wire [39:0] level4   = compress(level3[19:0], level3[39:20], sum_base[39:20]);

  // Accumulators rotate once per sub-cycle, so the head is always the current
  // one. Their clock runs only in cycles that accumulate.
  integer index;

  always @(posedge sum_clk) begin
    for (index = 0; index < SUBCYCLES - 1; index = index + 1)
      sum[index] <= sum[index + 1];
    sum[SUBCYCLES - 1] <= level4;
  end

  genvar slot;
  generate
    for (slot = 0; slot < SUBCYCLES; slot = slot + 1) begin : g_sum
      assign sums[40*slot +: 40] = sum[slot];
    end
  endgenerate

endmodule
