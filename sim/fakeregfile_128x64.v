// Simulation model of the 128 x 64 register file macro with a masked write port and a read port
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // write, bits with mask 1 only
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // read, data held between reads
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

endmodule
