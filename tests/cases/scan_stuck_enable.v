// Two scan chains of three flops; the middle flop of chain 1 has its scan enable tied low, so the
// shift must fail on chain 1. Run: make -f tools/checks.mk scan-shift-test
module scan_stuck_enable (clk, ring_clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, a1, a2, b0, b1, b2, low, enable;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  TIELOx1_ASAP7_75t_R tie (.L(low));

  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk), .D(rst_n), .SE(enable), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L chain0_1 (.CLK(clk), .D(rst_n), .SE(enable), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_SL chain0_2 (.CLK(clk), .D(rst_n), .SE(enable), .SI(a1), .QN(a2));
  HB1xp67_ASAP7_75t_R chain0_out (.A(a2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(ring_clk), .D(test_mode), .SE(enable), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(ring_clk), .D(test_mode), .SE(low), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R chain1_2 (.CLK(ring_clk), .D(test_mode), .SE(enable), .SI(b1), .QN(b2));
  INVx1_ASAP7_75t_R chain1_out (.A(b2), .Y(scan_out[1]));
endmodule
