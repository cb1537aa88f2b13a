// ===========================================================================
// pfn_reset_sync.v : reset synchroniser, asynchronous assertion
// ===========================================================================

module pfn_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_out_n
);

  reg  stage1;
  reg  stage2;
  wire bypass_set_n;

  // In scan test the pin reaches the output through the second flop's
  // asynchronous set and clear, so the reset stays controllable. A mux after
  // the flop would be merged by synthesis into the logic behind it, where
  // case analysis on scan_mode no longer cuts the path from the pin.
  assign bypass_set_n = ~(scan_mode & rst_in_n);

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage1 <= 1'b0;
    else
      stage1 <= 1'b1;
  end

  always @(posedge clk or negedge rst_in_n or negedge bypass_set_n) begin
    if (!rst_in_n)
      stage2 <= 1'b0;
    else if (!bypass_set_n)
      stage2 <= 1'b1;
    else
      stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
