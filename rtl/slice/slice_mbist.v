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
  // are not all equal to the expected one.
  wire [8:0] mismatch;

  assign mismatch[0] = long_check && (long_expected ? !(&point_rdata[63:0]) : (|point_rdata[63:0]));
  assign mismatch[1] = long_check && (long_expected ? !(&point_rdata[127:64]) : (|point_rdata[127:64]));
  assign mismatch[2] = short_check && (short_expected ? !(&weight_rdata) : (|weight_rdata));
  assign mismatch[3] = short_check && (short_expected ? !(&queue_rdata[255:0]) : (|queue_rdata[255:0]));
  assign mismatch[4] = short_check && (short_expected ? !(&queue_rdata[511:256]) : (|queue_rdata[511:256]));
  assign mismatch[5] = short_check && (short_expected ? !(&bank0_rdata[255:0]) : (|bank0_rdata[255:0]));
  assign mismatch[6] = short_check && (short_expected ? !(&bank0_rdata[511:256]) : (|bank0_rdata[511:256]));
  assign mismatch[7] = short_check && (short_expected ? !(&bank1_rdata[255:0]) : (|bank1_rdata[255:0]));
  assign mismatch[8] = short_check && (short_expected ? !(&bank1_rdata[511:256]) : (|bank1_rdata[511:256]));

  reg active;

  wire finished = active && !start && !long_running && !short_running && !long_check && !short_check;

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
