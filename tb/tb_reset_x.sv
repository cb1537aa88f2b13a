// ===========================================================================
// tb_reset_x.sv : no unknown control output after reset
// ===========================================================================

`timescale 1ns/1ps

module tb_reset_x;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real TCK_PERIOD_NS = 20.0;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk;
  logic tap_tck;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // Started off the clk edges so the two clocks drift against each other
  initial begin
    tap_tck = 1'b0;
    #3.3;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tap_tck = ~tap_tck;
    end
  end

  // =========================================================================
  // Design and checked outputs
  // =========================================================================

  logic rst_n;

`ifdef RESET_LEVEL_TOP
  localparam string LEVEL = "jacana_pfn";

  logic        tap_trst_n;

  wire         pt_tready;
  wire         cv_tvalid;
  wire         cv_tlast;
  wire         cv_tuser;
  wire         tap_tdo;
  wire         tap_tdo_en;
  wire [35:0]  scan_out;

  jacana_pfn dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pt_tdata   (128'd0),
    .pt_tvalid  (1'b0),
    .pt_tlast   (1'b0),
    .pt_tuser   (1'b0),
    .pt_tready  (pt_tready),
    .cv_tdata   (),
    .cv_tvalid  (cv_tvalid),
    .cv_tlast   (cv_tlast),
    .cv_tuser   (cv_tuser),
    .cv_tready  (1'b0),
    .tap_tck    (tap_tck),
    .tap_tms    (1'b0),
    .tap_tdi    (1'b0),
    .tap_trst_n (tap_trst_n),
    .tap_tdo    (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (36'd0),
    .scan_out   (scan_out)
  );

  // cv_tdata is left out, because AXI4-Stream leaves the payload undefined
  // while cv_tvalid is low
  localparam int    FIELDS               = 7;
  localparam string FIELD_NAME  [FIELDS] = '{"pt_tready", "cv_tvalid", "cv_tlast", "cv_tuser",
                                             "tap_tdo", "tap_tdo_en", "scan_out"};
  localparam int    FIELD_WIDTH [FIELDS] = '{1, 1, 1, 1, 1, 1, 36};
  localparam bit    FIELD_TAP   [FIELDS] = '{0, 0, 0, 0, 1, 1, 0};

  wire [41:0] control = {pt_tready, cv_tvalid, cv_tlast, cv_tuser, tap_tdo, tap_tdo_en, scan_out};
  wire        started = pt_tready;
`else
  localparam string LEVEL = "pfn_slice";

  wire         rst_done;
  wire         dp_credit;
  wire         dp_idle;
  wire [511:0] rd_data;
  wire         rd_tile_done;
  wire [2:0]   rd_merge_latency;
  wire         bist_done;
  wire [8:0]   bist_fail;
  wire [3:0]   scan_out;

  pfn_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_done         (rst_done),
    .dp_valid         (1'b0),
    .dp_kind          (2'd0),
    .dp_addr          (8'd0),
    .dp_data          (128'd0),
    .dp_credit        (dp_credit),
    .dp_idle          (dp_idle),
    .rd_req_valid     (1'b0),
    .rd_req_cell      (6'd0),
    .rd_req_sel       (1'b0),
    .rd_data          (rd_data),
    .rd_tile_done     (rd_tile_done),
    .rd_merge_latency (rd_merge_latency),
    .bist_start       (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // rd_data is checked too, since it reads zero when the tile is not selected
  localparam int    FIELDS               = 9;
  localparam string FIELD_NAME  [FIELDS] = '{"rst_done", "dp_credit", "dp_idle", "rd_tile_done",
                                             "rd_merge_latency", "bist_done", "bist_fail",
                                             "scan_out", "rd_data"};
  localparam int    FIELD_WIDTH [FIELDS] = '{1, 1, 1, 1, 3, 1, 9, 4, 512};
  localparam bit    FIELD_TAP   [FIELDS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};

  wire [532:0] control = {rst_done, dp_credit, dp_idle, rd_tile_done, rd_merge_latency,
                          bist_done, bist_fail, scan_out, rd_data};
  wire         started = rst_done;
`endif

  localparam int CONTROL_BITS = $bits(control);

  // =========================================================================
  // Resets
  // =========================================================================

  // The core reset stays low over reset_cycles rising edges of clk, the
  // shortest that the interface allows by default. The TAP reset stays low
  // over tap_reset_periods rising edges of tap_tck. Zero skips either one.
  int unsigned reset_cycles;
  int unsigned tap_reset_periods;
  bit          core_released;
  bit          tap_released;

  task automatic core_reset();
    if (reset_cycles == 0)
      rst_n = 1'b1;
    else begin
      rst_n = 1'b0;
      repeat (reset_cycles)
        @(posedge clk);
      #(CLK_PERIOD_NS * 0.6);
      rst_n = 1'b1;
    end
    core_released = 1'b1;
  endtask

  task automatic tap_reset();
`ifdef RESET_LEVEL_TOP
    if (tap_reset_periods == 0)
      tap_trst_n = 1'b1;
    else begin
      tap_trst_n = 1'b0;
      repeat (tap_reset_periods)
        @(posedge tap_tck);
      @(negedge tap_tck);
      #2.0;
      tap_trst_n = 1'b1;
    end
`endif
    tap_released = 1'b1;
  endtask

  // =========================================================================
  // Check
  // =========================================================================

  int unsigned check_cycles;
  string       figure_file;
  bit          tap_bit     [CONTROL_BITS];
  bit          unknown     [CONTROL_BITS];
  int          first_cycle [CONTROL_BITS];
  int          unknown_bits;
  int          low;
  int          count;
  int          first;
  int          started_cycle;
  int          figure;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 32;
    if (!$value$plusargs("tap_reset_periods=%d", tap_reset_periods))
      tap_reset_periods = 1;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 200;
    if (!$value$plusargs("figure=%s", figure_file))
      $fatal(1, "tb_reset_x: no +figure=FILE");

    $display("tb_reset_x: %s, core reset over %0d clk cycles, %0d bits checked over %0d cycles",
             LEVEL, reset_cycles, CONTROL_BITS, check_cycles);
`ifdef RESET_LEVEL_TOP
    $display("tb_reset_x: TAP reset over %0d tck periods", tap_reset_periods);
`endif

    low = CONTROL_BITS;
    for (int field = 0; field < FIELDS; field++) begin
      low -= FIELD_WIDTH[field];
      for (int index = low; index < low + FIELD_WIDTH[field]; index++)
        tap_bit[index] = FIELD_TAP[field];
    end

    // Outputs on clk are checked from the release of the core reset, and
    // the TAP outputs from the release of the TAP reset
    fork
      core_reset();
      tap_reset();
    join_none
    wait (core_released);

    started_cycle = -1;
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROL_BITS; index++)
        if ((tap_released || !tap_bit[index]) && $isunknown(control[index]) && !unknown[index]) begin
          unknown[index]     = 1'b1;
          first_cycle[index] = cycle;
        end
      if (started === 1'b1 && started_cycle < 0)
        started_cycle = cycle;
    end

    if (!tap_released)
      $fatal(1, "tb_reset_x: the TAP reset was still low at the end of the check");

    unknown_bits = 0;
    low = CONTROL_BITS;
    for (int field = 0; field < FIELDS; field++) begin
      low -= FIELD_WIDTH[field];
      count = 0;
      first = 0;
      for (int index = low; index < low + FIELD_WIDTH[field]; index++)
        if (unknown[index]) begin
          if (count == 0 || first_cycle[index] < first)
            first = first_cycle[index];
          count++;
        end
      if (count > 0)
        $display("tb_reset_x: %s unknown in %0d of %0d bits, from cycle %0d of the check",
                 FIELD_NAME[field], count, FIELD_WIDTH[field], first);
      unknown_bits += count;
    end
    if (started_cycle < 0)
      $display("tb_reset_x: %s did not leave reset within %0d cycles", LEVEL, check_cycles);
    else
      $display("tb_reset_x: %s left reset in cycle %0d of the check", LEVEL, started_cycle);

    figure = $fopen(figure_file, "w");
    if (figure == 0)
      $fatal(1, "tb_reset_x: cannot write %s", figure_file);
    $fdisplay(figure, "%s_reset_x_unknown %0d", LEVEL, unknown_bits);
    $fclose(figure);

    if (unknown_bits == 0)
      $display("tb_reset_x: PASS %s: %0d control bits known over %0d cycles", LEVEL, CONTROL_BITS, check_cycles);
    else
      $error("tb_reset_x: FAIL %s: %0d of %0d control bits unknown after reset", LEVEL, unknown_bits, CONTROL_BITS);
    $finish;
  end

endmodule
