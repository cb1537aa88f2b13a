// ===========================================================================
// slice_mbist_engine.v : March C- address and data sequencer
// ===========================================================================

module slice_mbist_engine #(
  parameter ADDRESS_BITS = 6
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    start,
  output reg                     running,
  output wire                    ce,
  output wire                    we,
  output wire [ADDRESS_BITS-1:0] address,
  output wire                    data,
  output reg                     check,
  output reg                     expected
);

  localparam [ADDRESS_BITS-1:0] TOP = {ADDRESS_BITS{1'b1}};

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  reg  [2:0]              element;
  reg  [ADDRESS_BITS-1:0] pointer;
  reg                     second;

  wire down       = (element == 3'd3) || (element == 3'd4);
  wire paired     = (element != 3'd0) && (element != 3'd5);
  wire read_step  = (element == 3'd5) || (paired && !second);
  wire write_one  = (element == 3'd1) || (element == 3'd3);
  wire read_one   = (element == 3'd2) || (element == 3'd4);
  wire at_end     = down ? (pointer == {ADDRESS_BITS{1'b0}}) : (pointer == TOP);

  assign ce      = running;
  assign we      = running && !read_step;
  assign address = pointer;
  assign data    = write_one;

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= 3'd0;
      pointer <= {ADDRESS_BITS{1'b0}};
      second  <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      pointer <= {ADDRESS_BITS{1'b0}};
      second  <= 1'b0;
    end else if (running) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (at_end) begin
          if (element == 3'd5)
            running <= 1'b0;
          element <= element + 3'd1;
          if (element == 3'd2 || element == 3'd3)
            pointer <= TOP;
          else
            pointer <= {ADDRESS_BITS{1'b0}};
        end else if (down) begin
          pointer <= pointer - 1'b1;
        end else begin
          pointer <= pointer + 1'b1;
        end
      end
    end
  end

  // Read data arrives a cycle later, so the compare is delayed to match
  always @(posedge clk) begin
    if (reset) begin
      check    <= 1'b0;
      expected <= 1'b0;
    end else begin
      check    <= running && read_step;
      expected <= read_one;
    end
  end

endmodule
