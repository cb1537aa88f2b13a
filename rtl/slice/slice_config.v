// ===========================================================================
// slice_config.v : configuration registers and weight word staging
// ===========================================================================

module slice_config (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire          write,
  input  wire [7:0]    address,
  input  wire [127:0]  data,

  output wire          weight_enable,
  output wire          weight_write,
  output wire [5:0]    weight_address,
  output wire [255:0]  weight_data,
  input  wire [127:0]  weight_staged,

  output wire [1535:0] bias_flat,
  output wire [1023:0] scale_flat,
  output reg  [39:0]   shifts,
  output reg  [4:0]    out_shift,
  output reg  [79:0]   offsets,
  output reg  [15:0]   origin_x,
  output reg  [15:0]   origin_y,
  output reg  [15:0]   pitch
);

  // =========================================================================
  // Weight words, stored when the high half arrives
  // =========================================================================

  // Each half is written into the weight memory in the cycle after it
  // arrives, in which the top sends no configuration word. A low half goes
  // into the upper bits of row 32 + t, where the high half reads it back
  // as it arrives, so every word keeps its own low half without a register
  // file of 20 words.
  reg  [127:0] weight_half;
  reg  [5:0]   weight_row;
  reg          weight_pending;
  wire         half_clk;

  wire weight_range = (address < 8'h28);
  wire half_write   = write && weight_range;
  wire high_write   = half_write && address[0];

  pfn_clock_gate u_half_gate (
    .clk     (clk),
    .en      (half_write),
    .test_en (scan_en),
    .gclk    (half_clk)
  );

  always @(posedge half_clk) begin
    weight_half <= data;
    weight_row  <= {!address[0], address[5:1]};
  end

  always @(posedge clk) begin
    if (reset)
      weight_pending <= 1'b0;
    else
      weight_pending <= half_write;
  end

  assign weight_enable  = weight_pending || high_write;
  assign weight_write   = weight_pending;
  assign weight_address = weight_pending ? weight_row : {1'b1, address[5:1]};
  assign weight_data    = {weight_half, weight_staged};

  // =========================================================================
  // Bias and scale, one clock gate per word
  // =========================================================================

  genvar word;
  genvar lane;
  generate
    for (word = 0; word < 16; word = word + 1) begin : g_bias
      wire       bias_clk;
      wire       hit = write && (address == 8'h40 + word);
      reg [95:0] value;

      pfn_clock_gate u_gate (
        .clk     (clk),
        .en      (hit || reset),
        .test_en (scan_en),
        .gclk    (bias_clk)
      );

      always @(posedge bias_clk) begin
        if (reset)
          value <= 96'd0;
        else
          value <= {data[119:96], data[87:64], data[55:32], data[23:0]};
      end

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        assign bias_flat[24*(4*word + lane) +: 24] = value[24*lane +: 24];
      end
    end

    for (word = 0; word < 8; word = word + 1) begin : g_scale
      wire        scale_clk;
      wire        hit = write && (address == 8'h50 + word);
      reg [127:0] value;

      pfn_clock_gate u_gate (
        .clk     (clk),
        .en      (hit || reset),
        .test_en (scan_en),
        .gclk    (scale_clk)
      );

      always @(posedge scale_clk) begin
        if (reset)
          value <= 128'd0;
        else
          value <= data;
      end

      assign scale_flat[128*word +: 128] = value;
    end
  endgenerate

  // =========================================================================
  // Shifts, offsets and cell centre
  // =========================================================================

  always @(posedge clk) begin
    if (reset) begin
      shifts    <= 40'd0;
      out_shift <= 5'd0;
      offsets   <= 80'd0;
      origin_x  <= 16'd0;
      origin_y  <= 16'd0;
      pitch     <= 16'd0;
    end else if (write) begin
      if (address == 8'h60) begin
        shifts    <= data[39:0];
        out_shift <= data[44:40];
      end
      if (address == 8'h61)
        offsets <= data[79:0];
      if (address == 8'h62) begin
        origin_x <= data[15:0];
        origin_y <= data[31:16];
        pitch    <= data[47:32];
      end
    end
  end

endmodule
