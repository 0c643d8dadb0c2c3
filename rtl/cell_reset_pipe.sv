// ----------------------------------------------------------------------
// cell_reset_pipe.sv
// Two-register reset pipeline
// ----------------------------------------------------------------------

module cell_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
