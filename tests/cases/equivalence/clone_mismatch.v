// Two copies of a duplicated register: the first is fed like its original, the second from another net
module svh_top (core_clk, a, b, y, z);
  input core_clk;
  input a;
  input b;
  output y;
  output z;
  wire q;
  wire q_dup1;
  wire p;
  wire p_dup1;
  SDFHx1_ASAP7_75t_R \good_reg  (.CLK(core_clk), .D(a), .QN(q), .SE(1'b0), .SI(1'b0));
  SDFHx2_ASAP7_75t_L \good_reg_dup1  (.CLK(core_clk), .D(a), .QN(q_dup1), .SE(1'b0), .SI(q));
  SDFHx1_ASAP7_75t_R \bad_reg  (.CLK(core_clk), .D(a), .QN(p), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_R \bad_reg_dup1  (.CLK(core_clk), .D(b), .QN(p_dup1), .SE(1'b0), .SI(p));
  AND2x2_ASAP7_75t_R u_and (.A(q), .B(q_dup1), .Y(y));
  OR2x2_ASAP7_75t_R u_or (.A(p), .B(p_dup1), .Y(z));
endmodule
