// ===========================================================================
// tb_scan_shift.sv : shift through every scan chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module tb_scan_shift;

`ifdef SCAN_LEVEL_TOP
  localparam int    CHAINS = 36;
  localparam string LEVEL  = "jacana_pfn";
`else
  localparam int    CHAINS = 4;
  localparam string LEVEL  = "pfn_slice";
`endif

  localparam real PERIOD_NS   = 2.0;
  localparam int  WALK_CYCLES = 64;
  localparam int  MAX_REPORTS = 20;

  // =========================================================================
  // Clock
  // =========================================================================

  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs rest at 0 and the resets are released, so only the
  // chains move
`ifdef SCAN_LEVEL_TOP
  jacana_pfn dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pt_tdata   (128'd0),
    .pt_tvalid  (1'b0),
    .pt_tlast   (1'b0),
    .pt_tuser   (1'b0),
    .pt_tready  (),
    .cv_tdata   (),
    .cv_tvalid  (),
    .cv_tlast   (),
    .cv_tuser   (),
    .cv_tready  (1'b0),
    .tap_tck    (1'b0),
    .tap_tms    (1'b0),
    .tap_tdi    (1'b0),
    .tap_trst_n (1'b1),
    .tap_tdo    (),
    .tap_tdo_en (),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  pfn_slice dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .rst_done         (),
    .dp_valid         (1'b0),
    .dp_kind          (2'd0),
    .dp_addr          (8'd0),
    .dp_data          (128'd0),
    .dp_credit        (),
    .dp_idle          (),
    .rd_req_valid     (1'b0),
    .rd_req_cell      (6'd0),
    .rd_req_sel       (1'b0),
    .rd_data          (),
    .rd_tile_done     (),
    .rd_merge_latency (),
    .bist_start       (1'b0),
    .bist_done        (),
    .bist_fail        (),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // =========================================================================
  // Chain list
  // =========================================================================

  int unsigned length   [CHAINS];
  bit          inverted [CHAINS];
  int unsigned longest;
  int unsigned shortest;

  task automatic read_chains(input string path);
    int    file;
    int    count;
    int    listed;
    int    chain;
    int    flops;
    int    polarity;
    bit    seen [CHAINS];
    string line;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "tb_scan_shift: cannot open %s", path);

    count  = -1;
    listed = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if (count < 0) begin
        if ($sscanf(line, "%d", count) != 1 || count != CHAINS)
          $fatal(1, "tb_scan_shift: %s lists %0d chains, %s has %0d", path, count, LEVEL, CHAINS);
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, flops, polarity) != 3 || chain < 0 || chain >= CHAINS ||
          seen[chain] || flops < 1 || polarity < 0 || polarity > 1)
        $fatal(1, "tb_scan_shift: %s: unparsed line: %s", path, line);
      seen[chain]     = 1'b1;
      length[chain]   = flops;
      inverted[chain] = polarity[0];
      listed++;
    end
    $fclose(file);
    if (listed != CHAINS)
      $fatal(1, "tb_scan_shift: %s lists %0d of %0d chains", path, listed, CHAINS);

    longest  = 0;
    shortest = length[0];
    foreach (length[index]) begin
      if (length[index] > longest)
        longest = length[index];
      if (length[index] < shortest)
        shortest = length[index];
    end
  endtask

  // =========================================================================
  // Pattern
  // =========================================================================

  // A walking one, a walking zero, then a pseudo-random stream, each chain
  // with its own offset and seed so that crossed chains differ
  logic [CHAINS-1:0] sent [];

  function automatic bit walking(int cycle, int chain);
    return (cycle % 8) == ((cycle / 8 + chain) % 8);
  endfunction

  task automatic make_pattern(int cycles, int unsigned seed);
    logic [31:0] state [CHAINS];

    foreach (state[chain])
      state[chain] = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b) ^ (chain * 32'hc2b2_ae35) | 32'd1;

    sent = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < WALK_CYCLES)
          sent[cycle][chain] = walking(cycle, chain);
        else if (cycle < 2 * WALK_CYCLES)
          sent[cycle][chain] = !walking(cycle, chain);
        else begin
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 17;
          state[chain] ^= state[chain] << 5;
          sent[cycle][chain] = state[chain][0];
        end
      end
    end
  endtask

  // =========================================================================
  // Shift and compare
  // =========================================================================

  // Input bit k enters in cycle k and leaves a chain of L flops in cycle
  // k + L, inverted when an odd number of its flops invert. The flops start
  // unknown, so a chain is compared only from cycle L on.
  string       chain_file;
  string       figure_file;
  int unsigned pattern_cycles;
  int unsigned seed;
  int unsigned cycles;
  longint      compared;
  longint      bad_bits;
  longint      bad_in_chain [CHAINS];
  int          reports;
  int          figure;
  logic        expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "tb_scan_shift: no +chains=FILE");
    if (!$value$plusargs("figure=%s", figure_file))
      $fatal(1, "tb_scan_shift: no +figure=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // By default the random part is as long as the longest chain, so each
    // chain holds a whole random stream at once
    read_chains(chain_file);
    if (!$value$plusargs("pattern_cycles=%d", pattern_cycles))
      pattern_cycles = 2 * WALK_CYCLES + longest;
    if (pattern_cycles < WALK_CYCLES)
      $fatal(1, "tb_scan_shift: +pattern_cycles must be at least %0d", WALK_CYCLES);
    cycles = longest + pattern_cycles;
    make_pattern(cycles, seed);
    $display("tb_scan_shift: %s, %0d chains of %0d to %0d flops, %0d shift cycles",
             LEVEL, CHAINS, shortest, longest, cycles);

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    compared  = 0;
    bad_bits  = 0;
    reports   = 0;
    foreach (bad_in_chain[chain])
      bad_in_chain[chain] = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain])
          continue;
        expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
        compared++;
        if (scan_out[chain] !== expected) begin
          bad_bits++;
          bad_in_chain[chain]++;
          if (reports < MAX_REPORTS)
            $display("tb_scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
          reports++;
        end
      end
      scan_in = sent[cycle];
    end

    foreach (bad_in_chain[chain])
      if (bad_in_chain[chain] != 0)
        $display("tb_scan_shift: chain %0d (%0d flops): %0d bad bits of %0d",
                 chain, length[chain], bad_in_chain[chain], cycles - length[chain]);

    figure = $fopen(figure_file, "w");
    if (figure == 0)
      $fatal(1, "tb_scan_shift: cannot write %s", figure_file);
    $fdisplay(figure, "%s_scan_shift_bad_bits %0d", LEVEL, bad_bits);
    $fclose(figure);

    if (bad_bits == 0 && compared > 0)
      $display("tb_scan_shift: PASS %s: %0d bits compared, 0 bad", LEVEL, compared);
    else
      $error("tb_scan_shift: FAIL %s: %0d bad bits of %0d compared", LEVEL, bad_bits, compared);
    $finish;
  end

endmodule
