// ===========================================================================
// slice_requant_unit.v : one pipelined scale, bias, shift and clamp unit
// ===========================================================================

module slice_requant_unit (
  input  wire               clk,
  input  wire        [19:0] sum_save,
  input  wire        [19:0] sum_carry,
  input  wire signed [15:0] scale,
  input  wire signed [23:0] bias,
  input  wire        [4:0]  out_shift,
  output reg         [7:0]  result
);

  // =========================================================================
  // Prefix adder
  // =========================================================================

  // left + right + carry_in, with the carries from a Sklansky tree. Bits
  // above the width that a caller uses are left unread and fall away.
  function [39:0] prefix_sum;
    input [39:0] left;
    input [39:0] right;
    input        carry_in;
    reg   [39:0] generate_bits;
    reg   [39:0] propagate_bits;
    reg   [39:0] group_propagate;
    integer      level;
    integer      position;
    begin
      generate_bits    = left & right;
      propagate_bits   = left ^ right;
      generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
      group_propagate  = propagate_bits;
      for (level = 0; level < 6; level = level + 1)
        for (position = 0; position < 40; position = position + 1)
          if (((position >> level) & 1) == 1) begin
            generate_bits[position]   = generate_bits[position] | (group_propagate[position] & generate_bits[((position >> level) << level) - 1]);
            group_propagate[position] = group_propagate[position] & group_propagate[((position >> level) << level) - 1];
          end
      prefix_sum = propagate_bits ^ {generate_bits[38:0], carry_in};
    end
  endfunction

  // Three rows to two: sums in the low half, carries in the high half
  function [79:0] compress;
    input [39:0] row_a;
    input [39:0] row_b;
    input [39:0] row_c;
    begin
      compress[39:0]  = row_a ^ row_b ^ row_c;
      compress[79:40] = {(row_a[38:0] & row_b[38:0]) | (row_a[38:0] & row_c[38:0]) | (row_b[38:0] & row_c[38:0]), 1'b0};
    end
  endfunction

  // =========================================================================
  // Sum resolved in three parts of 7, 7 and 6 bits
  // =========================================================================

  reg [19:0] save_operand;
  reg [19:0] carry_operand;

  always @(posedge clk) begin
    save_operand  <= sum_save;
    carry_operand <= sum_carry;
  end

  reg [7:0]  resolve_low;
  reg [12:0] save_upper;
  reg [12:0] carry_upper;

  always @(posedge clk) begin
    resolve_low <= {1'b0, save_operand[6:0]} + {1'b0, carry_operand[6:0]};
    save_upper  <= save_operand[19:7];
    carry_upper <= carry_operand[19:7];
  end

  reg [6:0] resolved_low;
  reg [7:0] resolve_middle;
  reg [5:0] save_top;
  reg [5:0] carry_top;

  always @(posedge clk) begin
    resolved_low   <= resolve_low[6:0];
    resolve_middle <= {1'b0, save_upper[6:0]} + {1'b0, carry_upper[6:0]} + {7'd0, resolve_low[7]};
    save_top       <= save_upper[12:7];
    carry_top      <= carry_upper[12:7];
  end

  wire [5:0] resolved_top = save_top + carry_top + {5'd0, resolve_middle[7]};

  // =========================================================================
  // Operands
  // =========================================================================

  // Sum and scale are held twice, to halve the load on each bit: the sum
  // for nibbles 0 and 1 and for 2 and 3, the scale for each half of a row
  reg [19:0] sum_operand;
  reg [19:0] sum_copy;
  reg [15:0] scale_low_rows;
  reg [15:0] scale_high_rows;
  reg [23:0] bias_operand;

  always @(posedge clk) begin
    sum_operand     <= {resolved_top, resolve_middle[6:0], resolved_low};
    sum_copy        <= {resolved_top, resolve_middle[6:0], resolved_low};
    scale_low_rows  <= scale;
    scale_high_rows <= scale;
    bias_operand    <= bias;
  end

  // =========================================================================
  // Partial products, one per scale nibble
  // =========================================================================

  wire [39:0] sum_wide  = {{20{sum_operand[19]}}, sum_operand};
  wire [39:0] copy_wide = {{20{sum_copy[19]}}, sum_copy};

  // The top bit of nibble 3 weighs -8, so its row is inverted and the carry
  // adds 1
  wire [23:0] partial_total [0:3];

  genvar nibble;
  generate
    for (nibble = 0; nibble < 4; nibble = nibble + 1) begin : g_nibble
      wire [3:0]  low_digits  = scale_low_rows[4*nibble +: 4];
      wire [3:0]  high_digits = scale_high_rows[4*nibble +: 4];
      wire        signed_top  = (nibble == 3);
      wire [39:0] mask0 = {{28{high_digits[0]}}, {12{low_digits[0]}}};
      wire [39:0] mask1 = {{28{high_digits[1]}}, {12{low_digits[1]}}};
      wire [39:0] mask2 = {{28{high_digits[2]}}, {12{low_digits[2]}}};
      wire [39:0] mask3 = {{28{high_digits[3]}}, {12{low_digits[3]}}};
      wire [39:0] source = (nibble < 2) ? sum_wide : copy_wide;
      wire [39:0] row0   = (source << 0) & mask0;
      wire [39:0] row1   = (source << 1) & mask1;
      wire [39:0] row2   = (source << 2) & mask2;
      wire [39:0] row3   = signed_top ? ~((source << 3) & mask3) : ((source << 3) & mask3);
      wire [79:0] first_rows  = compress(row0, row1, row2);
      wire [79:0] second_rows = compress(first_rows[39:0], first_rows[79:40], row3);
      wire [15:0] unused_bits;

      assign {unused_bits, partial_total[nibble]} = prefix_sum(second_rows[39:0], second_rows[79:40], signed_top);
    end
  endgenerate

  reg [23:0] partial [0:3];
  reg [23:0] bias_stage;

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1)
      partial[index] <= partial_total[index];
    bias_stage <= bias_operand;
  end

  // =========================================================================
  // Byte sums, bias added to the low one
  // =========================================================================

  wire [39:0] partial0_wide = {{16{partial[0][23]}}, partial[0]};
  wire [39:0] partial1_wide = {{12{partial[1][23]}}, partial[1], 4'd0};
  wire [39:0] partial2_wide = {{16{partial[2][23]}}, partial[2]};
  wire [39:0] partial3_wide = {{12{partial[3][23]}}, partial[3], 4'd0};
  wire [39:0] bias_wide     = {{16{bias_stage[23]}}, bias_stage};

  wire [79:0] low_rows = compress(partial0_wide, partial1_wide, bias_wide);

  wire [9:0]  unused_low;
  wire [29:0] low_total;
  wire [9:0]  unused_high;
  wire [29:0] high_total;

  assign {unused_low, low_total}   = prefix_sum(low_rows[39:0], low_rows[79:40], 1'b0);
  assign {unused_high, high_total} = prefix_sum(partial2_wide, partial3_wide, 1'b0);

  reg [29:0] low_byte_sum;
  reg [29:0] high_byte_sum;

  always @(posedge clk) begin
    low_byte_sum  <= low_total;
    high_byte_sum <= high_total;
  end

  // =========================================================================
  // Product plus bias
  // =========================================================================

  wire [39:0] low_wide  = {{10{low_byte_sum[29]}}, low_byte_sum};
  wire [39:0] high_wide = {{2{high_byte_sum[29]}}, high_byte_sum, 8'd0};

  wire [2:0]  unused_biased;
  wire [36:0] biased_total;

  assign {unused_biased, biased_total} = prefix_sum(high_wide, low_wide, 1'b0);

  reg signed [36:0] biased;

  always @(posedge clk)
    biased <= biased_total;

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
