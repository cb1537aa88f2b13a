// ===========================================================================
// fakeram_256x64.v : simulation model of the 256x64 SRAM macro
// ===========================================================================

// The kit model ORs each write into the old word; this one stores it. Reads
// return the old word on a write. With ce low the output holds.
// +sram_fault=PATH sticks bit 0 of a word at 1 in the instance whose path
// ends in PATH (in a netlist too), for BIST tests, and +sram_fault_zero=PATH
// sticks it at 0. The word is 0 unless +sram_fault_word=N or
// +sram_fault_zero_word=N names another. +sram_fault_open=PATH makes the
// word of +sram_fault_open_word=N (0 by default) stuck open: a read of it
// leaves the output as it was.
module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0]  mem [0:255];
  reg         faulty;
  reg         faulty_zero;
  reg         faulty_open;
  integer     fault_word;
  integer     fault_zero_word;
  integer     fault_open_word;
  reg [63:0]  stored;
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
    faulty_open = 1'b0;
    own_path    = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_path))
      faulty = path_matches(fault_path);
    if ($value$plusargs("sram_fault_zero=%s", fault_path))
      faulty_zero = path_matches(fault_path);
    if ($value$plusargs("sram_fault_open=%s", fault_path))
      faulty_open = path_matches(fault_path);
    if (!$value$plusargs("sram_fault_word=%d", fault_word))
      fault_word = 0;
    if (!$value$plusargs("sram_fault_zero_word=%d", fault_zero_word))
      fault_zero_word = 0;
    if (!$value$plusargs("sram_fault_open_word=%d", fault_open_word))
      fault_open_word = 0;
  end

  // A word beyond the macro matches no address, so its fault is never seen
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        stored = wd_in;
        if (faulty_zero && addr_in == fault_zero_word)
          stored[0] = 1'b0;
        if (faulty && addr_in == fault_word)
          stored[0] = 1'b1;
        mem[addr_in] <= stored;
      end
      if (!(faulty_open && addr_in == fault_open_word))
        rd_out <= mem[addr_in];
    end
  end

endmodule
