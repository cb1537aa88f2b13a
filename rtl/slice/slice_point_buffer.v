// ===========================================================================
// slice_point_buffer.v : 256-entry dispatch buffer with credit return
// ===========================================================================

module slice_point_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         write,
  input  wire [1:0]   write_kind,
  input  wire [127:0] write_data,

  output reg          entry_valid,
  output reg  [1:0]   entry_kind,
  output reg  [127:0] entry_data,
  input  wire         entry_pop,

  output wire         credit,
  output wire [127:0] memory_rdata,

  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [7:0]   bist_addr,
  input  wire         bist_data,

  output wire         busy
);

  // =========================================================================
  // Pointers
  // =========================================================================

  reg [7:0] write_pointer;
  reg [7:0] read_pointer;
  reg [8:0] count;
  reg       read_pending;

  // Writes never wait, because the dispatch has no back-pressure. Reads take the
  // cycles between them, and one entry is held ahead of the feature unit.
  wire read = !write && (count != 9'd0) && !read_pending && (!entry_valid || entry_pop);

  assign credit = read;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      count         <= 9'd0;
      read_pending  <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      if (write && !read)
        count <= count + 9'd1;
      else if (read && !write)
        count <= count - 9'd1;
      read_pending <= read;
    end
  end

  // =========================================================================
  // Entry kinds
  // =========================================================================

  reg [1:0] kind [0:255];
  reg [1:0] pending_kind;

  always @(posedge clk) begin
    if (write)
      kind[write_pointer] <= write_kind;
  end

  // Read every cycle, so the late read strobe is not on the path. Only the
  // value that follows a read is used.
  always @(posedge clk)
    pending_kind <= kind[read_pointer];

  // =========================================================================
  // Point memories, one point of the pair in each
  // =========================================================================

  wire       memory_ce      = write || read;
  wire [7:0] memory_address = write ? write_pointer : read_pointer;

  pfn_sram_256x64 u_point0 (
    .clk       (clk),
    .ce        (memory_ce),
    .we        (write),
    .addr      (memory_address),
    .wdata     (write_data[63:0]),
    .rdata     (memory_rdata[63:0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  pfn_sram_256x64 u_point1 (
    .clk       (clk),
    .ce        (memory_ce),
    .we        (write),
    .addr      (memory_address),
    .wdata     (write_data[127:64]),
    .rdata     (memory_rdata[127:64]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // =========================================================================
  // Entry held for the feature unit
  // =========================================================================

  always @(posedge clk) begin
    if (reset)
      entry_valid <= 1'b0;
    else if (read_pending)
      entry_valid <= 1'b1;
    else if (entry_pop)
      entry_valid <= 1'b0;
  end

  wire entry_clk;

  pfn_clock_gate u_gate (
    .clk     (clk),
    .en      (read_pending || reset),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_kind <= pending_kind;
    entry_data <= memory_rdata;
  end

  assign busy = (count != 9'd0) || read_pending || entry_valid;

endmodule
