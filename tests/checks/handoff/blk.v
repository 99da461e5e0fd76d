module blk (clk, scan_en, test_mode, a, d, y, q);
  input clk;
  input scan_en;
  input test_mode;
  input a;
  input [1:0] d;
  output y;
  output [1:0] q;

  wire a_n;
  wire r0_qn;
  wire r1_qn;
  wire d1_and;
  wire r2_qn;
  wire test_and;
  wire r3_qn;

  INVx1_ASAP7_75t_R in_invert (.A(a), .Y(a_n));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(a_n), .QN(r0_qn));
  INVx1_ASAP7_75t_R out_invert (.A(r0_qn), .Y(y));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d[0]), .QN(r1_qn));
  BUFx2_ASAP7_75t_R out_q0 (.A(r1_qn), .Y(q[0]));
  AND2x2_ASAP7_75t_R d1_gate (.A(d[1]), .B(a), .Y(d1_and));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(d1_and), .QN(r2_qn));
  BUFx2_ASAP7_75t_R out_q1 (.A(r2_qn), .Y(q[1]));
  AND2x2_ASAP7_75t_R test_gate (.A(scan_en), .B(test_mode), .Y(test_and));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(test_and), .QN(r3_qn));
endmodule
