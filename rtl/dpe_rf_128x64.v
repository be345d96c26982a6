// 128 x 64 register file, one write port with bit mask and one read port on one clock
module dpe_rf_128x64 (
  input         clk,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata
);

  // A read of the word written in the same cycle returns the old word
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
