// ----------------------------------------------------------------------
// fakeram_256x64.v
// Single-port 256x64 memory model
// ----------------------------------------------------------------------

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];
  string       self_path;

  initial begin
    self_path = $sformatf("%m");
  end

  // A write cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= sram_fault_pkg::read_word(self_path, 32'(addr_in), mem[addr_in]);
    end
  end

endmodule
