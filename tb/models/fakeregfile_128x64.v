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
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written at the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= sram_fault_pkg::read_word(self_path, 32'(raddr_in), mem[raddr_in]);
    end
  end

endmodule
