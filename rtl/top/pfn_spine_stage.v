// ===========================================================================
// pfn_spine_stage.v : spine register stage for one slice column
// ===========================================================================

module pfn_spine_stage #(
  parameter WEST_END = 0
) (
  input  wire         clk,
  input  wire         scan_en,

  // reset chain
  input  wire         rst_west_n,
  output wire         rst_east_n,

  // dispatch bus
  input  wire [7:0]   dp_mask_west,
  input  wire [1:0]   dp_kind_west,
  input  wire [7:0]   dp_addr_west,
  input  wire [127:0] dp_data_west,
  output wire [7:0]   dp_mask_east,
  output wire [1:0]   dp_kind_east,
  output wire [7:0]   dp_addr_east,
  output wire [127:0] dp_data_east,
  output wire         north_dp_valid,
  output wire         south_dp_valid,

  // read requests
  input  wire         rq_valid_west,
  input  wire [5:0]   rq_cell_west,
  input  wire [7:0]   rq_mask_west,
  input  wire         rq_first_west,
  input  wire         rq_last_west,
  output wire         rq_valid_east,
  output wire [5:0]   rq_cell_east,
  output wire [7:0]   rq_mask_east,
  output wire         rq_first_east,
  output wire         rq_last_east,
  output wire         north_rd_sel,
  output wire         south_rd_sel,

  // readout word
  input  wire [511:0] north_rd_data,
  input  wire [511:0] south_rd_data,
  input  wire [511:0] word_west,
  output wire [511:0] word_east,
  output wire         word_valid_east,
  output wire         word_first_east,
  output wire         word_last_east,

  // slice handshakes
  input  wire         north_dp_credit,
  input  wire         south_dp_credit,
  input  wire         north_dp_idle,
  input  wire         south_dp_idle,
  input  wire         north_tile_done,
  input  wire         south_tile_done,
  input  wire         north_rst_done,
  input  wire         south_rst_done,
  input  wire         north_bist_done,
  input  wire         south_bist_done,
  input  wire [8:0]   north_bist_fail,
  input  wire [8:0]   south_bist_fail,
  input  wire [2:0]   north_latency,
  input  wire [2:0]   south_latency,

  // westbound handshakes
  input  wire [5:0]   credit_east,
  output wire [7:0]   credit_west,
  input  wire         idle_east,
  output wire         idle_west,
  input  wire [5:0]   tile_done_east,
  output wire [7:0]   tile_done_west,
  input  wire         rst_done_east,
  output wire         rst_done_west,
  input  wire         bist_done_east,
  output wire         bist_done_west,
  input  wire [53:0]  bist_fail_east,
  output wire [71:0]  bist_fail_west,
  input  wire [2:0]   latency_east,
  output wire [2:0]   latency_west,
  input  wire         egress_credit_east,
  output wire         egress_credit_west,
  input  wire         egress_idle_east,
  output wire         egress_idle_west,

  // BIST start
  input  wire         bist_start_west,
  output wire         bist_start_east
);

  // =========================================================================
  // Local reset
  // =========================================================================

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_west_n;
  end

  assign rst_east_n = rst_q;

  // =========================================================================
  // Dispatch bus
  // =========================================================================

  // Each stage takes the two lowest mask bits for its own slices and
  // shifts the rest down, so every stage is the same.
  reg  [7:0]   dp_mask_q;
  reg  [1:0]   dp_kind_q;
  reg  [7:0]   dp_addr_q;
  reg  [127:0] dp_data_q;
  wire         dp_gclk;

  always @(posedge clk) begin
    if (!rst_q)
      dp_mask_q <= 8'd0;
    else
      dp_mask_q <= dp_mask_west;
  end

  pfn_clock_gate u_dp_gate (
    .clk     (clk),
    .en      ((|dp_mask_west) | ~rst_q),
    .test_en (scan_en),
    .gclk    (dp_gclk)
  );

  always @(posedge dp_gclk) begin
    dp_kind_q <= dp_kind_west;
    dp_addr_q <= dp_addr_west;
    dp_data_q <= dp_data_west;
  end

  assign north_dp_valid = dp_mask_q[0];
  assign south_dp_valid = dp_mask_q[1];
  assign dp_mask_east   = {2'b00, dp_mask_q[7:2]};
  assign dp_kind_east   = dp_kind_q;
  assign dp_addr_east   = dp_addr_q;
  assign dp_data_east   = dp_data_q;

  // =========================================================================
  // Read requests
  // =========================================================================

  // Requests take two cycles a stage, to match the readout word, which is
  // registered once after the hop and once after the maximum.
  reg          rq_valid_q;
  reg  [5:0]   rq_cell_q;
  reg  [7:0]   rq_mask_q;
  reg          rq_first_q;
  reg          rq_last_q;
  reg          rq_valid_out;
  reg  [5:0]   rq_cell_out;
  reg  [7:0]   rq_mask_out;
  reg          rq_first_out;
  reg          rq_last_out;

  always @(posedge clk) begin
    if (!rst_q) begin
      rq_valid_q   <= 1'b0;
      rq_mask_q    <= 8'd0;
      rq_valid_out <= 1'b0;
      rq_mask_out  <= 8'd0;
    end else begin
      rq_valid_q   <= rq_valid_west;
      rq_mask_q    <= rq_mask_west;
      rq_valid_out <= rq_valid_q;
      rq_mask_out  <= rq_mask_q;
    end
  end

  always @(posedge clk) begin
    rq_cell_q    <= rq_cell_west;
    rq_first_q   <= rq_first_west;
    rq_last_q    <= rq_last_west;
    rq_cell_out  <= rq_cell_q;
    rq_first_out <= rq_first_q;
    rq_last_out  <= rq_last_q;
  end

  assign north_rd_sel  = rq_mask_out[0];
  assign south_rd_sel  = rq_mask_out[1];
  assign rq_valid_east = rq_valid_out;
  assign rq_cell_east  = rq_cell_out;
  assign rq_mask_east  = {2'b00, rq_mask_out[7:2]};
  assign rq_first_east = rq_first_out;
  assign rq_last_east  = rq_last_out;

  // =========================================================================
  // Readout word
  // =========================================================================

  // The slices answer three cycles after the request leaves this stage, so
  // delay 3 loads the pair maximum and delay 4 the merge with the west word.
  reg  [2:0]   flow_valid;
  reg  [3:0]   flow_first;
  reg  [3:0]   flow_last;
  reg          pair_valid;
  reg          word_valid_q;
  reg          word_first_q;
  reg          word_last_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      flow_valid   <= 3'd0;
      pair_valid   <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      flow_valid   <= {flow_valid[1:0], rq_valid_out};
      pair_valid   <= flow_valid[2];
      word_valid_q <= pair_valid;
    end
  end

  always @(posedge clk) begin
    flow_first   <= {flow_first[2:0], rq_first_out};
    flow_last    <= {flow_last[2:0], rq_last_out};
    word_first_q <= flow_first[3];
    word_last_q  <= flow_last[3];
  end

  // pair maximum
  reg  [511:0] pair_q;
  reg  [511:0] pair_max;
  wire         pair_gclk;
  integer      b;

  always @(*) begin
    for (b = 0; b < 64; b = b + 1) begin
      if (north_rd_data[8*b +: 8] >= south_rd_data[8*b +: 8])
        pair_max[8*b +: 8] = north_rd_data[8*b +: 8];
      else
        pair_max[8*b +: 8] = south_rd_data[8*b +: 8];
    end
  end

  pfn_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (flow_valid[2] | ~rst_q),
    .test_en (scan_en),
    .gclk    (pair_gclk)
  );

  always @(posedge pair_gclk) begin
    pair_q <= pair_max;
  end

  // The west word is registered beside this stage before the maximum, in
  // the cycle that loads the pair maximum, so the hop between stages is
  // wire alone. The west end has no word to take.
  wire [511:0] word_in;

  generate
    if (WEST_END) begin : g_west_end
      assign word_in = 512'd0;
    end else begin : g_word_in
      reg [511:0] word_in_q;

      always @(posedge pair_gclk) begin
        word_in_q <= word_west;
      end

      assign word_in = word_in_q;
    end
  endgenerate

  // merge with the west word
  reg  [511:0] word_q;
  reg  [511:0] word_max;
  wire         word_gclk;
  integer      c;

  always @(*) begin
    for (c = 0; c < 64; c = c + 1) begin
      if (pair_q[8*c +: 8] >= word_in[8*c +: 8])
        word_max[8*c +: 8] = pair_q[8*c +: 8];
      else
        word_max[8*c +: 8] = word_in[8*c +: 8];
    end
  end

  pfn_clock_gate u_word_gate (
    .clk     (clk),
    .en      (pair_valid | ~rst_q),
    .test_en (scan_en),
    .gclk    (word_gclk)
  );

  always @(posedge word_gclk) begin
    word_q <= word_max;
  end

  assign word_east       = word_q;
  assign word_valid_east = word_valid_q;
  assign word_first_east = word_first_q;
  assign word_last_east  = word_last_q;

  // =========================================================================
  // Westbound handshakes
  // =========================================================================

  // Per-slice pulses shift up by two bits at every stage, so slice 2k sits
  // at bit 2k when the vector leaves the west end.
  reg  [7:0]   credit_q;
  reg          idle_q;
  reg  [7:0]   tile_done_q;
  reg          rst_done_q;
  reg          bist_done_q;
  reg  [71:0]  bist_fail_q;
  reg  [2:0]   latency_q;
  reg  [2:0]   pair_latency;
  reg          egress_credit_q;
  reg          egress_idle_q;
  reg          bist_start_q;

  always @(*) begin
    pair_latency = latency_east;
    if (north_latency > pair_latency)
      pair_latency = north_latency;
    if (south_latency > pair_latency)
      pair_latency = south_latency;
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      credit_q        <= 8'd0;
      idle_q          <= 1'b0;
      tile_done_q     <= 8'd0;
      rst_done_q      <= 1'b0;
      bist_done_q     <= 1'b0;
      bist_fail_q     <= 72'd0;
      latency_q       <= 3'd0;
      egress_credit_q <= 1'b0;
      egress_idle_q   <= 1'b0;
      bist_start_q    <= 1'b0;
    end else begin
      credit_q        <= {credit_east, south_dp_credit, north_dp_credit};
      idle_q          <= idle_east & north_dp_idle & south_dp_idle;
      tile_done_q     <= {tile_done_east, south_tile_done, north_tile_done};
      rst_done_q      <= rst_done_east & north_rst_done & south_rst_done;
      bist_done_q     <= bist_done_east & north_bist_done & south_bist_done;
      bist_fail_q     <= {bist_fail_east, south_bist_fail, north_bist_fail};
      latency_q       <= pair_latency;
      egress_credit_q <= egress_credit_east;
      egress_idle_q   <= egress_idle_east;
      bist_start_q    <= bist_start_west;
    end
  end

  assign credit_west        = credit_q;
  assign idle_west          = idle_q;
  assign tile_done_west     = tile_done_q;
  assign rst_done_west      = rst_done_q;
  assign bist_done_west     = bist_done_q;
  assign bist_fail_west     = bist_fail_q;
  assign latency_west       = latency_q;
  assign egress_credit_west = egress_credit_q;
  assign egress_idle_west   = egress_idle_q;
  assign bist_start_east    = bist_start_q;

endmodule
