// ===========================================================================
// jacana_pfn.v : pillar feature encoder and canvas scatter top
// ===========================================================================

module jacana_pfn (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [127:0] pt_tdata,
  input  wire         pt_tvalid,
  input  wire         pt_tlast,
  input  wire         pt_tuser,
  output wire         pt_tready,
  output wire [511:0] cv_tdata,
  output wire         cv_tvalid,
  output wire         cv_tlast,
  output wire         cv_tuser,
  input  wire         cv_tready,
  input  wire         tap_tck,
  input  wire         tap_tms,
  input  wire         tap_tdi,
  input  wire         tap_trst_n,
  output wire         tap_tdo,
  output wire         tap_tdo_en,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [35:0]  scan_in,
  output wire [35:0]  scan_out
);

  // Issue to FIFO write is 14 cycles (two a spine stage, five for the
  // slice and pair stages, one into the FIFO) and the credit returns in 5
  // more, so 19 entries keep the canvas stream at one beat a cycle.
  localparam EGRESS_DEPTH = 19;

  // =========================================================================
  // Resets
  // =========================================================================

  wire rst_sync_n;
  wire rst_west_sync_n;
  wire rst_east_sync_n;
  reg  rst_top_n;

  pfn_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  // pt_tready and cv_tvalid are forced low by synchronisers of their own,
  // placed beside their pins, so each path from rst_n to a stream port is
  // one flop and one gate at the edge and fits the port's budget.
  pfn_reset_sync u_reset_sync_west (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_west_sync_n)
  );

  pfn_reset_sync u_reset_sync_east (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_east_sync_n)
  );

  always @(posedge clk) begin
    rst_top_n <= rst_sync_n;
  end

  // =========================================================================
  // Unit interconnect
  // =========================================================================

  // ingress to dispatch
  wire         pk_valid;
  wire [127:0] pk_data;
  wire         pk_first;
  wire [1:0]   pk_type;
  wire [6:0]   pk_width;
  wire [6:0]   pk_height;
  wire         pk_take;
  wire         ingress_ready;
  wire         ingress_idle;

  // error counters
  wire [15:0]  err_length;
  wire [15:0]  err_stray;
  wire [15:0]  err_field;
  wire [15:0]  err_range;
  wire [15:0]  err_order;

  // dispatch to tile order queue
  wire         tq_push;
  wire         tq_marker;
  wire [11:0]  tq_tile;
  wire [7:0]   tq_mask;
  wire [6:0]   tq_width;
  wire [6:0]   tq_height;
  wire         tq_full;
  wire         dispatch_idle;
  wire         evict_idle;

  // dispatch bus, west end and between stages
  wire [7:0]   dp_mask   [0:4];
  wire [1:0]   dp_kind   [0:4];
  wire [7:0]   dp_addr   [0:4];
  wire [127:0] dp_data   [0:4];

  // read requests
  wire         rq_valid  [0:4];
  wire [5:0]   rq_cell   [0:4];
  wire [7:0]   rq_mask   [0:4];
  wire         rq_first  [0:4];
  wire         rq_last   [0:4];

  // readout word
  wire [511:0] word       [0:4];
  wire         word_valid [1:4];
  wire         word_first [1:4];
  wire         word_last  [1:4];

  // westbound handshakes
  wire [7:0]   hs_credit      [0:4];
  wire         hs_idle        [0:4];
  wire [7:0]   hs_tile_done   [0:4];
  wire         hs_rst_done    [0:4];
  wire         hs_bist_done   [0:4];
  wire [71:0]  hs_bist_fail   [0:4];
  wire [2:0]   hs_latency     [0:4];
  wire         hs_eg_credit   [0:4];
  wire         hs_eg_idle     [0:4];

  // eastbound reset and BIST start
  wire         stage_rst_n    [0:4];
  wire         stage_bist     [0:4];

  // egress
  wire         egress_credit;
  wire         egress_idle;
  wire         egress_valid;

  // BIST and status
  wire         bist_start;
  wire         bist_block;
  wire         block_idle;
  wire         mbist_done;
  wire         mbist_refused;
  wire [71:0]  mbist_fail;
  wire [82:0]  snapshot;
  wire         snapshot_ack;
  wire         tap_bist_req;
  wire         tap_stat_req;
  wire         tap_ack_seen;
  reg          slices_ready;

  // per-slice pins
  wire         slice_rst_done[0:7];
  wire         slice_dp_valid[0:7];
  wire         slice_dp_credit[0:7];
  wire         slice_dp_idle [0:7];
  wire         slice_rd_sel  [0:7];
  wire [511:0] slice_rd_data [0:7];
  wire         slice_tile_done[0:7];
  wire [2:0]   slice_latency [0:7];
  wire         slice_bist_done[0:7];
  wire [8:0]   slice_bist_fail[0:7];

  // =========================================================================
  // Port gating
  // =========================================================================

  assign pt_tready = ingress_ready & rst_west_sync_n;
  assign cv_tvalid = egress_valid & rst_east_sync_n;

  always @(posedge clk) begin
    if (!rst_top_n)
      slices_ready <= 1'b0;
    else
      slices_ready <= hs_rst_done[0];
  end

  // The idle flags come from both ends of the block, so they are gathered
  // in a register. The BIST check holds the port shut for eight cycles,
  // which covers the extra cycle.
  reg block_idle_q;

  always @(posedge clk) begin
    if (!rst_top_n)
      block_idle_q <= 1'b0;
    else
      block_idle_q <= ingress_idle & dispatch_idle & evict_idle & hs_eg_idle[0];
  end

  assign block_idle = block_idle_q;

  // =========================================================================
  // West end
  // =========================================================================

  pfn_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .pt_tdata     (pt_tdata),
    .pt_tvalid    (pt_tvalid),
    .pt_tlast     (pt_tlast),
    .pt_tuser     (pt_tuser),
    .pt_ready     (ingress_ready),
    .port_open    (slices_ready),
    .port_hold    (bist_block),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_first     (pk_first),
    .pk_type      (pk_type),
    .pk_width     (pk_width),
    .pk_height    (pk_height),
    .pk_take      (pk_take),
    .err_length   (err_length),
    .err_stray    (err_stray),
    .err_field    (err_field),
    .err_range    (err_range),
    .err_order    (err_order),
    .ingress_idle (ingress_idle)
  );

  pfn_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .scan_en       (scan_en),
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .pk_first      (pk_first),
    .pk_type       (pk_type),
    .pk_width      (pk_width),
    .pk_height     (pk_height),
    .pk_take       (pk_take),
    .slice_credit  (hs_credit[0]),
    .slices_idle   (hs_idle[0]),
    .dp_mask       (dp_mask[0]),
    .dp_kind       (dp_kind[0]),
    .dp_addr       (dp_addr[0]),
    .dp_data       (dp_data[0]),
    .tq_push       (tq_push),
    .tq_marker     (tq_marker),
    .tq_tile       (tq_tile),
    .tq_mask       (tq_mask),
    .tq_width      (tq_width),
    .tq_height     (tq_height),
    .tq_full       (tq_full),
    .dispatch_idle (dispatch_idle)
  );

  pfn_evict #(
    .CREDITS (EGRESS_DEPTH)
  ) u_evict (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .tq_push       (tq_push),
    .tq_marker     (tq_marker),
    .tq_tile       (tq_tile),
    .tq_mask       (tq_mask),
    .tq_width      (tq_width),
    .tq_height     (tq_height),
    .tq_full       (tq_full),
    .tile_done     (hs_tile_done[0]),
    .egress_credit (hs_eg_credit[0]),
    .rq_valid      (rq_valid[0]),
    .rq_cell       (rq_cell[0]),
    .rq_mask       (rq_mask[0]),
    .rq_first      (rq_first[0]),
    .rq_last       (rq_last[0]),
    .evict_idle    (evict_idle)
  );

  pfn_mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .tap_bist_req  (tap_bist_req),
    .tap_stat_req  (tap_stat_req),
    .block_idle    (block_idle),
    .bist_block    (bist_block),
    .bist_start    (bist_start),
    .bist_done_all (hs_bist_done[0]),
    .bist_fail     (hs_bist_fail[0]),
    .mbist_done    (mbist_done),
    .mbist_refused (mbist_refused),
    .mbist_fail    (mbist_fail),
    .err_length    (err_length),
    .err_stray     (err_stray),
    .err_field     (err_field),
    .err_range     (err_range),
    .err_order     (err_order),
    .merge_latency (hs_latency[0]),
    .snapshot      (snapshot),
    .snapshot_ack  (snapshot_ack),
    .tap_ack_seen  (tap_ack_seen)
  );

  pfn_tap u_tap (
    .tap_tck           (tap_tck),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_trst_n        (tap_trst_n),
    .tap_tdo           (tap_tdo),
    .tap_tdo_en        (tap_tdo_en),
    .bist_req          (tap_bist_req),
    .stat_req          (tap_stat_req),
    .mbist_done        (mbist_done),
    .mbist_refused     (mbist_refused),
    .mbist_fail        (mbist_fail),
    .snapshot          (snapshot),
    .snapshot_ack      (snapshot_ack),
    .snapshot_ack_seen (tap_ack_seen)
  );

  // =========================================================================
  // Spine
  // =========================================================================

  assign stage_rst_n[0]  = rst_top_n;
  assign stage_bist[0]   = bist_start;
  assign word[0]         = 512'd0;

  // east end of the westbound handshakes
  assign hs_credit[4]    = 8'd0;
  assign hs_idle[4]      = 1'b1;
  assign hs_tile_done[4] = 8'd0;
  assign hs_rst_done[4]  = 1'b1;
  assign hs_bist_done[4] = 1'b1;
  assign hs_bist_fail[4] = 72'd0;
  assign hs_latency[4]   = 3'd0;
  assign hs_eg_credit[4] = egress_credit;
  assign hs_eg_idle[4]   = egress_idle;

  pfn_spine_stage #(
    .WEST_END (1)
  ) u_spine_0 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_west_n          (stage_rst_n[0]),
    .rst_east_n          (stage_rst_n[1]),
    .dp_mask_west        (dp_mask[0]),
    .dp_kind_west        (dp_kind[0]),
    .dp_addr_west        (dp_addr[0]),
    .dp_data_west        (dp_data[0]),
    .dp_mask_east        (dp_mask[1]),
    .dp_kind_east        (dp_kind[1]),
    .dp_addr_east        (dp_addr[1]),
    .dp_data_east        (dp_data[1]),
    .north_dp_valid      (slice_dp_valid[0]),
    .south_dp_valid      (slice_dp_valid[1]),
    .rq_valid_west       (rq_valid[0]),
    .rq_cell_west        (rq_cell[0]),
    .rq_mask_west        (rq_mask[0]),
    .rq_first_west       (rq_first[0]),
    .rq_last_west        (rq_last[0]),
    .rq_valid_east       (rq_valid[1]),
    .rq_cell_east        (rq_cell[1]),
    .rq_mask_east        (rq_mask[1]),
    .rq_first_east       (rq_first[1]),
    .rq_last_east        (rq_last[1]),
    .north_rd_sel        (slice_rd_sel[0]),
    .south_rd_sel        (slice_rd_sel[1]),
    .north_rd_data       (slice_rd_data[0]),
    .south_rd_data       (slice_rd_data[1]),
    .word_west           (word[0]),
    .word_east           (word[1]),
    .word_valid_east     (word_valid[1]),
    .word_first_east     (word_first[1]),
    .word_last_east      (word_last[1]),
    .north_dp_credit     (slice_dp_credit[0]),
    .south_dp_credit     (slice_dp_credit[1]),
    .north_dp_idle       (slice_dp_idle[0]),
    .south_dp_idle       (slice_dp_idle[1]),
    .north_tile_done     (slice_tile_done[0]),
    .south_tile_done     (slice_tile_done[1]),
    .north_rst_done      (slice_rst_done[0]),
    .south_rst_done      (slice_rst_done[1]),
    .north_bist_done     (slice_bist_done[0]),
    .south_bist_done     (slice_bist_done[1]),
    .north_bist_fail     (slice_bist_fail[0]),
    .south_bist_fail     (slice_bist_fail[1]),
    .north_latency       (slice_latency[0]),
    .south_latency       (slice_latency[1]),
    .credit_east         (hs_credit[1][5:0]),
    .credit_west         (hs_credit[0]),
    .idle_east           (hs_idle[1]),
    .idle_west           (hs_idle[0]),
    .tile_done_east      (hs_tile_done[1][5:0]),
    .tile_done_west      (hs_tile_done[0]),
    .rst_done_east       (hs_rst_done[1]),
    .rst_done_west       (hs_rst_done[0]),
    .bist_done_east      (hs_bist_done[1]),
    .bist_done_west      (hs_bist_done[0]),
    .bist_fail_east      (hs_bist_fail[1][53:0]),
    .bist_fail_west      (hs_bist_fail[0]),
    .latency_east        (hs_latency[1]),
    .latency_west        (hs_latency[0]),
    .egress_credit_east  (hs_eg_credit[1]),
    .egress_credit_west  (hs_eg_credit[0]),
    .egress_idle_east    (hs_eg_idle[1]),
    .egress_idle_west    (hs_eg_idle[0]),
    .bist_start_west     (stage_bist[0]),
    .bist_start_east     (stage_bist[1])
  );

  pfn_spine_stage u_spine_1 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_west_n          (stage_rst_n[1]),
    .rst_east_n          (stage_rst_n[2]),
    .dp_mask_west        (dp_mask[1]),
    .dp_kind_west        (dp_kind[1]),
    .dp_addr_west        (dp_addr[1]),
    .dp_data_west        (dp_data[1]),
    .dp_mask_east        (dp_mask[2]),
    .dp_kind_east        (dp_kind[2]),
    .dp_addr_east        (dp_addr[2]),
    .dp_data_east        (dp_data[2]),
    .north_dp_valid      (slice_dp_valid[2]),
    .south_dp_valid      (slice_dp_valid[3]),
    .rq_valid_west       (rq_valid[1]),
    .rq_cell_west        (rq_cell[1]),
    .rq_mask_west        (rq_mask[1]),
    .rq_first_west       (rq_first[1]),
    .rq_last_west        (rq_last[1]),
    .rq_valid_east       (rq_valid[2]),
    .rq_cell_east        (rq_cell[2]),
    .rq_mask_east        (rq_mask[2]),
    .rq_first_east       (rq_first[2]),
    .rq_last_east        (rq_last[2]),
    .north_rd_sel        (slice_rd_sel[2]),
    .south_rd_sel        (slice_rd_sel[3]),
    .north_rd_data       (slice_rd_data[2]),
    .south_rd_data       (slice_rd_data[3]),
    .word_west           (word[1]),
    .word_east           (word[2]),
    .word_valid_east     (word_valid[2]),
    .word_first_east     (word_first[2]),
    .word_last_east      (word_last[2]),
    .north_dp_credit     (slice_dp_credit[2]),
    .south_dp_credit     (slice_dp_credit[3]),
    .north_dp_idle       (slice_dp_idle[2]),
    .south_dp_idle       (slice_dp_idle[3]),
    .north_tile_done     (slice_tile_done[2]),
    .south_tile_done     (slice_tile_done[3]),
    .north_rst_done      (slice_rst_done[2]),
    .south_rst_done      (slice_rst_done[3]),
    .north_bist_done     (slice_bist_done[2]),
    .south_bist_done     (slice_bist_done[3]),
    .north_bist_fail     (slice_bist_fail[2]),
    .south_bist_fail     (slice_bist_fail[3]),
    .north_latency       (slice_latency[2]),
    .south_latency       (slice_latency[3]),
    .credit_east         (hs_credit[2][5:0]),
    .credit_west         (hs_credit[1]),
    .idle_east           (hs_idle[2]),
    .idle_west           (hs_idle[1]),
    .tile_done_east      (hs_tile_done[2][5:0]),
    .tile_done_west      (hs_tile_done[1]),
    .rst_done_east       (hs_rst_done[2]),
    .rst_done_west       (hs_rst_done[1]),
    .bist_done_east      (hs_bist_done[2]),
    .bist_done_west      (hs_bist_done[1]),
    .bist_fail_east      (hs_bist_fail[2][53:0]),
    .bist_fail_west      (hs_bist_fail[1]),
    .latency_east        (hs_latency[2]),
    .latency_west        (hs_latency[1]),
    .egress_credit_east  (hs_eg_credit[2]),
    .egress_credit_west  (hs_eg_credit[1]),
    .egress_idle_east    (hs_eg_idle[2]),
    .egress_idle_west    (hs_eg_idle[1]),
    .bist_start_west     (stage_bist[1]),
    .bist_start_east     (stage_bist[2])
  );

  pfn_spine_stage u_spine_2 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_west_n          (stage_rst_n[2]),
    .rst_east_n          (stage_rst_n[3]),
    .dp_mask_west        (dp_mask[2]),
    .dp_kind_west        (dp_kind[2]),
    .dp_addr_west        (dp_addr[2]),
    .dp_data_west        (dp_data[2]),
    .dp_mask_east        (dp_mask[3]),
    .dp_kind_east        (dp_kind[3]),
    .dp_addr_east        (dp_addr[3]),
    .dp_data_east        (dp_data[3]),
    .north_dp_valid      (slice_dp_valid[4]),
    .south_dp_valid      (slice_dp_valid[5]),
    .rq_valid_west       (rq_valid[2]),
    .rq_cell_west        (rq_cell[2]),
    .rq_mask_west        (rq_mask[2]),
    .rq_first_west       (rq_first[2]),
    .rq_last_west        (rq_last[2]),
    .rq_valid_east       (rq_valid[3]),
    .rq_cell_east        (rq_cell[3]),
    .rq_mask_east        (rq_mask[3]),
    .rq_first_east       (rq_first[3]),
    .rq_last_east        (rq_last[3]),
    .north_rd_sel        (slice_rd_sel[4]),
    .south_rd_sel        (slice_rd_sel[5]),
    .north_rd_data       (slice_rd_data[4]),
    .south_rd_data       (slice_rd_data[5]),
    .word_west           (word[2]),
    .word_east           (word[3]),
    .word_valid_east     (word_valid[3]),
    .word_first_east     (word_first[3]),
    .word_last_east      (word_last[3]),
    .north_dp_credit     (slice_dp_credit[4]),
    .south_dp_credit     (slice_dp_credit[5]),
    .north_dp_idle       (slice_dp_idle[4]),
    .south_dp_idle       (slice_dp_idle[5]),
    .north_tile_done     (slice_tile_done[4]),
    .south_tile_done     (slice_tile_done[5]),
    .north_rst_done      (slice_rst_done[4]),
    .south_rst_done      (slice_rst_done[5]),
    .north_bist_done     (slice_bist_done[4]),
    .south_bist_done     (slice_bist_done[5]),
    .north_bist_fail     (slice_bist_fail[4]),
    .south_bist_fail     (slice_bist_fail[5]),
    .north_latency       (slice_latency[4]),
    .south_latency       (slice_latency[5]),
    .credit_east         (hs_credit[3][5:0]),
    .credit_west         (hs_credit[2]),
    .idle_east           (hs_idle[3]),
    .idle_west           (hs_idle[2]),
    .tile_done_east      (hs_tile_done[3][5:0]),
    .tile_done_west      (hs_tile_done[2]),
    .rst_done_east       (hs_rst_done[3]),
    .rst_done_west       (hs_rst_done[2]),
    .bist_done_east      (hs_bist_done[3]),
    .bist_done_west      (hs_bist_done[2]),
    .bist_fail_east      (hs_bist_fail[3][53:0]),
    .bist_fail_west      (hs_bist_fail[2]),
    .latency_east        (hs_latency[3]),
    .latency_west        (hs_latency[2]),
    .egress_credit_east  (hs_eg_credit[3]),
    .egress_credit_west  (hs_eg_credit[2]),
    .egress_idle_east    (hs_eg_idle[3]),
    .egress_idle_west    (hs_eg_idle[2]),
    .bist_start_west     (stage_bist[2]),
    .bist_start_east     (stage_bist[3])
  );

  pfn_spine_stage u_spine_3 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_west_n          (stage_rst_n[3]),
    .rst_east_n          (stage_rst_n[4]),
    .dp_mask_west        (dp_mask[3]),
    .dp_kind_west        (dp_kind[3]),
    .dp_addr_west        (dp_addr[3]),
    .dp_data_west        (dp_data[3]),
    .dp_mask_east        (dp_mask[4]),
    .dp_kind_east        (dp_kind[4]),
    .dp_addr_east        (dp_addr[4]),
    .dp_data_east        (dp_data[4]),
    .north_dp_valid      (slice_dp_valid[6]),
    .south_dp_valid      (slice_dp_valid[7]),
    .rq_valid_west       (rq_valid[3]),
    .rq_cell_west        (rq_cell[3]),
    .rq_mask_west        (rq_mask[3]),
    .rq_first_west       (rq_first[3]),
    .rq_last_west        (rq_last[3]),
    .rq_valid_east       (rq_valid[4]),
    .rq_cell_east        (rq_cell[4]),
    .rq_mask_east        (rq_mask[4]),
    .rq_first_east       (rq_first[4]),
    .rq_last_east        (rq_last[4]),
    .north_rd_sel        (slice_rd_sel[6]),
    .south_rd_sel        (slice_rd_sel[7]),
    .north_rd_data       (slice_rd_data[6]),
    .south_rd_data       (slice_rd_data[7]),
    .word_west           (word[3]),
    .word_east           (word[4]),
    .word_valid_east     (word_valid[4]),
    .word_first_east     (word_first[4]),
    .word_last_east      (word_last[4]),
    .north_dp_credit     (slice_dp_credit[6]),
    .south_dp_credit     (slice_dp_credit[7]),
    .north_dp_idle       (slice_dp_idle[6]),
    .south_dp_idle       (slice_dp_idle[7]),
    .north_tile_done     (slice_tile_done[6]),
    .south_tile_done     (slice_tile_done[7]),
    .north_rst_done      (slice_rst_done[6]),
    .south_rst_done      (slice_rst_done[7]),
    .north_bist_done     (slice_bist_done[6]),
    .south_bist_done     (slice_bist_done[7]),
    .north_bist_fail     (slice_bist_fail[6]),
    .south_bist_fail     (slice_bist_fail[7]),
    .north_latency       (slice_latency[6]),
    .south_latency       (slice_latency[7]),
    .credit_east         (hs_credit[4][5:0]),
    .credit_west         (hs_credit[3]),
    .idle_east           (hs_idle[4]),
    .idle_west           (hs_idle[3]),
    .tile_done_east      (hs_tile_done[4][5:0]),
    .tile_done_west      (hs_tile_done[3]),
    .rst_done_east       (hs_rst_done[4]),
    .rst_done_west       (hs_rst_done[3]),
    .bist_done_east      (hs_bist_done[4]),
    .bist_done_west      (hs_bist_done[3]),
    .bist_fail_east      (hs_bist_fail[4][53:0]),
    .bist_fail_west      (hs_bist_fail[3]),
    .latency_east        (hs_latency[4]),
    .latency_west        (hs_latency[3]),
    .egress_credit_east  (hs_eg_credit[4]),
    .egress_credit_west  (hs_eg_credit[3]),
    .egress_idle_east    (hs_eg_idle[4]),
    .egress_idle_west    (hs_eg_idle[3]),
    .bist_start_west     (stage_bist[3]),
    .bist_start_east     (stage_bist[4])
  );

  // =========================================================================
  // East end
  // =========================================================================

  pfn_egress #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk          (clk),
    .rst_n        (stage_rst_n[4]),
    .scan_en      (scan_en),
    .word_valid   (word_valid[4]),
    .word_first   (word_first[4]),
    .word_last    (word_last[4]),
    .word_data    (word[4]),
    .credit       (egress_credit),
    .egress_idle  (egress_idle),
    .cv_tdata     (cv_tdata),
    .cv_tvalid    (egress_valid),
    .cv_tlast     (cv_tlast),
    .cv_tuser     (cv_tuser),
    .cv_tready    (cv_tready)
  );

  // =========================================================================
  // Slices
  // =========================================================================

  pfn_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (stage_rst_n[1]),
    .rst_done         (slice_rst_done[0]),
    .dp_valid         (slice_dp_valid[0]),
    .dp_kind          (dp_kind[1]),
    .dp_addr          (dp_addr[1]),
    .dp_data          (dp_data[1]),
    .dp_credit        (slice_dp_credit[0]),
    .dp_idle          (slice_dp_idle[0]),
    .rd_req_valid     (rq_valid[1]),
    .rd_req_cell      (rq_cell[1]),
    .rd_req_sel       (slice_rd_sel[0]),
    .rd_data          (slice_rd_data[0]),
    .rd_tile_done     (slice_tile_done[0]),
    .rd_merge_latency (slice_latency[0]),
    .bist_start       (stage_bist[1]),
    .bist_done        (slice_bist_done[0]),
    .bist_fail        (slice_bist_fail[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  pfn_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (stage_rst_n[1]),
    .rst_done         (slice_rst_done[1]),
    .dp_valid         (slice_dp_valid[1]),
    .dp_kind          (dp_kind[1]),
    .dp_addr          (dp_addr[1]),
    .dp_data          (dp_data[1]),
    .dp_credit        (slice_dp_credit[1]),
    .dp_idle          (slice_dp_idle[1]),
    .rd_req_valid     (rq_valid[1]),
    .rd_req_cell      (rq_cell[1]),
    .rd_req_sel       (slice_rd_sel[1]),
    .rd_data          (slice_rd_data[1]),
    .rd_tile_done     (slice_tile_done[1]),
    .rd_merge_latency (slice_latency[1]),
    .bist_start       (stage_bist[1]),
    .bist_done        (slice_bist_done[1]),
    .bist_fail        (slice_bist_fail[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  pfn_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (stage_rst_n[2]),
    .rst_done         (slice_rst_done[2]),
    .dp_valid         (slice_dp_valid[2]),
    .dp_kind          (dp_kind[2]),
    .dp_addr          (dp_addr[2]),
    .dp_data          (dp_data[2]),
    .dp_credit        (slice_dp_credit[2]),
    .dp_idle          (slice_dp_idle[2]),
    .rd_req_valid     (rq_valid[2]),
    .rd_req_cell      (rq_cell[2]),
    .rd_req_sel       (slice_rd_sel[2]),
    .rd_data          (slice_rd_data[2]),
    .rd_tile_done     (slice_tile_done[2]),
    .rd_merge_latency (slice_latency[2]),
    .bist_start       (stage_bist[2]),
    .bist_done        (slice_bist_done[2]),
    .bist_fail        (slice_bist_fail[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  pfn_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (stage_rst_n[2]),
    .rst_done         (slice_rst_done[3]),
    .dp_valid         (slice_dp_valid[3]),
    .dp_kind          (dp_kind[2]),
    .dp_addr          (dp_addr[2]),
    .dp_data          (dp_data[2]),
    .dp_credit        (slice_dp_credit[3]),
    .dp_idle          (slice_dp_idle[3]),
    .rd_req_valid     (rq_valid[2]),
    .rd_req_cell      (rq_cell[2]),
    .rd_req_sel       (slice_rd_sel[3]),
    .rd_data          (slice_rd_data[3]),
    .rd_tile_done     (slice_tile_done[3]),
    .rd_merge_latency (slice_latency[3]),
    .bist_start       (stage_bist[2]),
    .bist_done        (slice_bist_done[3]),
    .bist_fail        (slice_bist_fail[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  pfn_slice u_slice_4 (
    .clk              (clk),
    .rst_n            (stage_rst_n[3]),
    .rst_done         (slice_rst_done[4]),
    .dp_valid         (slice_dp_valid[4]),
    .dp_kind          (dp_kind[3]),
    .dp_addr          (dp_addr[3]),
    .dp_data          (dp_data[3]),
    .dp_credit        (slice_dp_credit[4]),
    .dp_idle          (slice_dp_idle[4]),
    .rd_req_valid     (rq_valid[3]),
    .rd_req_cell      (rq_cell[3]),
    .rd_req_sel       (slice_rd_sel[4]),
    .rd_data          (slice_rd_data[4]),
    .rd_tile_done     (slice_tile_done[4]),
    .rd_merge_latency (slice_latency[4]),
    .bist_start       (stage_bist[3]),
    .bist_done        (slice_bist_done[4]),
    .bist_fail        (slice_bist_fail[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  pfn_slice u_slice_5 (
    .clk              (clk),
    .rst_n            (stage_rst_n[3]),
    .rst_done         (slice_rst_done[5]),
    .dp_valid         (slice_dp_valid[5]),
    .dp_kind          (dp_kind[3]),
    .dp_addr          (dp_addr[3]),
    .dp_data          (dp_data[3]),
    .dp_credit        (slice_dp_credit[5]),
    .dp_idle          (slice_dp_idle[5]),
    .rd_req_valid     (rq_valid[3]),
    .rd_req_cell      (rq_cell[3]),
    .rd_req_sel       (slice_rd_sel[5]),
    .rd_data          (slice_rd_data[5]),
    .rd_tile_done     (slice_tile_done[5]),
    .rd_merge_latency (slice_latency[5]),
    .bist_start       (stage_bist[3]),
    .bist_done        (slice_bist_done[5]),
    .bist_fail        (slice_bist_fail[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  pfn_slice u_slice_6 (
    .clk              (clk),
    .rst_n            (stage_rst_n[4]),
    .rst_done         (slice_rst_done[6]),
    .dp_valid         (slice_dp_valid[6]),
    .dp_kind          (dp_kind[4]),
    .dp_addr          (dp_addr[4]),
    .dp_data          (dp_data[4]),
    .dp_credit        (slice_dp_credit[6]),
    .dp_idle          (slice_dp_idle[6]),
    .rd_req_valid     (rq_valid[4]),
    .rd_req_cell      (rq_cell[4]),
    .rd_req_sel       (slice_rd_sel[6]),
    .rd_data          (slice_rd_data[6]),
    .rd_tile_done     (slice_tile_done[6]),
    .rd_merge_latency (slice_latency[6]),
    .bist_start       (stage_bist[4]),
    .bist_done        (slice_bist_done[6]),
    .bist_fail        (slice_bist_fail[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  pfn_slice u_slice_7 (
    .clk              (clk),
    .rst_n            (stage_rst_n[4]),
    .rst_done         (slice_rst_done[7]),
    .dp_valid         (slice_dp_valid[7]),
    .dp_kind          (dp_kind[4]),
    .dp_addr          (dp_addr[4]),
    .dp_data          (dp_data[4]),
    .dp_credit        (slice_dp_credit[7]),
    .dp_idle          (slice_dp_idle[7]),
    .rd_req_valid     (rq_valid[4]),
    .rd_req_cell      (rq_cell[4]),
    .rd_req_sel       (slice_rd_sel[7]),
    .rd_data          (slice_rd_data[7]),
    .rd_tile_done     (slice_tile_done[7]),
    .rd_merge_latency (slice_latency[7]),
    .bist_start       (stage_bist[4]),
    .bist_done        (slice_bist_done[7]),
    .bist_fail        (slice_bist_fail[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[35:32] = 4'd0;

endmodule
