// out_valid comes from a flop that no reset reaches, so it stays unknown and the reset check
// must fail. Run: make -f tools/checks.mk reset-x-test
module reset_valid_unreset (clk, ring_clk, rst_n, ring_rst_n, in_valid, out_ready, in_ready, out_valid);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input in_valid;
  input out_ready;
  output in_ready;
  output out_valid;

  wire ready_d, ready_qn, valid_d, valid_qn, ring_qn, ring_d;

  AND2x2_ASAP7_75t_R ready_reset (.A(rst_n), .B(out_ready), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(ready_d), .QN(ready_qn));
  INVx1_ASAP7_75t_R ready_out (.A(ready_qn), .Y(in_ready));

  XOR2xp5_ASAP7_75t_R valid_next (.A(in_valid), .B(valid_qn), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_L valid_flop (.CLK(clk), .D(valid_d), .QN(valid_qn));
  INVx1_ASAP7_75t_R valid_out (.A(valid_qn), .Y(out_valid));

  AND2x2_ASAP7_75t_R ring_reset (.A(ring_rst_n), .B(in_valid), .Y(ring_d));
  DFFHQNx1_ASAP7_75t_R ring_flop (.CLK(ring_clk), .D(ring_d), .QN(ring_qn));
endmodule
