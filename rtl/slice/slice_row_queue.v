// ===========================================================================
// slice_row_queue.v : 64-row queue of chunk results and tile closes
// ===========================================================================

module slice_row_queue (
  input  wire         clk,
  input  wire         reset,

  input  wire         reserve,
  output wire         space,

  input  wire         push_row,
  input  wire         push_close,
  input  wire [5:0]   push_cell,
  input  wire [511:0] push_data,

  output wire         head_valid,
  output wire         head_close,
  output wire [5:0]   head_cell,
  input  wire         pop,
  output wire [511:0] row_data,

  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [5:0]   bist_addr,
  input  wire         bist_data,

  output wire         busy
);

  // =========================================================================
  // Pointers and counts
  // =========================================================================

  reg [5:0] write_pointer;
  reg [5:0] read_pointer;
  reg [6:0] stored;
  reg [6:0] reserved;

  wire push = push_row || push_close;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored        <= 7'd0;
      reserved      <= 7'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 6'd1;
      if (pop)
        read_pointer <= read_pointer + 6'd1;

      if (push && !pop)
        stored <= stored + 7'd1;
      else if (pop && !push)
        stored <= stored - 7'd1;

      if (reserve && !pop)
        reserved <= reserved + 7'd1;
      else if (pop && !reserve)
        reserved <= reserved - 7'd1;
    end
  end

  assign space      = (reserved != 7'd64);
  assign head_valid = (stored != 7'd0);
  assign busy       = (reserved != 7'd0);

  // =========================================================================
  // Row flags
  // =========================================================================

  reg [5:0]  row_cell [0:63];
  reg [63:0] close;
  reg [5:0]  next_cell;
  reg        next_close;

  always @(posedge clk) begin
    if (push) begin
      row_cell[write_pointer] <= push_cell;
      close[write_pointer]    <= push_close;
    end
  end

  // The head flags are registered, so the merge start and the tile address
  // do not wait for a 64-way read. Both candidates are read from registers
  // and the pop only picks between them.
  reg  [5:0] after_pointer;

  always @(posedge clk) begin
    if (reset)
      after_pointer <= 6'd1;
    else if (pop)
      after_pointer <= after_pointer + 6'd1;
  end

  // A push lands at the head when the queue is empty, and just behind it
  // when it holds one row
  wire       after_bypass = push && (stored == 7'd1);
  wire       head_bypass  = push && (stored == 7'd0);
  wire [6:0] after_entry  = after_bypass ? {push_close, push_cell} : {close[after_pointer], row_cell[after_pointer]};
  wire [6:0] head_entry   = head_bypass ? {push_close, push_cell} : {next_close, next_cell};

  always @(posedge clk)
    {next_close, next_cell} <= pop ? after_entry : head_entry;

  assign head_cell  = next_cell;
  assign head_close = next_close;

  // =========================================================================
  // Row memories, channels 0 to 31 and 32 to 63
  // =========================================================================

  wire       memory_read    = pop && !head_close;
  wire       memory_ce      = push_row || memory_read;
  wire [5:0] memory_address = push_row ? write_pointer : read_pointer;

  pfn_sram_64x256 u_low (
    .clk       (clk),
    .ce        (memory_ce),
    .we        (push_row),
    .addr      (memory_address),
    .wdata     (push_data[255:0]),
    .rdata     (row_data[255:0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  pfn_sram_64x256 u_high (
    .clk       (clk),
    .ce        (memory_ce),
    .we        (push_row),
    .addr      (memory_address),
    .wdata     (push_data[511:256]),
    .rdata     (row_data[511:256]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

endmodule
