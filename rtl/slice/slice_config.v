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

  // A low half is staged in row 32 + t of the weight memory. The high half
  // reads it back and stores the word in the next cycle, in which the top
  // sends no configuration word. Staging in the memory keeps every word's
  // low half without a register file of 20 words.
  reg  [127:0] weight_high;
  reg          store;
  reg  [4:0]   store_word;

  wire weight_range = (address < 8'h28);
  wire low_write    = write && weight_range && !address[0];
  wire high_write   = write && weight_range && address[0];

  always @(posedge clk) begin
    if (high_write) begin
      weight_high <= data;
      store_word  <= address[5:1];
    end
  end

  always @(posedge clk) begin
    if (reset)
      store <= 1'b0;
    else
      store <= high_write;
  end

  assign weight_enable  = low_write || high_write || store;
  assign weight_write   = low_write || store;
  assign weight_address = store ? {1'b0, store_word} : {1'b1, address[5:1]};
  assign weight_data    = {weight_high, store ? weight_staged : data};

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
