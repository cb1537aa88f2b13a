// ===========================================================================
// pfn_evict.v : tile order queue and raster walk of the canvas
// ===========================================================================

module pfn_evict #(
  parameter CREDITS = 15
) (
  input  wire         clk,
  input  wire         rst_n,

  // tile order queue
  input  wire         tq_push,
  input  wire         tq_marker,
  input  wire [11:0]  tq_tile,
  input  wire [7:0]   tq_mask,
  input  wire [6:0]   tq_width,
  input  wire [6:0]   tq_height,
  output wire         tq_full,

  // slice and egress handshakes
  input  wire [7:0]   tile_done,
  input  wire         egress_credit,

  // read requests
  output wire         rq_valid,
  output wire [5:0]   rq_cell,
  output wire [7:0]   rq_mask,
  output wire         rq_first,
  output wire         rq_last,

  output wire         evict_idle
);

  localparam       DEPTH       = 16;
  localparam [4:0] CREDIT_INIT = CREDITS;

  localparam [1:0] WALK_IDLE   = 2'd0;
  localparam [1:0] WALK_TILES  = 2'd1;
  localparam [1:0] WALK_FINISH = 2'd2;

  // =========================================================================
  // Tile order queue
  // =========================================================================

  // Entries shift towards slot 0, so the head is always a register. The
  // push arrives one cycle after the dispatch sees the queue not full, so
  // the queue reports full one entry early. A pop shifts the queue one
  // cycle after the decision, which keeps the decision apart from the
  // fan-out to every entry; nothing reads the head in that cycle.
  reg  [DEPTH-1:0] entry_marker;
  reg  [11:0]      entry_tile   [0:DEPTH-1];
  reg  [7:0]       entry_mask   [0:DEPTH-1];
  reg  [6:0]       entry_width  [0:DEPTH-1];
  reg  [6:0]       entry_height [0:DEPTH-1];
  reg  [4:0]       count;
  reg              full_q;
  reg              pop_q;
  wire             pop;
  wire [4:0]       write_slot;
  wire             head_valid;
  integer          i;

  assign write_slot = pop_q ? count - 5'd1 : count;
  assign head_valid = (count != 5'd0);

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (tq_push & (write_slot == i[4:0])) begin
        entry_marker[i] <= tq_marker;
        entry_tile[i]   <= tq_tile;
        entry_mask[i]   <= tq_mask;
        entry_width[i]  <= tq_width;
        entry_height[i] <= tq_height;
      end else if (pop_q & (i < DEPTH - 1)) begin
        entry_marker[i] <= entry_marker[(i + 1) % DEPTH];
        entry_tile[i]   <= entry_tile[(i + 1) % DEPTH];
        entry_mask[i]   <= entry_mask[(i + 1) % DEPTH];
        entry_width[i]  <= entry_width[(i + 1) % DEPTH];
        entry_height[i] <= entry_height[(i + 1) % DEPTH];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count  <= 5'd0;
      full_q <= 1'b0;
      pop_q  <= 1'b0;
    end else begin
      count  <= count + {4'd0, tq_push} - {4'd0, pop_q};
      full_q <= (count + {4'd0, tq_push} - {4'd0, pop_q}) >= (DEPTH - 1);
      pop_q  <= pop;
    end
  end

  assign tq_full = full_q;

  // =========================================================================
  // Tile done counts
  // =========================================================================

  // A slice holds at most two finished tiles, one in each bank
  reg  [1:0]   done_count [0:7];
  wire [7:0]   done_ready;
  wire [7:0]   done_take;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_done
      assign done_ready[k] = |done_count[k];

      always @(posedge clk) begin
        if (!rst_n)
          done_count[k] <= 2'd0;
        else if (tile_done[k] & ~done_take[k])
          done_count[k] <= done_count[k] + 2'd1;
        else if (~tile_done[k] & done_take[k])
          done_count[k] <= done_count[k] - 2'd1;
      end
    end
  endgenerate

  // =========================================================================
  // Raster walk
  // =========================================================================

  // The walk decides the next tile while the current one is still being
  // read, so a new tile starts in the cycle after cell 63 of the last and
  // the decision stays apart from the credit check.
  reg  [1:0]   walk;
  reg  [5:0]   row;
  reg  [5:0]   col;
  reg  [6:0]   frame_width;
  reg  [6:0]   frame_height;
  reg          next_valid;
  reg  [7:0]   next_mask;
  reg          next_first;
  reg          next_last;
  wire [11:0]  position;
  wire         last_col;
  wire         last_row;
  wire         head_match;
  wire         head_skip;
  wire         decide;
  wire         next_taken;

  assign position = {row, col};
  assign last_col = ({1'b0, col} == frame_width - 7'd1);
  assign last_row = ({1'b0, row} == frame_height - 7'd1);

  // An occupied tile waits for every slice of its mask; a tile that is
  // not at the head of the queue was never written and leaves as zeros.
  assign head_match = head_valid & ~entry_marker[0] & (entry_tile[0] == position);
  assign head_skip  = head_valid & (entry_marker[0] | (entry_tile[0] > position));
  assign decide     = (walk == WALK_TILES) & ~next_valid &
                      ((head_match & (&(~entry_mask[0] | done_ready))) | head_skip);

  assign done_take  = (decide & head_match) ? entry_mask[0] : 8'd0;

  assign pop = (decide & head_match) |
               ((walk == WALK_FINISH) & head_valid & entry_marker[0]);

  always @(posedge clk) begin
    if (!rst_n) begin
      walk <= WALK_IDLE;
    end else begin
      case (walk)
        WALK_IDLE: begin
          if (head_valid & ~pop_q)
            walk <= WALK_TILES;
        end
        WALK_TILES: begin
          if (decide & last_col & last_row)
            walk <= WALK_FINISH;
        end
        default: begin
          if (pop)
            walk <= WALK_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (walk == WALK_IDLE) begin
      row          <= 6'd0;
      col          <= 6'd0;
      frame_width  <= entry_width[0];
      frame_height <= entry_height[0];
    end else if (decide) begin
      if (last_col) begin
        col <= 6'd0;
        row <= row + 6'd1;
      end else begin
        col <= col + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (decide)
      next_valid <= 1'b1;
    else if (next_taken)
      next_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (decide) begin
      next_mask  <= head_match ? entry_mask[0] : 8'd0;
      next_first <= (position == 12'd0);
      next_last  <= last_col & last_row;
    end
  end

  // =========================================================================
  // Cell reads
  // =========================================================================

  reg          active;
  reg  [5:0]   read_cell;
  reg  [7:0]   mask;
  reg          tile_first;
  reg          tile_last;
  reg  [4:0]   credit;
  wire         issue;
  wire         tile_end;

  assign issue      = active & (credit != 5'd0);
  assign tile_end   = issue & (read_cell == 6'd63);
  assign next_taken = next_valid & (~active | tile_end);

  always @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (next_taken)
      active <= 1'b1;
    else if (tile_end)
      active <= 1'b0;
  end

  always @(posedge clk) begin
    if (next_taken) begin
      read_cell  <= 6'd0;
      mask       <= next_mask;
      tile_first <= next_first;
      tile_last  <= next_last;
    end else if (issue) begin
      read_cell <= read_cell + 6'd1;
    end
  end

  // =========================================================================
  // Egress credits
  // =========================================================================

  always @(posedge clk) begin
    if (!rst_n)
      credit <= CREDIT_INIT;
    else if (issue & ~egress_credit)
      credit <= credit - 5'd1;
    else if (~issue & egress_credit)
      credit <= credit + 5'd1;
  end

  assign rq_valid = issue;
  assign rq_cell  = read_cell;
  assign rq_mask  = mask;
  assign rq_first = tile_first & (read_cell == 6'd0);
  assign rq_last  = tile_last & (read_cell == 6'd63);

  assign evict_idle = (walk == WALK_IDLE) & ~next_valid & ~active & ~head_valid & ~pop_q & (credit == CREDIT_INIT);

endmodule
