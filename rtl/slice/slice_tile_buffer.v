// ===========================================================================
// slice_tile_buffer.v : two tile banks with per-cell valid bits
// ===========================================================================

module slice_tile_buffer (
  input  wire         clk,
  input  wire         reset,

  input  wire         merge_read,
  input  wire         merge_read_bank,
  input  wire [5:0]   merge_read_cell,
  input  wire         merge_write,
  input  wire         merge_write_bank,
  input  wire [5:0]   merge_write_cell,
  input  wire [511:0] merge_write_data,

  input  wire         readout_read,
  input  wire         readout_bank,
  input  wire [5:0]   readout_cell,

  input  wire         bank_free,
  input  wire         bank_free_index,

  output wire [511:0] bank0_data,
  output wire [511:0] bank1_data,
  output wire [127:0] cell_valid,

  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [5:0]   bist_addr,
  input  wire         bist_data
);

  // =========================================================================
  // Valid bits, bank-major
  // =========================================================================

  reg [127:0] valid;

  always @(posedge clk) begin
    if (reset) begin
      valid <= 128'd0;
    end else begin
      if (merge_write)
        valid[{merge_write_bank, merge_write_cell}] <= 1'b1;
      if (bank_free && !bank_free_index)
        valid[63:0] <= 64'd0;
      if (bank_free && bank_free_index)
        valid[127:64] <= 64'd0;
    end
  end

  assign cell_valid = valid;

  // =========================================================================
  // Banks
  // =========================================================================

  // Merges read on even cycles and write on odd ones, and the readout only
  // reads a closed bank, so a bank never sees two requests in one cycle.
  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire       merge_reads  = merge_read && (merge_read_bank == bank);
      wire       merge_writes = merge_write && (merge_write_bank == bank);
      wire       readout_hit  = readout_read && (readout_bank == bank);
      wire       ce           = merge_reads || merge_writes || readout_hit;
      wire [5:0] address      = merge_writes ? merge_write_cell : (merge_reads ? merge_read_cell : readout_cell);
      wire [511:0] rdata;

      pfn_sram_64x256 u_low (
        .clk       (clk),
        .ce        (ce),
        .we        (merge_writes),
        .addr      (address),
        .wdata     (merge_write_data[255:0]),
        .rdata     (rdata[255:0]),
        .bist_en   (bist_en),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_data (bist_data)
      );

      pfn_sram_64x256 u_high (
        .clk       (clk),
        .ce        (ce),
        .we        (merge_writes),
        .addr      (address),
        .wdata     (merge_write_data[511:256]),
        .rdata     (rdata[511:256]),
        .bist_en   (bist_en),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_data (bist_data)
      );

      if (bank == 0) begin : g_out0
        assign bank0_data = rdata;
      end else begin : g_out1
        assign bank1_data = rdata;
      end
    end
  endgenerate

endmodule
