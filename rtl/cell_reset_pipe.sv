// ----------------------------------------------------------------------
// cell_reset_pipe.sv
// Two-register reset pipeline
// ----------------------------------------------------------------------

module cell_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_north,
  output logic rst_south
);

  logic stage1;
  logic stage2;
  logic north2;
  logic south2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Port gating copies
  // The ports drop with the logic's reset, but stage2 fans out to every
  // register of the block; these copies keep its buffer tree off the port paths.
  always_ff @(posedge clk) begin
    north2 <= stage1;
    south2 <= stage1;
  end

  assign rst       = ~stage2;
  assign rst_north = ~north2;
  assign rst_south = ~south2;

endmodule
