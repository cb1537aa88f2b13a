// ===========================================================================
// slice_mac_column.v : INT8 multiply and 20-bit accumulate column
// ===========================================================================

module slice_mac_column #(
  parameter SUBCYCLES = 1
) (
  input  wire                      clk,
  input  wire                      sum_clk,
  input  wire [7:0]                weight,
  input  wire [7:0]                feature,
  input  wire                      first,
  output wire [20*SUBCYCLES-1:0]   sums
);

  reg signed [7:0]  weight_operand;
  reg signed [15:0] product;
  reg        [19:0] sum [0:SUBCYCLES-1];

  wire signed [7:0] feature_operand = feature;

  // Operand and product registers
  always @(posedge clk) begin
    weight_operand <= weight;
    product        <= weight_operand * feature_operand;
  end

  // Accumulators rotate once per sub-cycle, so the head is always the current
  // one. Their clock runs only in cycles that accumulate.
  wire [19:0] product_wide = {{4{product[15]}}, product};
  wire [19:0] sum_next     = first ? product_wide : sum[0] + product_wide;

  integer index;

  always @(posedge sum_clk) begin
    for (index = 0; index < SUBCYCLES - 1; index = index + 1)
      sum[index] <= sum[index + 1];
    sum[SUBCYCLES - 1] <= sum_next;
  end

  genvar slot;
  generate
    for (slot = 0; slot < SUBCYCLES; slot = slot + 1) begin : g_sum
      assign sums[20*slot +: 20] = sum[slot];
    end
  endgenerate

endmodule
