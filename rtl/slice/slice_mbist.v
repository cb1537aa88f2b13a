// ===========================================================================
// slice_mbist.v : March C- over the nine slice memories
// ===========================================================================

module slice_mbist (
  input  wire         clk,
  input  wire         reset,
  input  wire         start,

  output wire         bist_en,
  output wire         long_ce,
  output wire         long_we,
  output wire [7:0]   long_addr,
  output wire         long_data,
  output wire         short_ce,
  output wire         short_we,
  output wire [5:0]   short_addr,
  output wire         short_data,

  input  wire [127:0] point_rdata,
  input  wire [255:0] weight_rdata,
  input  wire [511:0] queue_rdata,
  input  wire [511:0] bank0_rdata,
  input  wire [511:0] bank1_rdata,

  output reg          done,
  output reg  [8:0]   fail
);

  // =========================================================================
  // Engines, 256 and 64 words deep, started together
  // =========================================================================

  wire long_running;
  wire long_check;
  wire long_expected;
  wire short_running;
  wire short_check;
  wire short_expected;

  slice_mbist_engine #(
    .ADDRESS_BITS (8)
  ) u_long (
    .clk      (clk),
    .reset    (reset),
    .start    (start),
    .running  (long_running),
    .ce       (long_ce),
    .we       (long_we),
    .address  (long_addr),
    .data     (long_data),
    .check    (long_check),
    .expected (long_expected)
  );

  slice_mbist_engine #(
    .ADDRESS_BITS (6)
  ) u_short (
    .clk      (clk),
    .reset    (reset),
    .start    (start),
    .running  (short_running),
    .ce       (short_ce),
    .we       (short_we),
    .address  (short_addr),
    .data     (short_data),
    .check    (short_check),
    .expected (short_expected)
  );

  // =========================================================================
  // Compare and fail bits
  // =========================================================================

  // Every bit of a word holds the same value, so a word fails when its bits
  // are not all equal to the expected one. The words are first reduced to
  // 32-bit groups and registered, then compared a cycle later.
  wire [1919:0] words = {bank1_rdata, bank0_rdata, queue_rdata, weight_rdata, point_rdata};

  reg  [59:0] group_all;
  reg  [59:0] group_any;
  reg         long_check_stage;
  reg         long_expected_stage;
  reg         short_check_stage;
  reg         short_expected_stage;

  integer group;

  always @(posedge clk) begin
    for (group = 0; group < 60; group = group + 1) begin
      group_all[group] <= &words[32*group +: 32];
      group_any[group] <= |words[32*group +: 32];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      long_check_stage  <= 1'b0;
      short_check_stage <= 1'b0;
    end else begin
      long_check_stage  <= long_check;
      short_check_stage <= short_check;
    end
    long_expected_stage  <= long_expected;
    short_expected_stage <= short_expected;
  end

  // Groups of each memory
  wire [8:0] all_ones;
  wire [8:0] any_one;

  assign all_ones[0] = &group_all[1:0];
  assign any_one[0]  = |group_any[1:0];
  assign all_ones[1] = &group_all[3:2];
  assign any_one[1]  = |group_any[3:2];
  assign all_ones[2] = &group_all[11:4];
  assign any_one[2]  = |group_any[11:4];
  assign all_ones[3] = &group_all[19:12];
  assign any_one[3]  = |group_any[19:12];
  assign all_ones[4] = &group_all[27:20];
  assign any_one[4]  = |group_any[27:20];
  assign all_ones[5] = &group_all[35:28];
  assign any_one[5]  = |group_any[35:28];
  assign all_ones[6] = &group_all[43:36];
  assign any_one[6]  = |group_any[43:36];
  assign all_ones[7] = &group_all[51:44];
  assign any_one[7]  = |group_any[51:44];
  assign all_ones[8] = &group_all[59:52];
  assign any_one[8]  = |group_any[59:52];

  wire [8:0] check    = {{7{short_check_stage}}, {2{long_check_stage}}};
  wire [8:0] expected = {{7{short_expected_stage}}, {2{long_expected_stage}}};
  wire [8:0] mismatch = check & (expected & ~all_ones | ~expected & any_one);

  reg active;

  wire finished = active && !start && !long_running && !short_running && !long_check && !short_check
                  && !long_check_stage && !short_check_stage;

  assign bist_en = active;

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done   <= 1'b0;
      fail   <= 9'd0;
    end else if (start) begin
      active <= 1'b1;
      done   <= 1'b0;
      fail   <= 9'd0;
    end else begin
      fail <= fail | mismatch;
      if (finished) begin
        active <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

endmodule
