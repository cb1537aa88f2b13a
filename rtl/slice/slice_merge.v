// ===========================================================================
// slice_merge.v : max-merge of feature rows into the tile bank
// ===========================================================================

module slice_merge (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         row_ready,
  input  wire         row_close,
  input  wire [5:0]   row_cell,
  input  wire         row_blocked,
  output wire         row_pop,
  input  wire [511:0] row_data,

  output wire         tile_read,
  output wire         tile_read_bank,
  output wire [5:0]   tile_read_cell,
  output wire         tile_write,
  output wire         tile_write_bank,
  output wire [5:0]   tile_write_cell,
  output wire [511:0] tile_write_data,
  input  wire [511:0] bank0_data,
  input  wire [511:0] bank1_data,
  input  wire [127:0] cell_valid,

  input  wire         bank_free,
  input  wire         bank_free_index,

  output wire         tile_done,
  output reg  [2:0]   worst_latency,
  output wire         busy
);

  // =========================================================================
  // Slot phase and bank state
  // =========================================================================

  reg       phase;
  reg [2:0] cycle_count;
  reg       tile_open;
  reg       fill_bank;
  reg       next_bank;
  reg [1:0] bank_busy;

  wire slot       = !phase && row_ready && !row_blocked;
  wire open_ready = !bank_busy[next_bank];
  wire start_close = slot && row_close;
  wire start_data  = slot && !row_close && (tile_open || open_ready);
  wire start_bank  = tile_open ? fill_bank : next_bank;

  assign row_pop = start_close || start_data;

  always @(posedge clk) begin
    if (reset) begin
      phase       <= 1'b0;
      cycle_count <= 3'd0;
      tile_open   <= 1'b0;
      fill_bank   <= 1'b0;
      next_bank   <= 1'b0;
      bank_busy   <= 2'b00;
    end else begin
      phase       <= !phase;
      cycle_count <= cycle_count + 3'd1;

      if (start_data && !tile_open) begin
        tile_open            <= 1'b1;
        fill_bank            <= next_bank;
        bank_busy[next_bank] <= 1'b1;
      end

      if (start_close && tile_open) begin
        tile_open <= 1'b0;
        next_bank <= !fill_bank;
      end

      if (bank_free)
        bank_busy[bank_free_index] <= 1'b0;
    end
  end

  // =========================================================================
  // Cycle 0: read row and tile cell
  // =========================================================================

  reg         stage1_valid;
  reg         stage1_close;
  reg         stage1_bank;
  reg  [5:0]  stage1_cell;
  reg         stage1_cell_valid;
  reg         stage1_forward;
  reg  [2:0]  stage1_stamp;

  reg         stage2_valid;
  reg         stage2_close;
  reg         stage2_bank;
  reg  [5:0]  stage2_cell;
  reg  [2:0]  stage2_stamp;

  reg         stage3_valid;
  reg         stage3_close;
  reg         stage3_bank;
  reg  [5:0]  stage3_cell;
  reg  [2:0]  stage3_stamp;

  reg  [511:0] stage2_data;
  reg  [511:0] stage3_data;

  assign tile_read      = start_data;
  assign tile_read_bank = start_bank;
  assign tile_read_cell = row_cell;

  // Only the merge two cycles ahead can still be unwritten at this read.
  wire forward_match = stage2_valid && !stage2_close && stage2_bank == start_bank && stage2_cell == row_cell;

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= row_pop;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always @(posedge clk) begin
    stage1_close      <= start_close;
    stage1_bank       <= start_bank;
    stage1_cell       <= row_cell;
    stage1_cell_valid <= cell_valid[{start_bank, row_cell}];
    stage1_forward    <= forward_match;
    stage1_stamp      <= cycle_count;

    stage2_close <= stage1_close;
    stage2_bank  <= stage1_bank;
    stage2_cell  <= stage1_cell;
    stage2_stamp <= stage1_stamp;

    stage3_close <= stage2_close;
    stage3_bank  <= stage2_bank;
    stage3_cell  <= stage2_cell;
    stage3_stamp <= stage2_stamp;
  end

  // =========================================================================
  // Cycle 1: compare and select with forwarding
  // =========================================================================

  wire [511:0] bank_data = stage1_bank ? bank1_data : bank0_data;
  wire [511:0] old_data  = stage1_forward ? stage3_data : (stage1_cell_valid ? bank_data : 512'd0);
  wire [511:0] max_data;

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_byte
      wire [7:0] row_byte = row_data[8*byte_index +: 8];
      wire [7:0] old_byte = old_data[8*byte_index +: 8];
      assign max_data[8*byte_index +: 8] = (row_byte > old_byte) ? row_byte : old_byte;
    end
  endgenerate

  // =========================================================================
  // Cycles 2 and 3: register, then write
  // =========================================================================

  wire merge_clk;

  pfn_clock_gate u_gate (
    .clk     (clk),
    .en      (stage1_valid || stage2_valid || reset),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  always @(posedge merge_clk) begin
    stage2_data <= max_data;
    stage3_data <= stage2_data;
  end

  assign tile_write      = stage3_valid && !stage3_close;
  assign tile_write_bank = stage3_bank;
  assign tile_write_cell = stage3_cell;
  assign tile_write_data = stage3_data;

  assign tile_done = stage3_valid && stage3_close;

  // =========================================================================
  // Read-to-write latency monitor
  // =========================================================================

  wire [2:0] latency = cycle_count - stage3_stamp;

  always @(posedge clk) begin
    if (reset)
      worst_latency <= 3'd0;
    else if (tile_write && latency > worst_latency)
      worst_latency <= latency;
  end

  assign busy = stage1_valid || stage2_valid || stage3_valid;

endmodule
