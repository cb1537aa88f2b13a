// ===========================================================================
// pfn_dispatch.v : tile pieces, credits and configuration barrier
// ===========================================================================

module pfn_dispatch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // checked packets
  input  wire         pk_valid,
  input  wire [127:0] pk_data,
  input  wire         pk_first,
  input  wire [1:0]   pk_type,
  input  wire [6:0]   pk_width,
  input  wire [6:0]   pk_height,
  output wire         pk_take,

  // slice handshakes
  input  wire [7:0]   slice_credit,
  input  wire         slices_idle,

  // dispatch bus
  output wire [7:0]   dp_mask,
  output wire [1:0]   dp_kind,
  output wire [7:0]   dp_addr,
  output wire [127:0] dp_data,

  // tile order queue
  output wire         tq_push,
  output wire         tq_marker,
  output wire [11:0]  tq_tile,
  output wire [7:0]   tq_mask,
  output wire [6:0]   tq_width,
  output wire [6:0]   tq_height,
  input  wire         tq_full,

  output wire         dispatch_idle
);

  localparam [1:0] TYPE_CHUNK  = 2'd1;
  localparam [1:0] TYPE_CONFIG = 2'd2;
  localparam [1:0] TYPE_END    = 2'd3;

  localparam [1:0] KIND_HEADER = 2'd0;
  localparam [1:0] KIND_POINTS = 2'd1;
  localparam [1:0] KIND_CLOSE  = 2'd2;
  localparam [1:0] KIND_CONFIG = 2'd3;

  // =========================================================================
  // Credits
  // =========================================================================

  reg  [8:0]   credit [0:7];
  wire [7:0]   credit_ok;
  wire [7:0]   credit_full;
  wire [7:0]   spend;
  integer      s;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_credit
      assign credit_ok[k]   = |credit[k];
      assign credit_full[k] = credit[k][8];
    end
  endgenerate

  always @(posedge clk) begin
    for (s = 0; s < 8; s = s + 1) begin
      if (!rst_n)
        credit[s] <= 9'd256;
      else if (spend[s] & ~slice_credit[s])
        credit[s] <= credit[s] - 9'd1;
      else if (~spend[s] & slice_credit[s])
        credit[s] <= credit[s] + 9'd1;
    end
  end

  // =========================================================================
  // Decision
  // =========================================================================

  reg  [2:0]   piece_slice;
  reg  [2:0]   next_slice;
  reg  [7:0]   room;
  reg  [2:0]   search_slice;
  reg          search_found;
  integer      step;

  // A new piece goes to the next slice in the rotation that has room for a
  // whole chunk. A slice that is still short of room is passed over in this
  // round, so one slice's backlog does not hold the stream while the others
  // run dry. The room flags and the choice are registered, so the choice is
  // two cycles old; room is therefore 20 entries (17 for a chunk, one for a
  // tile close, two for the age), and the credit check at the send still
  // uses the current count.
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_room
      always @(posedge clk) begin
        room[k] <= (credit[k] >= 9'd20);
      end
    end
  endgenerate

  always @(*) begin
    search_slice = piece_slice + 3'd1;
    search_found = 1'b0;
    for (step = 1; step <= 8; step = step + 1) begin
      if (!search_found && room[piece_slice + step[2:0]]) begin
        search_slice = piece_slice + step[2:0];
        search_found = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      next_slice <= 3'd0;
    else
      next_slice <= search_slice;
  end

  reg          tile_open;
  reg  [11:0]  tile;
  reg  [7:0]   tile_mask;
  reg  [6:0]   tile_width;
  reg  [6:0]   tile_height;
  reg  [15:0]  piece_left;
  reg          piece_full;
  reg  [15:0]  threshold;
  reg          threshold_one;
  reg  [8:0]   config_addr;
  reg          config_gap;

  wire         is_chunk_head;
  wire         is_points;
  wire         is_end;
  wire         is_config_head;
  wire         is_config_data;
  wire [11:0]  head_tile;
  wire         leave_tile;
  wire         do_close;
  wire         new_piece;
  wire [2:0]   target;
  wire [7:0]   target_bit;
  wire [7:0]   piece_bit;
  wire         send_head;
  wire         send_points;
  wire         send_config;
  wire         push_marker;
  wire         barrier_open;
  wire         config_open;
  reg  [7:0]   send_mask;
  reg  [1:0]   send_kind;

  assign is_chunk_head  = pk_valid & pk_first & (pk_type == TYPE_CHUNK);
  assign is_points      = pk_valid & ~pk_first & (pk_type == TYPE_CHUNK);
  assign is_end         = pk_valid & (pk_type == TYPE_END);
  assign is_config_head = pk_valid & pk_first & (pk_type == TYPE_CONFIG);
  assign is_config_data = pk_valid & ~pk_first & (pk_type == TYPE_CONFIG);

  assign head_tile  = {pk_data[19:14], pk_data[13:8]};

  // leave the open tile on a chunk of a later tile or a frame end
  assign leave_tile = tile_open & (is_end | (is_chunk_head & (head_tile != tile)));
  assign do_close   = leave_tile & (&(~tile_mask | credit_ok)) & ~tq_full;

  assign new_piece  = ~tile_open | piece_full;
  assign target     = new_piece ? next_slice : piece_slice;
  assign target_bit = 8'd1 << target;
  assign piece_bit  = 8'd1 << piece_slice;

  assign send_head    = is_chunk_head & ~leave_tile & credit_ok[target];
  assign send_points  = is_points & credit_ok[piece_slice];
  assign push_marker  = is_end & ~tile_open & ~tq_full;
  assign barrier_open = is_config_head & (&credit_full) & slices_idle;
  assign send_config  = is_config_data & ~config_gap;

  // addresses past 0xFF are not in the map and are not sent
  assign config_open  = ~config_addr[8];

  assign pk_take = send_head | send_points | push_marker | barrier_open | send_config;

  always @(*) begin
    send_mask = 8'd0;
    send_kind = KIND_HEADER;
    if (do_close) begin
      send_mask = tile_mask;
      send_kind = KIND_CLOSE;
    end else if (send_head) begin
      send_mask = target_bit;
      send_kind = KIND_HEADER;
    end else if (send_points) begin
      send_mask = piece_bit;
      send_kind = KIND_POINTS;
    end else if (send_config & config_open) begin
      send_mask = 8'hFF;
      send_kind = KIND_CONFIG;
    end
  end

  assign spend = (send_kind == KIND_CONFIG) ? 8'd0 : send_mask;

  // =========================================================================
  // Tile and piece state
  // =========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_open   <= 1'b0;
      tile_mask   <= 8'd0;
      piece_slice <= 3'd7;
      piece_full  <= 1'b0;
    end else if (do_close) begin
      tile_open <= 1'b0;
      tile_mask <= 8'd0;
    end else if (send_head) begin
      tile_open   <= 1'b1;
      piece_slice <= target;
      if (new_piece) begin
        tile_mask  <= tile_mask | target_bit;
        piece_full <= threshold_one;
      end else begin
        piece_full <= (piece_left[15:1] == 15'd0);
      end
    end else if (send_points) begin
      piece_full <= piece_full | (piece_left[15:1] == 15'd0);
    end
  end

  always @(posedge clk) begin
    if (send_head & ~tile_open) begin
      tile        <= head_tile;
      tile_width  <= pk_width;
      tile_height <= pk_height;
    end
  end

  // beats still allowed in the piece before it closes at a chunk boundary
  always @(posedge clk) begin
    if (send_head & new_piece)
      piece_left <= threshold - 16'd1;
    else if ((send_head | send_points) & (piece_left != 16'd0))
      piece_left <= piece_left - 16'd1;
  end

  // =========================================================================
  // Configuration
  // =========================================================================

  wire [15:0] new_threshold;

  assign new_threshold = pk_data[31:16];

  always @(posedge clk) begin
    if (barrier_open)
      config_addr <= {1'b0, pk_data[15:8]};
    else if (send_config)
      config_addr <= config_addr + 9'd1;
  end

  // A slice writes each weight half into its memory in the cycle after it
  // arrives, so no configuration word follows a weight half directly.
  always @(posedge clk) begin
    if (!rst_n)
      config_gap <= 1'b0;
    else
      config_gap <= send_config & (config_addr < 9'h028);
  end

  // a threshold of 0 is taken as 1
  always @(posedge clk) begin
    if (!rst_n) begin
      threshold     <= 16'd16;
      threshold_one <= 1'b0;
    end else if (send_config & (config_addr == 9'h070)) begin
      threshold     <= (new_threshold == 16'd0) ? 16'd1 : new_threshold;
      threshold_one <= (new_threshold[15:1] == 15'd0);
    end
  end

  // =========================================================================
  // Dispatch bus and tile order queue
  // =========================================================================

  reg  [7:0]   dp_mask_q;
  reg  [1:0]   dp_kind_q;
  reg  [7:0]   dp_addr_q;
  reg  [127:0] dp_data_q;
  wire         dp_gclk;

  always @(posedge clk) begin
    if (!rst_n)
      dp_mask_q <= 8'd0;
    else
      dp_mask_q <= send_mask;
  end

  pfn_clock_gate u_dp_gate (
    .clk     (clk),
    .en      (pk_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (dp_gclk)
  );

  always @(posedge dp_gclk) begin
    dp_kind_q <= send_kind;
    dp_addr_q <= config_addr[7:0];
    dp_data_q <= pk_data;
  end

  assign dp_mask = dp_mask_q;
  assign dp_kind = dp_kind_q;
  assign dp_addr = dp_addr_q;
  assign dp_data = dp_data_q;

  // the queue entry is registered here and written one cycle later
  reg          tq_push_q;
  reg          tq_marker_q;
  reg  [11:0]  tq_tile_q;
  reg  [7:0]   tq_mask_q;
  reg  [6:0]   tq_width_q;
  reg  [6:0]   tq_height_q;

  always @(posedge clk) begin
    if (!rst_n)
      tq_push_q <= 1'b0;
    else
      tq_push_q <= do_close | push_marker;
  end

  always @(posedge clk) begin
    if (do_close | push_marker) begin
      tq_marker_q <= ~do_close;
      tq_tile_q   <= tile;
      tq_mask_q   <= tile_mask;
      tq_width_q  <= do_close ? tile_width  : pk_width;
      tq_height_q <= do_close ? tile_height : pk_height;
    end
  end

  assign tq_push   = tq_push_q;
  assign tq_marker = tq_marker_q;
  assign tq_tile   = tq_tile_q;
  assign tq_mask   = tq_mask_q;
  assign tq_width  = tq_width_q;
  assign tq_height = tq_height_q;

  assign dispatch_idle = ~tile_open & ~tq_push_q & (&credit_full) & slices_idle;

endmodule
