// ===========================================================================
// slice_feature.v : ten INT8 features per point
// ===========================================================================

module slice_feature (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         entry_valid,
  input  wire [1:0]   entry_kind,
  input  wire [127:0] entry_data,
  output wire         entry_pop,

  input  wire [39:0]  shifts,
  input  wire [79:0]  offsets,
  input  wire [15:0]  origin_x,
  input  wire [15:0]  origin_y,
  input  wire [15:0]  pitch,

  input  wire         event_ready,
  output wire         event_push,
  output wire         event_close,
  output wire [5:0]   event_cell,

  output reg          point_valid,
  output reg  [79:0]  point_features,
  output reg          point_last,
  input  wire         point_take,

  output wire         busy
);

  localparam KIND_HEADER = 2'd0;
  localparam KIND_PAIR   = 2'd1;
  localparam KIND_CLOSE  = 2'd2;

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

  // =========================================================================
  // Entry acceptance
  // =========================================================================

  reg  [3:0]  multiply_count;
  reg  [1:0]  pair_left;
  reg         diff_valid;

  wire header = (entry_kind == KIND_HEADER);
  wire pair   = (entry_kind == KIND_PAIR);
  wire close  = (entry_kind == KIND_CLOSE);

  wire ordered_ready = event_ready && (multiply_count == 4'd0) && !diff_valid;

  assign entry_pop   = entry_valid && (pair_left == 2'd0) && (ordered_ready || !(header || close));
  assign event_push  = entry_pop && (header || close);
  assign event_close = close;
  assign event_cell  = entry_data[29:24];

  wire accept_header = entry_pop && header;
  wire accept_pair   = entry_pop && pair;

  // =========================================================================
  // Chunk fields and cell centre
  // =========================================================================

  reg  [5:0]  chunk_left;
  reg  [15:0] mean_x;
  reg  [15:0] mean_y;
  reg  [15:0] mean_z;
  reg  [15:0] centre_x;
  reg  [15:0] centre_y;
  reg  [8:0]  factor_x;
  reg  [8:0]  factor_y;
  reg  [15:0] addend;
  reg         carry_x;
  reg         carry_y;

  // centre = origin + {tile, cell bits} * pitch, one factor bit a cycle. The
  // bytes add apart with the carry registered between them, and a tenth
  // cycle adds the last carry.
  always @(posedge clk) begin
    if (reset) begin
      multiply_count <= 4'd0;
    end else if (accept_header) begin
      multiply_count <= 4'd10;
    end else if (multiply_count != 4'd0) begin
      multiply_count <= multiply_count - 4'd1;
    end
  end

  wire [15:0] term_x = factor_x[0] ? addend : 16'd0;
  wire [15:0] term_y = factor_y[0] ? addend : 16'd0;
  wire [8:0]  low_x  = {1'b0, centre_x[7:0]} + {1'b0, term_x[7:0]};
  wire [8:0]  low_y  = {1'b0, centre_y[7:0]} + {1'b0, term_y[7:0]};
  wire [7:0]  high_x = centre_x[15:8] + term_x[15:8] + {7'd0, carry_x};
  wire [7:0]  high_y = centre_y[15:8] + term_y[15:8] + {7'd0, carry_y};

  always @(posedge clk) begin
    if (accept_header) begin
      mean_x   <= entry_data[63:48];
      mean_y   <= entry_data[79:64];
      mean_z   <= entry_data[95:80];
      centre_x <= origin_x;
      centre_y <= origin_y;
      factor_x <= {entry_data[13:8], entry_data[26:24]};
      factor_y <= {entry_data[19:14], entry_data[29:27]};
      addend   <= pitch;
      carry_x  <= 1'b0;
      carry_y  <= 1'b0;
    end else if (multiply_count != 4'd0) begin
      centre_x <= {high_x, low_x[7:0]};
      centre_y <= {high_y, low_y[7:0]};
      carry_x  <= low_x[8];
      carry_y  <= low_y[8];
      factor_x <= factor_x >> 1;
      factor_y <= factor_y >> 1;
      addend   <= addend << 1;
    end
  end

  // =========================================================================
  // Point pair
  // =========================================================================

  reg  [127:0] pair_data;

  wire diff_move  = diff_valid && (!point_valid || point_take);
  wire diff_issue = (pair_left != 2'd0) && (multiply_count == 4'd0) && (!diff_valid || diff_move);

  always @(posedge clk) begin
    if (reset) begin
      pair_left  <= 2'd0;
      chunk_left <= 6'd0;
    end else if (accept_header) begin
      chunk_left <= entry_data[37:32];
    end else if (accept_pair) begin
      if (chunk_left >= 6'd2)
        pair_left <= 2'd2;
      else
        pair_left <= chunk_left[1:0];
    end else if (diff_issue) begin
      pair_left  <= pair_left - 2'd1;
      chunk_left <= chunk_left - 6'd1;
    end
  end

  wire pair_clk;

  pfn_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (accept_pair || diff_issue || reset),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  // The upper point moves down after the first issue, so the differences
  // always take the low half
  always @(posedge pair_clk) begin
    if (accept_pair)
      pair_data <= entry_data;
    else
      pair_data[63:0] <= pair_data[127:64];
  end

  // =========================================================================
  // Differences in 17 bits
  // =========================================================================

  wire [63:0] point = pair_data[63:0];

  wire [16:0] operand_a [0:9];
  wire [16:0] operand_b [0:9];

  assign operand_a[0] = {point[15], point[15:0]};
  assign operand_a[1] = {point[31], point[31:16]};
  assign operand_a[2] = {point[47], point[47:32]};
  assign operand_a[3] = {9'd0, point[55:48]};
  assign operand_a[4] = {9'd0, point[63:56]};
  assign operand_a[5] = {point[15], point[15:0]};
  assign operand_a[6] = {point[31], point[31:16]};
  assign operand_a[7] = {point[47], point[47:32]};
  assign operand_a[8] = {point[15], point[15:0]};
  assign operand_a[9] = {point[31], point[31:16]};

  assign operand_b[0] = {offsets[15], offsets[15:0]};
  assign operand_b[1] = {offsets[31], offsets[31:16]};
  assign operand_b[2] = {offsets[47], offsets[47:32]};
  assign operand_b[3] = {offsets[63], offsets[63:48]};
  assign operand_b[4] = {offsets[79], offsets[79:64]};
  assign operand_b[5] = {mean_x[15], mean_x};
  assign operand_b[6] = {mean_y[15], mean_y};
  assign operand_b[7] = {mean_z[15], mean_z};
  assign operand_b[8] = {centre_x[15], centre_x};
  assign operand_b[9] = {centre_y[15], centre_y};

  reg [16:0] difference [0:9];
  reg        diff_last;

  always @(posedge clk) begin
    if (reset)
      diff_valid <= 1'b0;
    else if (diff_issue)
      diff_valid <= 1'b1;
    else if (diff_move)
      diff_valid <= 1'b0;
  end

  wire diff_clk;

  pfn_clock_gate u_diff_gate (
    .clk     (clk),
    .en      (diff_issue || reset),
    .test_en (scan_en),
    .gclk    (diff_clk)
  );

  wire [16:0] lane_difference [0:9];

  genvar lane;
  generate
    for (lane = 0; lane < 10; lane = lane + 1) begin : g_lane
      wire [22:0] unused_bits;

      assign {unused_bits, lane_difference[lane]} = prefix_sum({23'd0, operand_a[lane]}, {23'd0, ~operand_b[lane]}, 1'b1);
    end
  endgenerate

  integer index;

  always @(posedge diff_clk) begin
    for (index = 0; index < 10; index = index + 1)
      difference[index] <= lane_difference[index];
    diff_last <= (chunk_left == 6'd1);
  end

  // =========================================================================
  // Shift and clamp to INT8
  // =========================================================================

  wire [79:0] clamped;

  genvar feature;
  generate
    for (feature = 0; feature < 10; feature = feature + 1) begin : g_feature
      wire signed [16:0] shifted = $signed(difference[feature]) >>> shifts[4*feature +: 4];
      wire               low     = shifted < -17'sd128;
      wire               high    = shifted > 17'sd127;
      assign clamped[8*feature +: 8] = low ? 8'h80 : (high ? 8'h7f : shifted[7:0]);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      point_valid <= 1'b0;
    else if (diff_move)
      point_valid <= 1'b1;
    else if (point_take)
      point_valid <= 1'b0;
  end

  wire point_clk;

  pfn_clock_gate u_point_gate (
    .clk     (clk),
    .en      (diff_move || reset),
    .test_en (scan_en),
    .gclk    (point_clk)
  );

  always @(posedge point_clk) begin
    point_features <= clamped;
    point_last     <= diff_last;
  end

  assign busy = entry_valid || (multiply_count != 4'd0) || (pair_left != 2'd0) || diff_valid || point_valid;

endmodule
