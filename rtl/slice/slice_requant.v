// ===========================================================================
// slice_requant.v : capture register and four shared requant units
// ===========================================================================

module slice_requant (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire          capture_strobe,
  input  wire          capture_half,
  input  wire          capture_last,
  input  wire [1279:0] sums,

  input  wire [1023:0] scale_flat,
  input  wire [1535:0] bias_flat,
  input  wire [4:0]    out_shift,

  output wire          result_valid,
  output wire [2:0]    result_index,
  output wire          result_half,
  output wire          result_end,
  output wire [31:0]   results,

  output wire          busy
);

  localparam DEPTH = 8;

  // =========================================================================
  // Feed sequence, eight steps of four channels
  // =========================================================================

  reg       feed_active;
  reg [2:0] feed_index;
  reg       feed_half;
  reg       feed_last;

  always @(posedge clk) begin
    if (reset) begin
      feed_active <= 1'b0;
      feed_index  <= 3'd0;
    end else if (capture_strobe) begin
      feed_active <= 1'b1;
      feed_index  <= 3'd0;
    end else if (feed_active) begin
      feed_index <= feed_index + 3'd1;
      if (feed_index == 3'd7)
        feed_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (capture_strobe) begin
      feed_half <= capture_half;
      feed_last <= capture_last && capture_half;
    end
  end

  // =========================================================================
  // Pipeline tags
  // =========================================================================

  reg [DEPTH-1:0] tag_valid;
  reg [2:0]       tag_index [0:DEPTH-1];
  reg [DEPTH-1:0] tag_half;
  reg [DEPTH-1:0] tag_end;

  integer stage;

  always @(posedge clk) begin
    if (reset)
      tag_valid <= {DEPTH{1'b0}};
    else
      tag_valid <= {tag_valid[DEPTH-2:0], feed_active};
  end

  always @(posedge clk) begin
    tag_index[0] <= feed_index;
    tag_half[0]  <= feed_half;
    tag_end[0]   <= feed_last && (feed_index == 3'd7);
    for (stage = 1; stage < DEPTH; stage = stage + 1) begin
      tag_index[stage] <= tag_index[stage - 1];
      tag_half[stage]  <= tag_half[stage - 1];
      tag_end[stage]   <= tag_end[stage - 1];
    end
  end

  assign result_valid = tag_valid[DEPTH-1];
  assign result_index = tag_index[DEPTH-1];
  assign result_half  = tag_half[DEPTH-1];
  assign result_end   = tag_end[DEPTH-1];

  // =========================================================================
  // Capture register and units
  // =========================================================================

  wire requant_clk;

  pfn_clock_gate u_gate (
    .clk     (clk),
    .en      (feed_active || (|tag_valid[DEPTH-2:0]) || reset),
    .test_en (scan_en),
    .gclk    (requant_clk)
  );

  wire capture_clk;

  pfn_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture_strobe || reset),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  // Each entry is a save word and a carry word, which the units add
  reg [1279:0] capture;

  always @(posedge capture_clk)
    capture <= sums;

  // Unit u takes capture entries 8u to 8u+7, which are channels 16u to 16u+15.
  // The sum is resolved in three stages first, so the scale and bias are
  // picked by the tag of the third.
  wire [3:0] channel_offset = {tag_index[2], tag_half[2]};

  genvar unit;
  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
      wire [4:0]  entry      = {unit[1:0], feed_index};
      wire [39:0] unit_sum   = capture[40*entry +: 40];
      wire [15:0] unit_scale = scale_flat[16*(16*unit + channel_offset) +: 16];
      wire [23:0] unit_bias  = bias_flat[24*(16*unit + channel_offset) +: 24];

      slice_requant_unit u_unit (
        .clk       (requant_clk),
        .sum_save  (unit_sum[19:0]),
        .sum_carry (unit_sum[39:20]),
        .scale     (unit_scale),
        .bias      (unit_bias),
        .out_shift (out_shift),
        .result    (results[8*unit +: 8])
      );
    end
  endgenerate

  assign busy = feed_active || (|tag_valid);

endmodule
