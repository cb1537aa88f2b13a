// ===========================================================================
// slice_running_max.v : per-chunk channel maximum and row push
// ===========================================================================

module slice_running_max (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         result_valid,
  input  wire [2:0]   result_index,
  input  wire         result_half,
  input  wire         result_end,
  input  wire [31:0]  results,

  input  wire         event_push,
  input  wire         event_close,
  input  wire [5:0]   event_cell,
  output wire         event_full,

  output wire         push_row,
  output wire         push_close,
  output wire [5:0]   push_cell,
  output wire [511:0] push_data,

  output wire         busy
);

  // =========================================================================
  // Chunk and close order
  // =========================================================================

  reg  [6:0] event_entry [0:3];
  reg  [1:0] event_write;
  reg  [1:0] event_read;
  reg  [2:0] event_count;

  wire       head_valid = (event_count != 3'd0);
  wire       head_close = event_entry[event_read][6];
  wire [5:0] head_cell  = event_entry[event_read][5:0];

  reg        end_pending;

  assign push_close = head_valid && head_close;
  assign push_row   = head_valid && !head_close && end_pending;
  assign push_cell  = head_cell;

  wire event_pop = push_close || push_row;

  assign event_full = (event_count == 3'd4);

  always @(posedge clk) begin
    if (reset) begin
      event_write <= 2'd0;
      event_read  <= 2'd0;
      event_count <= 3'd0;
    end else begin
      if (event_push)
        event_write <= event_write + 2'd1;
      if (event_pop)
        event_read <= event_read + 2'd1;
      if (event_push && !event_pop)
        event_count <= event_count + 3'd1;
      else if (event_pop && !event_push)
        event_count <= event_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (event_push)
      event_entry[event_write] <= {event_close, event_cell};
  end

  always @(posedge clk) begin
    if (reset)
      end_pending <= 1'b0;
    else if (result_valid && result_end)
      end_pending <= 1'b1;
    else if (push_row)
      end_pending <= 1'b0;
  end

  // =========================================================================
  // Channel maxima
  // =========================================================================

  wire max_clk;

  pfn_clock_gate u_gate (
    .clk     (clk),
    .en      (result_valid || push_row || reset),
    .test_en (scan_en),
    .gclk    (max_clk)
  );

  reg [7:0] maximum [0:63];

  // One compare per requant unit, against the channel it writes this cycle
  wire [3:0] position = {result_index, result_half};
  wire [3:0] greater;

  genvar unit;
  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
      wire [5:0] target  = {unit[1:0], position};
      wire [7:0] current = maximum[target];
      assign greater[unit] = results[8*unit +: 8] > current;
    end
  endgenerate

  // The push reads the maxima and restarts them at 0 in the same cycle
  genvar channel;
  generate
    for (channel = 0; channel < 64; channel = channel + 1) begin : g_channel
      localparam integer UNIT     = channel / 16;
      localparam integer POSITION = channel % 16;

      wire [7:0] incoming = results[8*UNIT +: 8];
      wire       hit      = result_valid && (position == POSITION[3:0]);

      always @(posedge max_clk) begin
        if (reset)
          maximum[channel] <= 8'd0;
        else if (hit && (push_row || greater[UNIT]))
          maximum[channel] <= incoming;
        else if (push_row)
          maximum[channel] <= 8'd0;
      end

      assign push_data[8*channel +: 8] = maximum[channel];
    end
  endgenerate

  assign busy = head_valid || end_pending;

endmodule
