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

  // cv_tready arrives late, so it is only registered, in one flop for the
  // slot flags, one for the output flags and one for each group of 32
  // lanes, all beside the canvas pins. Every cycle the next state is worked
  // out twice, once as if the shown beat had left and once as if it had
  // stayed, and the registered ready picks between the two at the end of
  // each path. A slot is refilled one cycle after it drains, which two
  // slots cover at one beat a cycle.
  localparam GROUPS = 16;

  reg  [511:0]      slot_data_0;
  reg  [511:0]      slot_data_1;
  reg  [1:0]        slot_first;
  reg  [1:0]        slot_last;
  reg               fill_sel;
  reg               idle_q;
  reg               ready_q;
  reg               ready_port_q;
  reg  [GROUPS-1:0] ready_lane_q;
  wire [1:0]        slot_gclk;
  wire [1:0]        fill_bit;

  always @(posedge clk) begin
    ready_q      <= cv_tready;
    ready_port_q <= cv_tready;
    ready_lane_q <= {GROUPS{cv_tready}};
  end

  // The state after a beat that left (leave) and after one that stayed
  // (stay). Index 1 is the leave view, index 0 the stay view.
  reg  [1:0]        full_q      [0:1];
  reg               out_sel_q   [0:1];
  reg  [GROUPS-1:0] lane_sel_q  [0:1];
  reg               valid_q     [0:1];
  reg               first_q     [0:1];
  reg               last_q      [0:1];

  // next state worked out from each view
  wire              view_load       [0:1];
  wire [1:0]        view_fill_bit   [0:1];
  wire [1:0]        view_full_kept  [0:1];
  wire [1:0]        view_first_kept [0:1];
  wire [1:0]        view_last_kept  [0:1];
  wire [1:0]        next_full       [0:1][0:1];
  wire              next_out_sel    [0:1][0:1];
  wire [GROUPS-1:0] next_lane_sel   [0:1][0:1];
  wire              next_valid      [0:1][0:1];
  wire              next_first      [0:1][0:1];
  wire              next_last       [0:1][0:1];

  genvar v;
  generate
    for (v = 0; v < 2; v = v + 1) begin : g_view
      wire [1:0] full    = full_q[v];
      wire       out_sel = out_sel_q[v];

      assign view_load[v]       = (count != {COUNT_BITS{1'b0}}) & ~full[fill_sel];
      assign view_fill_bit[v]   = view_load[v] ? (fill_sel ? 2'b10 : 2'b01) : 2'b00;
      assign view_full_kept[v]  = full | view_fill_bit[v];
      assign view_first_kept[v] = (slot_first & ~view_fill_bit[v]) | (view_fill_bit[v] & {2{fifo_first[read_ptr]}});
      assign view_last_kept[v]  = (slot_last  & ~view_fill_bit[v]) | (view_fill_bit[v] & {2{fifo_last[read_ptr]}});

      // the beat stays
      assign next_full[v][0]     = view_full_kept[v];
      assign next_out_sel[v][0]  = out_sel;
      assign next_lane_sel[v][0] = lane_sel_q[v];
      assign next_valid[v][0]    = view_full_kept[v][out_sel];
      assign next_first[v][0]    = view_first_kept[v][out_sel];
      assign next_last[v][0]     = view_last_kept[v][out_sel];

      // the beat leaves, which changes nothing while none is shown
      assign next_full[v][1]     = ~valid_q[v] ? view_full_kept[v] :
                                   out_sel ? {1'b0, view_full_kept[v][0]} : {view_full_kept[v][1], 1'b0};
      assign next_out_sel[v][1]  = out_sel ^ valid_q[v];
      assign next_lane_sel[v][1] = lane_sel_q[v] ^ {GROUPS{valid_q[v]}};
      assign next_valid[v][1]    = view_full_kept[v][out_sel ^ valid_q[v]];
      assign next_first[v][1]    = view_first_kept[v][out_sel ^ valid_q[v]];
      assign next_last[v][1]     = view_last_kept[v][out_sel ^ valid_q[v]];
    end
  endgenerate

  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_next
      always @(posedge clk) begin
        if (!rst_n) begin
          full_q[n]     <= 2'b00;
          out_sel_q[n]  <= 1'b0;
          lane_sel_q[n] <= {GROUPS{1'b0}};
          valid_q[n]    <= 1'b0;
          first_q[n]    <= 1'b0;
          last_q[n]     <= 1'b0;
        end else begin
          full_q[n]     <= ready_q ? next_full[1][n]     : next_full[0][n];
          out_sel_q[n]  <= ready_q ? next_out_sel[1][n]  : next_out_sel[0][n];
          lane_sel_q[n] <= ready_q ? next_lane_sel[1][n] : next_lane_sel[0][n];
          valid_q[n]    <= ready_q ? next_valid[1][n]    : next_valid[0][n];
          first_q[n]    <= ready_q ? next_first[1][n]    : next_first[0][n];
          last_q[n]     <= ready_q ? next_last[1][n]     : next_last[0][n];
        end
      end
    end
  endgenerate

  // the current view
  assign load     = ready_q ? view_load[1]     : view_load[0];
  assign fill_bit = ready_q ? view_fill_bit[1] : view_fill_bit[0];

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

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_first <= 2'b00;
      slot_last  <= 2'b00;
      fill_sel   <= 1'b0;
      idle_q     <= 1'b0;
    end else begin
      slot_first <= ready_q ? view_first_kept[1] : view_first_kept[0];
      slot_last  <= ready_q ? view_last_kept[1]  : view_last_kept[0];
      if (load)
        fill_sel <= ~fill_sel;
      idle_q <= (count == {COUNT_BITS{1'b0}}) & ~(|(ready_q ? full_q[1] : full_q[0])) & ~word_valid;
    end
  end

  // canvas stream, with the registered ready as the last select. The two
  // words are kept, because synthesis would otherwise fold the ready into
  // the slot select and put it behind a second select and a 32-bit fanout.
  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_lane
      (* keep *) wire [31:0] leave_data = lane_sel_q[1][g] ? slot_data_1[32*g +: 32] : slot_data_0[32*g +: 32];
      (* keep *) wire [31:0] stay_data  = lane_sel_q[0][g] ? slot_data_1[32*g +: 32] : slot_data_0[32*g +: 32];

      assign cv_tdata[32*g +: 32] = ready_lane_q[g] ? leave_data : stay_data;
    end
  endgenerate

  assign cv_tvalid   = ready_port_q ? valid_q[1] : valid_q[0];
  assign cv_tuser    = ready_port_q ? first_q[1] : first_q[0];
  assign cv_tlast    = ready_port_q ? last_q[1]  : last_q[0];
  assign credit      = load;
  assign egress_idle = idle_q;

endmodule
