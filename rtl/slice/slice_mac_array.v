// ===========================================================================
// slice_mac_array.v : weight memory and MAC columns, one word a cycle
// ===========================================================================

module slice_mac_array #(
  parameter COLUMNS = 32
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         point_valid,
  input  wire [79:0]  point_features,
  input  wire         point_last,
  output wire         point_take,

  input  wire         config_enable,
  input  wire         config_write,
  input  wire [5:0]   config_address,
  input  wire [255:0] config_data,

  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [5:0]   bist_addr,
  input  wire         bist_data,
  output wire [255:0] weight_rdata,

  output wire         capture_strobe,
  output wire         capture_half,
  output wire         capture_last,
  output wire [1279:0] sums,

  output wire         busy
);

  localparam SUBCYCLES = (32 + COLUMNS - 1) / COLUMNS;
  localparam SUB_BITS  = (SUBCYCLES > 1) ? $clog2(SUBCYCLES) : 1;
  localparam GROUP     = 8;
  localparam GROUPS    = (COLUMNS + GROUP - 1) / GROUP;

  localparam integer        SUB_MAX  = SUBCYCLES - 1;
  localparam [SUB_BITS-1:0] LAST_SUB = SUB_MAX[SUB_BITS-1:0];

  // =========================================================================
  // Issue: one weight word address per sub-cycle
  // =========================================================================

  reg                 running;
  reg  [4:0]          word;
  reg  [SUB_BITS-1:0] sub;
  reg  [79:0]         ring;
  reg                 ring_last;

  wire last_sub  = (sub == LAST_SUB);
  wire point_end = running && last_sub && (word == 5'd19);

  assign point_take = point_valid && (!running || point_end);

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      word    <= 5'd0;
      sub     <= {SUB_BITS{1'b0}};
    end else if (point_take) begin
      running <= 1'b1;
      word    <= 5'd0;
      sub     <= {SUB_BITS{1'b0}};
    end else if (running) begin
      if (last_sub) begin
        sub <= {SUB_BITS{1'b0}};
        if (word == 5'd19) begin
          running <= 1'b0;
          word    <= 5'd0;
        end else begin
          word <= word + 5'd1;
        end
      end else begin
        sub <= sub + 1'b1;
      end
    end
  end

  // The ring turns one feature per word, so its low byte is feature[word mod 10]
  always @(posedge clk) begin
    if (point_take) begin
      ring      <= point_features;
      ring_last <= point_last;
    end else if (running && last_sub) begin
      ring <= {ring[7:0], ring[79:8]};
    end
  end

  // =========================================================================
  // Weight memory
  // =========================================================================

  wire       memory_ce      = config_enable || running;
  wire [5:0] memory_address = config_enable ? config_address : {1'b0, word};

  pfn_sram_64x256 u_weight (
    .clk       (clk),
    .ce        (memory_ce),
    .we        (config_write),
    .addr      (memory_address),
    .wdata     (config_data),
    .rdata     (weight_rdata),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // =========================================================================
  // Pipeline tags
  // =========================================================================

  reg                 tag1_valid;
  reg                 tag2_valid;
  reg                 tag3_valid;
  reg  [4:0]          tag1_word;
  reg  [4:0]          tag2_word;
  reg  [4:0]          tag3_word;
  reg  [SUB_BITS-1:0] tag1_sub;
  reg  [SUB_BITS-1:0] tag2_sub;
  reg  [SUB_BITS-1:0] tag3_sub;
  reg                 tag1_last;
  reg                 tag2_last;
  reg                 tag3_last;
  reg  [7:0]          tag1_feature;

  always @(posedge clk) begin
    if (reset) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
    end else begin
      tag1_valid <= running;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
    end
  end

  always @(posedge clk) begin
    tag1_word    <= word;
    tag1_sub     <= sub;
    tag1_last    <= ring_last;
    tag1_feature <= ring[7:0];

    tag2_word <= tag1_word;
    tag2_sub  <= tag1_sub;
    tag2_last <= tag1_last;

    tag3_word <= tag2_word;
    tag3_sub  <= tag2_sub;
    tag3_last <= tag2_last;
  end

  wire tag1_first = (tag1_word == 5'd0) || (tag1_word == 5'd10);

  // Radix-4 digits of the feature, {negative, twice, once} for digits 3 to 0
  wire [8:0]  digit_bits = {tag1_feature, 1'b0};
  wire [11:0] tag1_digits;

  genvar digit;
  generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : g_digit
      wire [2:0] bits = digit_bits[2*digit +: 3];

      assign tag1_digits[digit]     = bits[1] ^ bits[0];
      assign tag1_digits[4 + digit] = (bits == 3'b100) || (bits == 3'b011);
      assign tag1_digits[8 + digit] = bits[2];
    end
  endgenerate

  // =========================================================================
  // Column groups
  // =========================================================================

  wire operand_enable = tag1_valid || reset;
  wire sum_enable     = tag2_valid || reset;

  wire [40*SUBCYCLES*COLUMNS-1:0] column_sums;

  genvar group_index;
  genvar column_index;
  genvar slot;
  generate
    for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin : g_group
      wire       group_clk;
      wire       group_sum_clk;

      pfn_clock_gate u_gate (
        .clk     (clk),
        .en      (operand_enable),
        .test_en (scan_en),
        .gclk    (group_clk)
      );

      pfn_clock_gate u_sum_gate (
        .clk     (clk),
        .en      (sum_enable),
        .test_en (scan_en),
        .gclk    (group_sum_clk)
      );

      reg        group_first;

      // A copy per group keeps the broadcast to the columns short
      always @(posedge group_clk)
        group_first <= tag1_first;

      for (column_index = group_index * GROUP; column_index < (group_index + 1) * GROUP && column_index < COLUMNS; column_index = column_index + 1) begin : g_column
        wire [8*SUBCYCLES-1:0] candidates;
        wire [7:0]             weight_byte;

        for (slot = 0; slot < SUBCYCLES; slot = slot + 1) begin : g_candidate
          if (slot * COLUMNS + column_index < 32) begin : g_byte
            assign candidates[8*slot +: 8] = weight_rdata[8*(slot*COLUMNS + column_index) +: 8];
          end else begin : g_none
            assign candidates[8*slot +: 8] = 8'd0;
          end
        end

        if (SUBCYCLES > 1) begin : g_select
          assign weight_byte = candidates[8*tag1_sub +: 8];
        end else begin : g_direct
          assign weight_byte = candidates;
        end

        slice_mac_column #(
          .SUBCYCLES (SUBCYCLES)
        ) u_column (
          .clk        (group_clk),
          .sum_clk    (group_sum_clk),
          .weight     (weight_byte),
          .digits     (tag1_digits),
          .first      (group_first),
          .sums       (column_sums[40*SUBCYCLES*column_index +: 40*SUBCYCLES])
        );
      end
    end

    // Byte b of a word is column b mod COLUMNS in sub-cycle b div COLUMNS
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_sum
      assign sums[40*slot +: 40] = column_sums[40*SUBCYCLES*(slot % COLUMNS) + 40*(slot / COLUMNS) +: 40];
    end
  endgenerate

  // =========================================================================
  // Capture strobe after each half of the channels
  // =========================================================================

  assign capture_strobe = tag3_valid && (tag3_sub == LAST_SUB) && ((tag3_word == 5'd9) || (tag3_word == 5'd19));
  assign capture_half   = (tag3_word == 5'd19);
  assign capture_last   = tag3_last;

  assign busy = running || tag1_valid || tag2_valid || tag3_valid;

endmodule
