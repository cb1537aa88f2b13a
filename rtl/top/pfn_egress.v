// ===========================================================================
// pfn_egress.v : canvas FIFO and two-slot output register
// ===========================================================================

module pfn_egress #(
  parameter DEPTH = 15
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // readout word from the spine
  input  wire         word_valid,
  input  wire         word_first,
  input  wire         word_last,
  input  wire [511:0] word_data,

  output wire         credit,
  output wire         egress_idle,

  // canvas stream
  output wire [511:0] cv_tdata,
  output wire         cv_tvalid,
  output wire         cv_tlast,
  output wire         cv_tuser,
  input  wire         cv_tready
);

  localparam              PTR_BITS   = $clog2(DEPTH);
  localparam              COUNT_BITS = $clog2(DEPTH + 1);
  localparam [PTR_BITS-1:0]   LAST_ENTRY = DEPTH - 1;
  localparam [COUNT_BITS-1:0] COUNT_ONE  = 1;

  // =========================================================================
  // FIFO
  // =========================================================================

  wire [511:0]          fifo_data [0:DEPTH-1];
  wire [DEPTH-1:0]      fifo_first;
  wire [DEPTH-1:0]      fifo_last;
  reg  [PTR_BITS-1:0]   write_ptr;
  reg  [PTR_BITS-1:0]   read_ptr;
  reg  [COUNT_BITS-1:0] count;
  wire [DEPTH-1:0] entry_gclk;
  wire             load;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      localparam [PTR_BITS-1:0] ENTRY = e;

      pfn_clock_gate u_gate (
        .clk     (clk),
        .en      ((word_valid & (write_ptr == ENTRY)) | ~rst_n),
        .test_en (scan_en),
        .gclk    (entry_gclk[e])
      );

      reg [511:0] data_q;
      reg         first_q;
      reg         last_q;

      always @(posedge entry_gclk[e]) begin
        data_q  <= word_data;
        first_q <= word_first;
        last_q  <= word_last;
      end

      assign fifo_data[e]  = data_q;
      assign fifo_first[e] = first_q;
      assign fifo_last[e]  = last_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {PTR_BITS{1'b0}};
      read_ptr  <= {PTR_BITS{1'b0}};
      count     <= {COUNT_BITS{1'b0}};
    end else begin
      if (word_valid)
        write_ptr <= (write_ptr == LAST_ENTRY) ? {PTR_BITS{1'b0}} : write_ptr + 1'b1;
      if (load)
        read_ptr <= (read_ptr == LAST_ENTRY) ? {PTR_BITS{1'b0}} : read_ptr + 1'b1;
      if (word_valid & ~load)
        count <= count + COUNT_ONE;
      else if (~word_valid & load)
        count <= count - COUNT_ONE;
    end
  end

  // =========================================================================
  // Output slots
  // =========================================================================

  // cv_tready arrives late, so it steers only the slot flags, the output
  // flags and the read select. A slot is refilled one cycle after it
  // drains, which two slots cover at one beat a cycle.
  reg  [511:0] slot_data_0;
  reg  [511:0] slot_data_1;
  reg  [1:0]   slot_full;
  reg  [1:0]   slot_first;
  reg  [1:0]   slot_last;
  reg          fill_sel;
  reg          out_sel;
  reg  [15:0]  lane_sel;
  reg          valid_q;
  reg          first_q;
  reg          last_q;
  reg          idle_q;
  wire [1:0]   slot_gclk;
  wire [1:0]   fill_bit;
  wire [1:0]   full_kept;
  wire [1:0]   first_kept;
  wire [1:0]   last_kept;
  wire         move;

  assign load     = (count != {COUNT_BITS{1'b0}}) & ~slot_full[fill_sel];
  assign fill_bit = load ? (fill_sel ? 2'b10 : 2'b01) : 2'b00;

  pfn_clock_gate u_slot_gate_0 (
    .clk     (clk),
    .en      (fill_bit[0] | ~rst_n),
    .test_en (scan_en),
    .gclk    (slot_gclk[0])
  );

  pfn_clock_gate u_slot_gate_1 (
    .clk     (clk),
    .en      (fill_bit[1] | ~rst_n),
    .test_en (scan_en),
    .gclk    (slot_gclk[1])
  );

  always @(posedge slot_gclk[0]) begin
    slot_data_0 <= fifo_data[read_ptr];
  end

  always @(posedge slot_gclk[1]) begin
    slot_data_1 <= fifo_data[read_ptr];
  end

  // slot flags as they stand after this cycle's fill, before any transfer
  assign full_kept  = slot_full | fill_bit;
  assign first_kept = (slot_first & ~fill_bit) | (fill_bit & {2{fifo_first[read_ptr]}});
  assign last_kept  = (slot_last  & ~fill_bit) | (fill_bit & {2{fifo_last[read_ptr]}});

  assign move = valid_q & cv_tready;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_full  <= 2'b00;
      slot_first <= 2'b00;
      slot_last  <= 2'b00;
      fill_sel   <= 1'b0;
      out_sel    <= 1'b0;
      lane_sel   <= 16'd0;
      valid_q    <= 1'b0;
      first_q    <= 1'b0;
      last_q     <= 1'b0;
      idle_q     <= 1'b0;
    end else begin
      slot_first <= first_kept;
      slot_last  <= last_kept;
      if (load)
        fill_sel <= ~fill_sel;
      if (move) begin
        slot_full[out_sel]  <= 1'b0;
        slot_full[~out_sel] <= full_kept[~out_sel];
        out_sel             <= ~out_sel;
        lane_sel            <= ~lane_sel;
        valid_q             <= full_kept[~out_sel];
        first_q             <= first_kept[~out_sel];
        last_q              <= last_kept[~out_sel];
      end else begin
        slot_full <= full_kept;
        valid_q   <= full_kept[out_sel];
        first_q   <= first_kept[out_sel];
        last_q    <= last_kept[out_sel];
      end
      idle_q <= (count == {COUNT_BITS{1'b0}}) & ~(|slot_full) & ~word_valid;
    end
  end

  // Every 32-bit lane has its own copy of the read select, which balances
  // the fan-out of cv_tready against that of the select.
  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_lane
      assign cv_tdata[32*b +: 32] = lane_sel[b] ? slot_data_1[32*b +: 32] : slot_data_0[32*b +: 32];
    end
  endgenerate

  assign cv_tvalid   = valid_q;
  assign cv_tuser    = first_q;
  assign cv_tlast    = last_q;
  assign credit      = load;
  assign egress_idle = idle_q;

endmodule
