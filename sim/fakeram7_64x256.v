// ===========================================================================
// fakeram7_64x256.v : simulation model of the 64x256 SRAM macro
// ===========================================================================

// The kit ships only an empty stub for this macro. Reads return the old word
// on a write. With ce low the output holds. +sram_fault=PATH sticks bit 0 of
// word 0 at 1 in the instance whose path ends in PATH, for BIST tests, and
// +sram_fault_zero=PATH sticks the same bit at 0.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];
  reg         faulty;
  reg         faulty_zero;
  string      fault_path;
  string      own_path;

  // A netlist names the macro with an escaped identifier such as
  // \u_point_buffer/u_point0/u_macro, and a flattened copy of it may read
  // \u_u_point_buffer.u_point0.u_macro. Slashes count as dots, the escape
  // and its closing space are dropped, and a doubled u_ at the start of a
  // name counts once, before comparing.
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "/")
        result = {result, "."};
      else if (path[index] != "\\" && path[index] != " ")
        result = {result, path.substr(index, index)};
    end
    for (int index = 0; index + 4 < result.len(); index++) begin
      if (result[index] == "." && result.substr(index + 1, index + 4) == "u_u_")
        result = {result.substr(0, index + 2), result.substr(index + 5, result.len() - 1)};
    end
    return result;
  endfunction

  function automatic bit path_matches(string path);
    if (path.len() > own_path.len())
      return 0;
    return own_path.substr(own_path.len() - path.len(), own_path.len() - 1) == path;
  endfunction

  initial begin
    faulty      = 1'b0;
    faulty_zero = 1'b0;
    own_path    = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_path))
      faulty = path_matches(fault_path);
    if ($value$plusargs("sram_fault_zero=%s", fault_path))
      faulty_zero = path_matches(fault_path);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= (addr_in != 6'd0) ? wd_in :
                        faulty      ? (wd_in | 256'd1) :
                        faulty_zero ? (wd_in & ~256'd1) : wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
