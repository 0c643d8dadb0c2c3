// ----------------------------------------------------------------------
// gated.v
// Register behind a clock gate enabled from the chain
// ----------------------------------------------------------------------

module gated_case (clk, scan_en, scan_in, scan_out, rst_n, mbist_start);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input rst_n;
  input mbist_start;

  wire gclk, qc0, qc1, qr0, qr1, dc1, dr0, dr1;

  ICGx1_ASAP7_75t_R cg (.CLK(clk), .ENA(qc0), .SE(scan_en), .GCLK(gclk));

  NAND2x1_ASAP7_75t_R gc1 (.A(qc0), .B(qc1), .Y(dc1));
  XOR2x2_ASAP7_75t_R gr0 (.A(qc1), .B(qr0), .Y(dr0));
  AND2x2_ASAP7_75t_R gr1 (.A(qr0), .B(qc1), .Y(dr1));

  SDFHx1_ASAP7_75t_R c0 (.CLK(clk), .D(qc0), .SE(scan_en), .SI(scan_in[0]), .QN(qc0));
  SDFHx1_ASAP7_75t_R c1 (.CLK(clk), .D(dc1), .SE(scan_en), .SI(qc0), .QN(qc1));
  SDFHx1_ASAP7_75t_R r0 (.CLK(gclk), .D(dr0), .SE(scan_en), .SI(qc1), .QN(qr0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(gclk), .D(dr1), .SE(scan_en), .SI(qr0), .QN(qr1));

  assign scan_out[0] = qr1;
endmodule
