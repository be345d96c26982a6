// New synthesis of the metal-only patch test: the register takes a | b & c, an AO21 that no
// spare of the routed netlist is
module dpe (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire d;

  AO21x1_ASAP7_75t_R u_ao (.A1(b), .A2(c), .B(a), .Y(d));
  DFFHQNx1_ASAP7_75t_R \u_reg$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
endmodule
