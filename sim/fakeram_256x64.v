// ===========================================================================
// fakeram_256x64.v : simulation model of the 256x64 SRAM macro
// ===========================================================================

// The kit model ORs each write into the old word; this one stores it. Reads
// return the old word on a write. With ce low the output holds.
// +sram_fault=PATH sticks bit 0 of word 0 at 1 in the instance whose path
// ends in PATH, for BIST tests.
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
  string      fault_path;
  string      own_path;

  initial begin
    faulty = 1'b0;
    own_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      if (fault_path.len() <= own_path.len())
        if (own_path.substr(own_path.len() - fault_path.len(), own_path.len() - 1) == fault_path)
          faulty = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= (faulty && addr_in == 8'd0) ? (wd_in | 64'd1) : wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
