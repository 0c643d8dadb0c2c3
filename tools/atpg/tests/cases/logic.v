// ----------------------------------------------------------------------
// logic.v
// Two chains of four flops around two-level logic
// ----------------------------------------------------------------------

module logic_case (clk, scan_en, scan_in, scan_out, rst_n, mbist_start);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input rst_n;
  input mbist_start;

  wire clk_tree, a2_si, b3_si;
  wire qa0, qa1, qa2, qa3, qb0, qb1, qb2, qb3;
  wire n01, n02, n04, n07, n09, n11, n14, n15;
  wire da0, da1, da2, da3, db0, db1, db2, db3;

  // clock tree and scan path
  BUFx2_ASAP7_75t_R ck_buf (.A(clk), .Y(clk_tree));
  INVx1_ASAP7_75t_R sp_inv (.A(qa1), .Y(a2_si));
  BUFx2_ASAP7_75t_R sp_buf (.A(qb2), .Y(b3_si));

  // chain 0 data
  NAND2x1_ASAP7_75t_R g01 (.A(qb2), .B(qb3), .Y(n01));
  XOR2x2_ASAP7_75t_R g02 (.A(qb0), .B(qb1), .Y(n02));
  AND2x2_ASAP7_75t_R g03 (.A(n01), .B(n02), .Y(da0));
  OR2x2_ASAP7_75t_R g04 (.A(qa0), .B(qb0), .Y(n04));
  INVx1_ASAP7_75t_R g05 (.A(n04), .Y(da1));
  AO21x1_ASAP7_75t_R g06 (.A1(qa0), .A2(qa1), .B(qb1), .Y(da2));
  XOR2x2_ASAP7_75t_R g07 (.A(qa2), .B(qb2), .Y(n07));
  NAND2x1_ASAP7_75t_R g08 (.A(n07), .B(qa1), .Y(da3));

  // chain 1 data
  XOR2x2_ASAP7_75t_R g09 (.A(qa0), .B(qa1), .Y(n09));
  BUFx2_ASAP7_75t_R g10 (.A(n09), .Y(db0));
  OR2x2_ASAP7_75t_R g11 (.A(qa2), .B(qb0), .Y(n11));
  NAND2x1_ASAP7_75t_R g12 (.A(n11), .B(qa3), .Y(db1));
  AO21x1_ASAP7_75t_R g13 (.A1(qb0), .A2(qb1), .B(qa0), .Y(db2));
  AND2x2_ASAP7_75t_R g14 (.A(qb2), .B(qa2), .Y(n14));
  XOR2x2_ASAP7_75t_R g15 (.A(n14), .B(qb1), .Y(n15));
  INVx1_ASAP7_75t_R g16 (.A(n15), .Y(db3));

  // chain 0
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk_tree), .D(da0), .SE(scan_en), .SI(scan_in[0]), .QN(qa0));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk_tree), .D(da1), .SE(scan_en), .SI(qa0), .QN(qa1));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk_tree), .D(da2), .SE(scan_en), .SI(a2_si), .QN(qa2));
  SDFHx1_ASAP7_75t_R a3 (.CLK(clk_tree), .D(da3), .SE(scan_en), .SI(qa2), .QN(qa3));

  // chain 1
  SDFHx1_ASAP7_75t_R b0 (.CLK(clk_tree), .D(db0), .SE(scan_en), .SI(scan_in[1]), .QN(qb0));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk_tree), .D(db1), .SE(scan_en), .SI(qb0), .QN(qb1));
  SDFHx1_ASAP7_75t_R b2 (.CLK(clk_tree), .D(db2), .SE(scan_en), .SI(qb1), .QN(qb2));
  SDFHx1_ASAP7_75t_R b3 (.CLK(clk_tree), .D(db3), .SE(scan_en), .SI(b3_si), .QN(qb3));

  assign scan_out[0] = qa3;
  assign scan_out[1] = qb3;
endmodule
