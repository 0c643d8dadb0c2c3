// ----------------------------------------------------------------------
// fakeregfile_128x64.v
// Two-port 128x64 register file model
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];
  string       self_path;

  initial begin
    self_path = $sformatf("%m");
  end

  // Masked write, plain overwrite of the selected bits
  always @(posedge wclk) begin
    if (wen_in && !sram_fault_pkg::any_fault()) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in) begin
      faulty_write();
    end
  end

  // A read of the word written at the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in && !sram_fault_pkg::any_fault()) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in) begin
      faulty_read();
    end
  end

  // ------------------------------------------------------------------
  // Access with faults
  // ------------------------------------------------------------------

  logic [6:0]  write_index;
  logic [6:0]  read_index;
  logic [63:0] written;
  int unsigned victim;
  int unsigned victim_bit;
  bit          value;

  // Unselected bits keep their value, so they never make a transition
  // and never act as an aggressor. Coupled words change at the write's
  // edge, as the written word does.
  task automatic faulty_write();
    write_index = 7'(sram_fault_pkg::word_at(self_path, 32'(waddr_in), 128));
    written     = sram_fault_pkg::written_word(self_path, 32'(write_index), mem[write_index],
                                               (mem[write_index] & ~wmask_in) | (wdata_in & wmask_in));
    for (int i = 0; i < sram_fault_pkg::fault_count; i++) begin
      if (sram_fault_pkg::coupling_at(i, self_path, 32'(write_index), mem[write_index], written, 128,
                                      victim, victim_bit, value)) begin
        mem[7'(victim)][6'(victim_bit)] <= value;
      end
    end
    mem[write_index] <= sram_fault_pkg::coupled_word(self_path, 32'(write_index), mem[write_index], written);
  endtask

  task automatic faulty_read();
    read_index = 7'(sram_fault_pkg::word_at(self_path, 32'(raddr_in), 128));
    rdata_out <= sram_fault_pkg::read_word(self_path, 32'(read_index), mem[read_index]);
  endtask

endmodule
