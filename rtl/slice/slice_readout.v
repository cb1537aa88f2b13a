// ===========================================================================
// slice_readout.v : cell reads of the oldest closed tile bank
// ===========================================================================

module slice_readout (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         request_valid,
  input  wire [5:0]   request_cell,
  input  wire         request_select,

  output wire         tile_read,
  output wire         tile_bank,
  output wire [5:0]   tile_cell,
  input  wire [511:0] bank0_data,
  input  wire [511:0] bank1_data,
  input  wire [127:0] cell_valid,

  output wire         bank_free,
  output wire         bank_free_index,

  output reg  [511:0] data
);

  // =========================================================================
  // Memory read and bank release
  // =========================================================================

  reg read_bank;

  wire selected = request_valid && request_select;

  assign tile_read       = selected;
  assign tile_bank       = read_bank;
  assign tile_cell       = request_cell;
  assign bank_free       = selected && (request_cell == 6'd63);
  assign bank_free_index = read_bank;

  reg answer_valid;
  reg answer_hit;
  reg answer_bank;
  reg answer_live;

  always @(posedge clk) begin
    if (reset) begin
      read_bank    <= 1'b0;
      answer_valid <= 1'b0;
      answer_hit   <= 1'b0;
      answer_live  <= 1'b0;
    end else begin
      if (bank_free)
        read_bank <= !read_bank;
      answer_valid <= request_valid;
      answer_hit   <= selected && cell_valid[{read_bank, request_cell}];
      answer_live  <= answer_hit;
    end
  end

  always @(posedge clk)
    answer_bank <= read_bank;

  // =========================================================================
  // Output word, zero unless a written cell was selected
  // =========================================================================

  wire readout_clk;

  pfn_clock_gate u_gate (
    .clk     (clk),
    .en      (answer_valid || answer_live || reset),
    .test_en (scan_en),
    .gclk    (readout_clk)
  );

  wire [511:0] bank_data = answer_bank ? bank1_data : bank0_data;

  always @(posedge readout_clk) begin
    if (reset || !answer_hit)
      data <= 512'd0;
    else
      data <= bank_data;
  end

endmodule
