module ddma_sep(clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output [1:0] q;
  wire gated;
  sg13g2_and2_1 u_gate (.A(clk), .B(enable), .X(gated));
  sg13g2_dfrbpq_1 u_first (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 u_second (.CLK(gated), .D(d), .RESET_B(1'b1), .Q(q[1]));
endmodule
