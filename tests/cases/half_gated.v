module ddma_sep(clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output [1:0] q;
  wire gated;
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sg13g2_dfrbpq_1 \u_unit.first_reg (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 \u_unit.second_reg (.CLK(gated), .D(d), .RESET_B(1'b1), .Q(q[1]));
endmodule
