// ===========================================================================
// pfn_tap.v : IEEE 1149.1 test access port
// ===========================================================================

module pfn_tap (
  input  wire         tap_tck,
  input  wire         tap_tms,
  input  wire         tap_tdi,
  input  wire         tap_trst_n,
  output wire         tap_tdo,
  output wire         tap_tdo_en,

  // requests to the clock side
  output wire         bist_req,
  output wire         stat_req,

  // clock side results
  input  wire         mbist_done,
  input  wire         mbist_refused,
  input  wire [71:0]  mbist_fail,
  input  wire [82:0]  snapshot,
  input  wire         snapshot_ack,
  output wire         snapshot_ack_seen
);

  localparam [3:0] EXIT2_DR   = 4'h0;
  localparam [3:0] EXIT1_DR   = 4'h1;
  localparam [3:0] SHIFT_DR   = 4'h2;
  localparam [3:0] PAUSE_DR   = 4'h3;
  localparam [3:0] SELECT_IR  = 4'h4;
  localparam [3:0] UPDATE_DR  = 4'h5;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SELECT_DR  = 4'h7;
  localparam [3:0] EXIT2_IR   = 4'h8;
  localparam [3:0] EXIT1_IR   = 4'h9;
  localparam [3:0] SHIFT_IR   = 4'hA;
  localparam [3:0] PAUSE_IR   = 4'hB;
  localparam [3:0] IDLE       = 4'hC;
  localparam [3:0] UPDATE_IR  = 4'hD;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] RESET      = 4'hF;

  localparam [3:0] IR_IDCODE       = 4'b0001;
  localparam [3:0] IR_MBIST_CTRL   = 4'b0100;
  localparam [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam [3:0] IR_STAT_CTRL    = 4'b0110;
  localparam [3:0] IR_STATUS       = 4'b0111;

  localparam [31:0] IDCODE = 32'h15046001;

  // =========================================================================
  // Controller
  // =========================================================================

  // The registers reset on tap_trst_n without a release synchroniser, so
  // they are defined even with TCK stopped.
  reg  [3:0] state;
  reg  [3:0] state_next;

  always @(*) begin
    case (state)
      RESET:      state_next = tap_tms ? RESET     : IDLE;
      IDLE:       state_next = tap_tms ? SELECT_DR : IDLE;
      SELECT_DR:  state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   state_next = tap_tms ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tap_tms ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tap_tms ? SELECT_DR : IDLE;
      SELECT_IR:  state_next = tap_tms ? RESET     : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   state_next = tap_tms ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tap_tms ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:    state_next = tap_tms ? SELECT_DR : IDLE;
    endcase
  end

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      state <= RESET;
    else
      state <= state_next;
  end

  // =========================================================================
  // Instruction register
  // =========================================================================

  reg  [3:0] ir_shift;
  reg  [3:0] ir;

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      ir_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tap_tdi, ir_shift[3:1]};
  end

  // The instruction and the request bits change on the falling edge of TCK
  // in the update states and in Test-Logic-Reset, as IEEE 1149.1 asks, so
  // they take effect while TCK stays low.
  always @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      ir <= IR_IDCODE;
    else if (state == RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // =========================================================================
  // Clock side results
  // =========================================================================

  wire done_sync;
  wire refused_sync;
  wire ack_sync;

  pfn_sync u_done_sync (
    .clk (tap_tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  pfn_sync u_refused_sync (
    .clk (tap_tck),
    .d   (mbist_refused),
    .q   (refused_sync)
  );

  pfn_sync u_ack_sync (
    .clk (tap_tck),
    .d   (snapshot_ack),
    .q   (ack_sync)
  );

  assign snapshot_ack_seen = ack_sync;

  // =========================================================================
  // Data registers
  // =========================================================================

  // One shift register serves every data register. TDI enters at the
  // selected register's top bit, and bits above it are never read.
  reg  [83:0] dr_shift;
  reg  [83:0] shifted;
  reg  [83:0] captured;
  reg         bist_req_q;
  reg         stat_req_q;
  wire        snapshot_valid;

  assign snapshot_valid = (ack_sync == stat_req_q);

  always @(*) begin
    shifted = {tap_tdi, dr_shift[83:1]};
    case (ir)
      IR_IDCODE:       shifted[31] = tap_tdi;
      IR_MBIST_STATUS: shifted[73] = tap_tdi;
      IR_STATUS:       shifted[83] = tap_tdi;
      default:         shifted[0]  = tap_tdi;
    endcase
  end

  always @(*) begin
    captured = 84'd0;
    case (ir)
      IR_IDCODE:       captured[31:0] = IDCODE;
      IR_MBIST_CTRL:   captured[0]    = bist_req_q;
      IR_MBIST_STATUS: captured[73:0] = {mbist_fail & {72{done_sync}}, refused_sync, done_sync};
      IR_STAT_CTRL:    captured[0]    = stat_req_q;
      IR_STATUS:       captured[83:0] = {snapshot & {83{snapshot_valid}}, ack_sync};
      default:         captured[0]    = 1'b0;
    endcase
  end

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      dr_shift <= 84'd0;
    else if (state == CAPTURE_DR)
      dr_shift <= captured;
    else if (state == SHIFT_DR)
      dr_shift <= shifted;
  end

  always @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      bist_req_q <= 1'b0;
      stat_req_q <= 1'b0;
    end else if (state == RESET) begin
      bist_req_q <= 1'b0;
      stat_req_q <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_MBIST_CTRL)
        bist_req_q <= dr_shift[0];
      if (ir == IR_STAT_CTRL)
        stat_req_q <= dr_shift[0];
    end
  end

  assign bist_req = bist_req_q;
  assign stat_req = stat_req_q;

  // =========================================================================
  // TDO
  // =========================================================================

  reg tdo_q;
  reg tdo_en_q;

  always @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en_q <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

  assign tap_tdo    = tdo_q;
  assign tap_tdo_en = tdo_en_q;

endmodule
