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
  reg        head_valid;
  reg        head_close;
  reg  [5:0] head_cell;

  reg        end_pending;

  assign push_close = head_valid && head_close;
  assign push_row   = head_valid && !head_close && end_pending;
  assign push_cell  = head_cell;

  wire event_pop = push_close || push_row;

  assign event_full = (event_count == 3'd4);

  wire [1:0] read_next  = event_pop ? event_read + 2'd1 : event_read;
  wire [2:0] count_next = event_count + {2'd0, event_push} - {2'd0, event_pop};

  always @(posedge clk) begin
    if (reset) begin
      event_write <= 2'd0;
      event_read  <= 2'd0;
      event_count <= 3'd0;
      head_valid  <= 1'b0;
    end else begin
      if (event_push)
        event_write <= event_write + 2'd1;
      event_read  <= read_next;
      event_count <= count_next;
      head_valid  <= (count_next != 3'd0);
    end
  end

  always @(posedge clk) begin
    if (event_push)
      event_entry[event_write] <= {event_close, event_cell};
  end

  // The head is registered, so the row push does not wait for the entry
  // read. An entry written this cycle at the new head goes straight in.
  always @(posedge clk) begin
    if (event_push && (event_write == read_next))
      {head_close, head_cell} <= {event_close, event_cell};
    else
      {head_close, head_cell} <= event_entry[read_next];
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

  // Every channel compares against its own maximum, so no channel select
  // lies between the requant result and the update.
  wire [3:0] position = {result_index, result_half};

  // The push reads the maxima and restarts them at 0 in the same cycle
  genvar channel;
  generate
    for (channel = 0; channel < 64; channel = channel + 1) begin : g_channel
      localparam integer UNIT     = channel / 16;
      localparam integer POSITION = channel % 16;

      wire [7:0] incoming = results[8*UNIT +: 8];
      wire       hit      = result_valid && (position == POSITION[3:0]);
      wire       greater  = incoming > maximum[channel];

      always @(posedge max_clk) begin
        if (reset)
          maximum[channel] <= 8'd0;
        else if (hit && (push_row || greater))
          maximum[channel] <= incoming;
        else if (push_row)
          maximum[channel] <= 8'd0;
      end

      assign push_data[8*channel +: 8] = maximum[channel];
    end
  endgenerate

  assign busy = head_valid || end_pending;

endmodule
