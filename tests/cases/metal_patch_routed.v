// Routed netlist of the metal-only patch test: one register and a spare group of inverters
module dpe (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire d;
  wire spare_g00_lo;

  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_R \u_reg$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
  TIELOx1_ASAP7_75t_R spare_g00_tielox1_0 (.L(spare_g00_lo));
  TIEHIx1_ASAP7_75t_R spare_g00_tiehix1_0 ();
  INVx1_ASAP7_75t_L spare_g00_invx1_0 (.A(spare_g00_lo));
  INVx1_ASAP7_75t_L spare_g00_invx1_1 (.A(spare_g00_lo));
endmodule
