// ===========================================================================
// pfn_mbist_ctrl.v : clock side of the BIST and snapshot handshakes
// ===========================================================================

module pfn_mbist_ctrl (
  input  wire         clk,
  input  wire         rst_n,

  // requests from the TAP
  input  wire         tap_bist_req,
  input  wire         tap_stat_req,

  // BIST
  input  wire         block_idle,
  output wire         bist_block,
  output wire         bist_start,
  input  wire         bist_done_all,
  input  wire [71:0]  bist_fail,
  output wire         mbist_done,
  output wire         mbist_refused,
  output wire [71:0]  mbist_fail,

  // status snapshot
  input  wire [15:0]  err_length,
  input  wire [15:0]  err_stray,
  input  wire [15:0]  err_field,
  input  wire [15:0]  err_range,
  input  wire [15:0]  err_order,
  input  wire [2:0]   merge_latency,
  output wire [82:0]  snapshot,
  output wire         snapshot_ack,
  input  wire         tap_ack_seen
);

  localparam [1:0] BIST_IDLE  = 2'd0;
  localparam [1:0] BIST_CHECK = 2'd1;
  localparam [1:0] BIST_CLEAR = 2'd2;
  localparam [1:0] BIST_RUN   = 2'd3;

  // =========================================================================
  // Request synchronisers
  // =========================================================================

  wire bist_req;
  wire stat_req;
  wire ack_seen;

  pfn_sync u_bist_sync (
    .clk (clk),
    .d   (tap_bist_req),
    .q   (bist_req)
  );

  pfn_sync u_stat_sync (
    .clk (clk),
    .d   (tap_stat_req),
    .q   (stat_req)
  );

  pfn_sync u_seen_sync (
    .clk (clk),
    .d   (tap_ack_seen),
    .q   (ack_seen)
  );

  // =========================================================================
  // BIST start and result
  // =========================================================================

  // The previous request resets to 1, so a request already high at the
  // end of a core reset is not taken as an edge. The fail bits keep their
  // value through a core reset and are loaded only when done rises, since
  // the TAP may still see the old done for two TCK edges.
  reg          request_prev;
  reg  [1:0]   state;
  reg  [2:0]   check_count;
  reg          idle_seen;
  reg          start_q;
  reg          done_q;
  reg          refused_q;
  reg  [71:0]  fail_q;
  wire         request_edge;
  wire         check_end;
  wire         accept_run;

  assign request_edge = bist_req & ~request_prev;
  assign check_end    = (state == BIST_CHECK) & (check_count == 3'd7);
  assign accept_run   = check_end & idle_seen & block_idle;

  // The port is held shut for eight cycles before the idle check, so no
  // beat or readout still in flight is missed.
  always @(posedge clk) begin
    if (!rst_n) begin
      request_prev <= 1'b1;
      state        <= BIST_IDLE;
      check_count  <= 3'd0;
      idle_seen    <= 1'b0;
      start_q      <= 1'b0;
      done_q       <= 1'b0;
      refused_q    <= 1'b0;
    end else begin
      request_prev <= bist_req;
      start_q      <= accept_run;
      case (state)
        BIST_IDLE: begin
          if (request_edge) begin
            state       <= BIST_CHECK;
            check_count <= 3'd0;
            idle_seen   <= 1'b1;
          end
        end
        BIST_CHECK: begin
          check_count <= check_count + 3'd1;
          idle_seen   <= idle_seen & block_idle;
          if (accept_run) begin
            state     <= BIST_CLEAR;
            done_q    <= 1'b0;
            refused_q <= 1'b0;
          end else if (check_end) begin
            state     <= BIST_IDLE;
            refused_q <= 1'b1;
          end
        end
        BIST_CLEAR: begin
          if (~bist_done_all)
            state <= BIST_RUN;
          if (request_edge)
            refused_q <= 1'b1;
        end
        default: begin
          if (bist_done_all) begin
            state  <= BIST_IDLE;
            done_q <= 1'b1;
          end
          if (request_edge)
            refused_q <= 1'b1;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if ((state == BIST_RUN) && bist_done_all && rst_n)
      fail_q <= bist_fail;
  end

  assign bist_block    = (state != BIST_IDLE);
  assign bist_start    = start_q;
  assign mbist_done    = done_q;
  assign mbist_refused = refused_q;
  assign mbist_fail    = fail_q;

  // =========================================================================
  // Status snapshot
  // =========================================================================

  // The snapshot is copied one cycle before the acknowledge changes, so it
  // is stable by the time the TAP sees the new acknowledge. A core reset
  // keeps the snapshot and sets the acknowledge unequal to the request, and
  // a copy waits until the TAP has seen the acknowledge as it stands, since
  // until then the TAP may still take the old snapshot as valid.
  reg          ack_q;
  reg          copy_pending;
  reg          copy_value;
  reg  [82:0]  snapshot_q;
  wire         copy_start;

  assign copy_start = ~copy_pending & (stat_req != ack_q) & (ack_seen == ack_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_q        <= ~stat_req;
      copy_pending <= 1'b0;
      copy_value   <= 1'b0;
    end else if (copy_pending) begin
      ack_q        <= copy_value;
      copy_pending <= 1'b0;
    end else if (copy_start) begin
      copy_value   <= stat_req;
      copy_pending <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (copy_start && rst_n)
      snapshot_q <= {merge_latency, err_order, err_range, err_field, err_stray, err_length};
  end

  assign snapshot     = snapshot_q;
  assign snapshot_ack = ack_q;

endmodule
