// ===========================================================================
// pfn_ingress.v : point stream checks and packet buffers
// ===========================================================================

module pfn_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // point stream
  input  wire [127:0] pt_tdata,
  input  wire         pt_tvalid,
  input  wire         pt_tlast,
  input  wire         pt_tuser,
  output wire         pt_ready,
  input  wire         port_open,
  input  wire         port_hold,

  // checked packets
  output wire         pk_valid,
  output wire [127:0] pk_data,
  output wire         pk_first,
  output wire [1:0]   pk_type,
  output wire [6:0]   pk_width,
  output wire [6:0]   pk_height,
  input  wire         pk_take,

  // error counters
  output wire [15:0]  err_length,
  output wire [15:0]  err_stray,
  output wire [15:0]  err_field,
  output wire [15:0]  err_range,
  output wire [15:0]  err_order,

  output wire         ingress_idle
);

  localparam [1:0] TYPE_CHUNK  = 2'd1;
  localparam [1:0] TYPE_CONFIG = 2'd2;
  localparam [1:0] TYPE_END    = 2'd3;

  // =========================================================================
  // Input register
  // =========================================================================

  // The port is registered without an enable at the west edge, so pt_tvalid
  // drives a single flop and the buffer enables start from a register.
  reg          ready_q;
  reg          in_valid;
  reg  [127:0] in_data;
  reg          in_last;
  reg          in_user;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= pt_tvalid & ready_q;
  end

  always @(posedge clk) begin
    in_data <= pt_tdata;
    in_last <= pt_tlast;
    in_user <= pt_tuser;
  end

  assign pt_ready = ready_q;

  // =========================================================================
  // Skid buffer
  // =========================================================================

  // The main register and two skid entries form a queue of three. Two beats
  // can be on their way when ready falls (one in the input register, one on
  // the port), so ready is kept only while at most one entry stays full.
  reg          main_valid;
  reg  [127:0] main_data;
  reg          main_last;
  reg          main_user;
  reg  [1:0]   skid_valid;
  reg  [127:0] skid_data [0:1];
  reg  [1:0]   skid_last;
  reg  [1:0]   skid_user;
  wire         stall;
  wire         main_free;
  wire         main_from_skid;
  wire         main_from_input;
  wire [1:0]   skid_valid_next;
  wire         skid_0_from_skid;
  wire         skid_0_from_input;
  wire         skid_1_from_input;
  wire         main_valid_next;
  wire [1:0]   fill_next;

  assign main_free         = ~main_valid | ~stall;
  assign main_from_skid    = main_free & skid_valid[0];
  assign main_from_input   = main_free & ~skid_valid[0] & in_valid;

  // entry 0 is the older skid entry
  assign skid_0_from_skid  = main_free & skid_valid[1];
  assign skid_0_from_input = in_valid & (main_free ? (skid_valid[0] & ~skid_valid[1]) : ~skid_valid[0]);
  assign skid_1_from_input = in_valid & (main_free ? skid_valid[1] : skid_valid[0]);

  assign main_valid_next    = main_free ? (skid_valid[0] | in_valid) : 1'b1;
  assign skid_valid_next[0] = main_free ? (skid_valid[1] | (skid_valid[0] & in_valid)) : (skid_valid[0] | in_valid);
  assign skid_valid_next[1] = main_free ? (skid_valid[1] & in_valid) : (skid_valid[1] | (skid_valid[0] & in_valid));

  assign fill_next = {1'b0, main_valid_next} + {1'b0, skid_valid_next[0]} + {1'b0, skid_valid_next[1]};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 2'b00;
    end else begin
      ready_q    <= (fill_next <= 2'd1) & port_open & ~port_hold;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always @(posedge clk) begin
    if (main_from_skid) begin
      main_data <= skid_data[0];
      main_last <= skid_last[0];
      main_user <= skid_user[0];
    end else if (main_from_input) begin
      main_data <= in_data;
      main_last <= in_last;
      main_user <= in_user;
    end
  end

  always @(posedge clk) begin
    if (skid_0_from_skid) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
      skid_user[0] <= skid_user[1];
    end else if (skid_0_from_input) begin
      skid_data[0] <= in_data;
      skid_last[0] <= in_last;
      skid_user[0] <= in_user;
    end
    if (skid_1_from_input) begin
      skid_data[1] <= in_data;
      skid_last[1] <= in_last;
      skid_user[1] <= in_user;
    end
  end

  // =========================================================================
  // Header decode
  // =========================================================================

  wire [3:0]   head_type;
  wire [5:0]   head_col;
  wire [5:0]   head_row;
  wire [7:0]   head_cell;
  wire [7:0]   head_count;
  wire [7:0]   head_addr;
  wire [11:0]  head_tile;
  wire         head_chunk;
  wire         head_config;
  wire         head_end;
  wire         head_field_err;
  wire         head_range_err;
  wire         head_order_err;
  wire [4:0]   head_last_index;

  reg          frame_open;
  reg  [6:0]   frame_width;
  reg  [6:0]   frame_height;
  reg  [11:0]  last_tile;
  reg  [6:0]   canvas_width;
  reg  [6:0]   canvas_height;
  wire [6:0]   size_width;
  wire [6:0]   size_height;

  assign head_type   = main_data[3:0];
  assign head_col    = main_data[13:8];
  assign head_row    = main_data[19:14];
  assign head_cell   = main_data[31:24];
  assign head_count  = main_data[39:32];
  assign head_addr   = main_data[15:8];
  assign head_tile   = {head_row, head_col};

  assign head_chunk  = (head_type == 4'd1);
  assign head_config = (head_type == 4'd2);
  assign head_end    = (head_type == 4'd3);

  assign head_field_err = ~(head_chunk | head_config | head_end) |
                          (head_chunk & ((head_cell > 8'd63) | (head_count == 8'd0) | (head_count > 8'd32)));

  // the frame's size, or the register's for a frame not yet open
  assign size_width  = frame_open ? frame_width  : canvas_width;
  assign size_height = frame_open ? frame_height : canvas_height;

  assign head_range_err = ({1'b0, head_row} >= size_height) | ({1'b0, head_col} >= size_width);
  assign head_order_err = frame_open & (head_tile < last_tile);

  assign head_last_index = head_count[5:1] + {4'd0, head_count[0]};

  // =========================================================================
  // Packet checks
  // =========================================================================

  reg          in_packet;
  reg  [1:0]   packet_type;
  reg          packet_field_err;
  reg          packet_length_err;
  reg          packet_range_err;
  reg          packet_order_err;
  reg  [4:0]   packet_index;
  reg  [4:0]   packet_last_index;
  reg  [11:0]  packet_tile;
  reg  [8:0]   config_addr;
  reg          control_pending;
  reg  [6:0]   pending_width;
  reg  [6:0]   pending_height;

  reg          fill_sel;
  reg  [1:0]   buf_full;
  reg  [1:0]   buf_type   [0:1];
  reg  [4:0]   buf_last   [0:1];
  reg  [6:0]   buf_width  [0:1];
  reg  [6:0]   buf_height [0:1];

  wire         take;
  wire         header;
  wire         data_beat;
  wire         stray_beat;
  wire [4:0]   data_index;
  wire         data_length_err;
  wire         end_length_err;
  wire         packet_end;
  wire         end_field_err;
  wire         end_range_err;
  wire         end_order_err;
  wire         commit;
  wire         cut;
  wire [1:0]   end_type;
  wire [4:0]   end_index;

  assign stall      = main_user & buf_full[fill_sel];
  assign take       = main_valid & ~stall;
  assign header     = take & main_user;
  assign data_beat  = take & ~main_user & in_packet;
  assign stray_beat = take & ~main_user & ~in_packet;
  assign cut        = header & in_packet;

  // beat index saturates at 17, one past the longest packet
  assign data_index = (packet_index == 5'd17) ? 5'd17 : packet_index + 5'd1;

  assign data_length_err = (packet_type == TYPE_CHUNK  & ((main_last & (data_index < packet_last_index)) |
                                                         (~main_last & (data_index == packet_last_index)))) |
                           (packet_type == TYPE_CONFIG & (data_index == 5'd17)) |
                           (packet_type == TYPE_END);

  // a header with pt_tlast ends its packet at once
  assign packet_end     = take & main_last & (main_user | in_packet);
  assign end_type       = main_user ? head_type[1:0] : packet_type;
  assign end_index      = main_user ? 5'd0 : data_index;
  assign end_field_err  = main_user ? head_field_err : packet_field_err;
  assign end_length_err = main_user ? ~head_end : (packet_length_err | data_length_err);
  assign end_range_err  = main_user ? (head_chunk & head_range_err) : packet_range_err;
  assign end_order_err  = main_user ? (head_chunk & head_order_err) : packet_order_err;
  assign commit         = packet_end & ~end_field_err & ~end_length_err & ~end_range_err & ~end_order_err;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (take) begin
      if (main_user)
        in_packet <= ~main_last;
      else if (main_last)
        in_packet <= 1'b0;
    end
  end

  wire         control_hit;
  wire         control_write;
  wire [6:0]   control_width;
  wire [6:0]   control_height;

  // the control word can arrive in the beat that commits its packet
  assign control_hit    = data_beat & (packet_type == TYPE_CONFIG) & (config_addr == 9'h070);
  assign control_write  = control_pending | control_hit;
  assign control_width  = control_hit ? main_data[6:0]  : pending_width;
  assign control_height = control_hit ? main_data[14:8] : pending_height;

  always @(posedge clk) begin
    if (header) begin
      packet_type       <= head_type[1:0];
      packet_field_err  <= head_field_err;
      packet_length_err <= 1'b0;
      packet_range_err  <= head_chunk & head_range_err;
      packet_order_err  <= head_chunk & head_order_err;
      packet_index      <= 5'd0;
      packet_last_index <= head_last_index;
      packet_tile       <= head_tile;
      config_addr       <= {1'b0, head_addr};
      control_pending   <= 1'b0;
    end else if (data_beat) begin
      packet_length_err <= packet_length_err | data_length_err;
      packet_index      <= data_index;
      config_addr       <= config_addr + 9'd1;
      if (control_hit) begin
        control_pending <= 1'b1;
        pending_width   <= main_data[6:0];
        pending_height  <= main_data[14:8];
      end
    end
  end

  // =========================================================================
  // Frame and canvas size
  // =========================================================================

  wire [6:0]   new_width;
  wire [6:0]   new_height;

  // a size of 0 or above 64 is taken as 64
  assign new_width  = ((control_width  == 7'd0) | (control_width  > 7'd64)) ? 7'd64 : control_width;
  assign new_height = ((control_height == 7'd0) | (control_height > 7'd64)) ? 7'd64 : control_height;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_width   <= 7'd64;
      frame_height  <= 7'd64;
      last_tile     <= 12'd0;
      canvas_width  <= 7'd64;
      canvas_height <= 7'd64;
    end else if (commit) begin
      if (end_type == TYPE_CHUNK) begin
        frame_open   <= 1'b1;
        frame_width  <= size_width;
        frame_height <= size_height;
        last_tile    <= packet_tile;
      end
      if (end_type == TYPE_END)
        frame_open <= 1'b0;
      if (end_type == TYPE_CONFIG & control_write) begin
        canvas_width  <= new_width;
        canvas_height <= new_height;
      end
    end
  end

  // =========================================================================
  // Packet buffers
  // =========================================================================

  // Two buffers of 17 beats: one fills while the other drains, and a packet
  // is passed on only once its last beat has been checked.
  wire [127:0] buffer_0 [0:16];
  wire [127:0] buffer_1 [0:16];
  wire [16:0]  row_write;
  wire [16:0]  row_gclk_0;
  wire [16:0]  row_gclk_1;

  genvar r;
  generate
    for (r = 0; r < 17; r = r + 1) begin : g_row
      assign row_write[r] = (header & (r == 0)) | (data_beat & (data_index == r));

      pfn_clock_gate u_gate_0 (
        .clk     (clk),
        .en      ((row_write[r] & ~fill_sel) | ~rst_n),
        .test_en (scan_en),
        .gclk    (row_gclk_0[r])
      );

      pfn_clock_gate u_gate_1 (
        .clk     (clk),
        .en      ((row_write[r] & fill_sel) | ~rst_n),
        .test_en (scan_en),
        .gclk    (row_gclk_1[r])
      );

      reg [127:0] row_0;
      reg [127:0] row_1;

      always @(posedge row_gclk_0[r]) begin
        row_0 <= main_data;
      end

      always @(posedge row_gclk_1[r]) begin
        row_1 <= main_data;
      end

      assign buffer_0[r] = row_0;
      assign buffer_1[r] = row_1;
    end
  endgenerate

  // drain
  reg          drain_sel;
  reg  [4:0]   drain_index;
  reg          pk_valid_q;
  reg  [127:0] pk_data_q;
  reg          pk_first_q;
  reg  [1:0]   pk_type_q;
  reg  [6:0]   pk_width_q;
  reg  [6:0]   pk_height_q;
  wire         load;
  wire         drain_done;
  wire [127:0] read_word;
  wire         pk_gclk;

  assign load       = buf_full[drain_sel] & (~pk_valid_q | pk_take);
  assign drain_done = load & (drain_index == buf_last[drain_sel]);
  assign read_word  = drain_sel ? buffer_1[drain_index] : buffer_0[drain_index];

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_sel    <= 1'b0;
      drain_sel   <= 1'b0;
      drain_index <= 5'd0;
      buf_full    <= 2'b00;
      pk_valid_q  <= 1'b0;
    end else begin
      if (commit) begin
        fill_sel           <= ~fill_sel;
        buf_full[fill_sel] <= 1'b1;
      end
      if (drain_done) begin
        buf_full[drain_sel] <= 1'b0;
        drain_sel           <= ~drain_sel;
        drain_index         <= 5'd0;
      end else if (load) begin
        drain_index <= drain_index + 5'd1;
      end
      if (load)
        pk_valid_q <= 1'b1;
      else if (pk_take)
        pk_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (commit) begin
      buf_type[fill_sel]   <= end_type;
      buf_last[fill_sel]   <= end_index;
      buf_width[fill_sel]  <= size_width;
      buf_height[fill_sel] <= size_height;
    end
  end

  pfn_clock_gate u_pk_gate (
    .clk     (clk),
    .en      (load | ~rst_n),
    .test_en (scan_en),
    .gclk    (pk_gclk)
  );

  always @(posedge pk_gclk) begin
    pk_data_q   <= read_word;
    pk_first_q  <= (drain_index == 5'd0);
    pk_type_q   <= buf_type[drain_sel];
    pk_width_q  <= buf_width[drain_sel];
    pk_height_q <= buf_height[drain_sel];
  end

  assign pk_valid  = pk_valid_q;
  assign pk_data   = pk_data_q;
  assign pk_first  = pk_first_q;
  assign pk_type   = pk_type_q;
  assign pk_width  = pk_width_q;
  assign pk_height = pk_height_q;

  // =========================================================================
  // Error counters
  // =========================================================================

  // A header that cuts a packet short can end in the same beat, so two
  // packets may be counted in one cycle.
  wire         end_bad;
  wire [1:0]   add_length;
  wire [1:0]   add_stray;
  wire [1:0]   add_field;
  wire [1:0]   add_range;
  wire [1:0]   add_order;
  reg  [15:0]  count_length;
  reg  [15:0]  count_stray;
  reg  [15:0]  count_field;
  reg  [15:0]  count_range;
  reg  [15:0]  count_order;

  assign end_bad    = packet_end & ~commit;

  assign add_field  = {1'b0, cut & packet_field_err} +
                      {1'b0, end_bad & end_field_err};
  assign add_length = {1'b0, cut & ~packet_field_err} +
                      {1'b0, end_bad & ~end_field_err & end_length_err};
  assign add_range  = {1'b0, end_bad & ~end_field_err & ~end_length_err & end_range_err};
  assign add_order  = {1'b0, end_bad & ~end_field_err & ~end_length_err & ~end_range_err};
  assign add_stray  = {1'b0, stray_beat};

  // The increments are registered before the counters, so the packet
  // checks and the 16-bit adders fall in different cycles.
  reg  [1:0]   add_length_q;
  reg  [1:0]   add_stray_q;
  reg  [1:0]   add_field_q;
  reg  [1:0]   add_range_q;
  reg  [1:0]   add_order_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      add_length_q <= 2'd0;
      add_stray_q  <= 2'd0;
      add_field_q  <= 2'd0;
      add_range_q  <= 2'd0;
      add_order_q  <= 2'd0;
      count_length <= 16'd0;
      count_stray  <= 16'd0;
      count_field  <= 16'd0;
      count_range  <= 16'd0;
      count_order  <= 16'd0;
    end else begin
      add_length_q <= add_length;
      add_stray_q  <= add_stray;
      add_field_q  <= add_field;
      add_range_q  <= add_range;
      add_order_q  <= add_order;
      count_length <= saturate(count_length, add_length_q);
      count_stray  <= saturate(count_stray,  add_stray_q);
      count_field  <= saturate(count_field,  add_field_q);
      count_range  <= saturate(count_range,  add_range_q);
      count_order  <= saturate(count_order,  add_order_q);
    end
  end

  // Both sums come from the count alone, so the registered increment only
  // picks one at the end.
  function [15:0] saturate;
    input [15:0] count;
    input [1:0]  add;
    reg   [16:0] plus_one;
    reg   [16:0] plus_two;
    begin
      plus_one = {1'b0, count} + 17'd1;
      plus_two = {1'b0, count} + 17'd2;
      case (add)
        2'd0:    saturate = count;
        2'd1:    saturate = plus_one[16] ? 16'hFFFF : plus_one[15:0];
        default: saturate = plus_two[16] ? 16'hFFFF : plus_two[15:0];
      endcase
    end
  endfunction

  assign err_length = count_length;
  assign err_stray  = count_stray;
  assign err_field  = count_field;
  assign err_range  = count_range;
  assign err_order  = count_order;

  assign ingress_idle = ~in_valid & ~main_valid & ~(|skid_valid) & ~in_packet & ~(|buf_full) & ~pk_valid_q & ~frame_open;

endmodule
