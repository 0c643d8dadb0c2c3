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
    if (ce_in && !sram_fault_pkg::any_fault()) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else if (ce_in) begin
      faulty_access();
    end
  end

  // ------------------------------------------------------------------
  // Access with faults
  // ------------------------------------------------------------------

  logic [7:0]  index;
  logic [63:0] written;
  int unsigned victim;
  int unsigned victim_bit;
  bit          value;

  // Coupled words change at the write's edge, as the written word does
  task automatic faulty_access();
    index = 8'(sram_fault_pkg::word_at(self_path, 32'(addr_in), 256));
    if (we_in) begin
      written = sram_fault_pkg::written_word(self_path, 32'(index), mem[index], wd_in);
      for (int i = 0; i < sram_fault_pkg::fault_count; i++) begin
        if (sram_fault_pkg::coupling_at(i, self_path, 32'(index), mem[index], written, 256, victim, victim_bit, value)) begin
          mem[8'(victim)][6'(victim_bit)] <= value;
        end
      end
      mem[index] <= sram_fault_pkg::coupled_word(self_path, 32'(index), mem[index], written);
    end
    rd_out <= sram_fault_pkg::read_word(self_path, 32'(index), mem[index]);
  endtask

endmodule
