// Reset synchronizer: active-low pin in, active-high synchronous reset out
module dpe_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst
);

  reg [1:0] stages;

  // Assertion is synchronous too, because the scan flops have no asynchronous reset
  always @(posedge clk)
    stages <= {stages[0], rst_n_in};

  // Scan test drives the reset straight from the pin
  assign rst = test_mode ? ~rst_n_in : ~stages[1];

endmodule
