// ----------------------------------------------------------------------
// special.v
// Unheld input, redundant gate, tie cells and a spare gate
// ----------------------------------------------------------------------

module special_case (clk, scan_en, scan_in, scan_out, rst_n, mbist_start, data_in, data_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input rst_n;
  input mbist_start;
  input data_in;
  output data_out;

  wire hi, lo, spare_hi;
  wire qs0, qs1, qs2, qs3;
  wire nx1, nr0, nr1, nt1, nb1, nb2, nu1;

  // tie cells
  TIEHIx1_ASAP7_75t_R th (.H(hi));
  TIELOx1_ASAP7_75t_R tl (.L(lo));
  TIEHIx1_ASAP7_75t_R th2 (.H(spare_hi));

  // unheld input
  NAND2x1_ASAP7_75t_R x1 (.A(data_in), .B(qs0), .Y(nx1));

  // both inputs on one net
  XOR2x2_ASAP7_75t_R r0 (.A(qs0), .B(qs1), .Y(nr0));
  AND2x2_ASAP7_75t_R r1 (.A(nr0), .B(nr0), .Y(nr1));

  // tied inputs
  AND2x2_ASAP7_75t_R t1 (.A(qs1), .B(hi), .Y(nt1));
  AND2x2_ASAP7_75t_R b1 (.A(qs0), .B(lo), .Y(nb1));
  OR2x2_ASAP7_75t_R b2 (.A(nb1), .B(nt1), .Y(nb2));

  // spare gate
  AND2x2_ASAP7_75t_R u1 (.A(qs1), .B(spare_hi), .Y(nu1));

  // output port alone
  BUFx2_ASAP7_75t_R x2 (.A(qs3), .Y(data_out));

  SDFHx1_ASAP7_75t_R s0 (.CLK(clk), .D(qs0), .SE(scan_en), .SI(scan_in[0]), .QN(qs0));
  SDFHx1_ASAP7_75t_R s1 (.CLK(clk), .D(nx1), .SE(scan_en), .SI(qs0), .QN(qs1));
  SDFHx1_ASAP7_75t_R s2 (.CLK(clk), .D(nr1), .SE(scan_en), .SI(qs1), .QN(qs2));
  SDFHx1_ASAP7_75t_R s3 (.CLK(clk), .D(nb2), .SE(scan_en), .SI(qs2), .QN(qs3));

  assign scan_out[0] = qs3;
endmodule
