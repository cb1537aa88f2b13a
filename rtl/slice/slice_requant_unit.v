// ===========================================================================
// slice_requant_unit.v : one pipelined scale, bias, shift and clamp unit
// ===========================================================================

module slice_requant_unit (
  input  wire               clk,
  input  wire signed [19:0] sum,
  input  wire signed [15:0] scale,
  input  wire signed [23:0] bias,
  input  wire        [4:0]  out_shift,
  output reg         [7:0]  result
);

  // =========================================================================
  // Operands
  // =========================================================================

  reg signed [19:0] sum_operand;
  reg signed [15:0] scale_operand;
  reg signed [23:0] bias_operand;

  always @(posedge clk) begin
    sum_operand   <= sum;
    scale_operand <= scale;
    bias_operand  <= bias;
  end

  // =========================================================================
  // Partial products, one per scale byte
  // =========================================================================

  wire signed [8:0]  scale_low  = {1'b0, scale_operand[7:0]};
  wire signed [7:0]  scale_high = scale_operand[15:8];

  reg  signed [28:0] partial_low;
  reg  signed [27:0] partial_high;
  reg  signed [23:0] bias_stage;

  always @(posedge clk) begin
    partial_low  <= sum_operand * scale_low;
    partial_high <= sum_operand * scale_high;
    bias_stage   <= bias_operand;
  end

  // =========================================================================
  // Product plus bias
  // =========================================================================

  wire signed [36:0] low_wide  = {{8{partial_low[28]}}, partial_low};
  wire signed [36:0] high_wide = {{9{partial_high[27]}}, partial_high};
  wire signed [36:0] bias_wide = {{13{bias_stage[23]}}, bias_stage};

  reg  signed [36:0] biased;

  always @(posedge clk)
    biased <= (high_wide <<< 8) + low_wide + bias_wide;

  // =========================================================================
  // Shift and clamp to 0..127
  // =========================================================================

  wire signed [36:0] shifted   = biased >>> out_shift;
  wire               negative  = shifted[36];
  wire               saturated = |shifted[35:7];

  always @(posedge clk) begin
    if (negative)
      result <= 8'd0;
    else if (saturated)
      result <= 8'd127;
    else
      result <= {1'b0, shifted[6:0]};
  end

endmodule
