// Ring windows: four single-port banks, indexed by queue bit 0 and window slot, one entry a queue.
// An entry holds the translated page of one ring page and that page's number within the ring.
// A fill from a translation completion always wins its bank; fetch reads both slots of a queue
// and waits while either bank is written. Invalidation and programming only clear entries.
module dpe_window (
  input             clk,
  input             rst,

  // fetch stage 4 read of both slots
  input             fetch_read,
  input      [8:0]  fetch_read_queue,

  // fill from a translation completion
  input             fill_valid,
  input      [8:0]  fill_queue,
  input             fill_slot,
  input      [7:0]  fill_page,
  input      [51:0] fill_phys,

  // invalidation walk and ring programming
  input             inval_read,
  input      [7:0]  inval_read_address,
  input      [3:0]  inval_clear,
  input      [7:0]  inval_clear_address,

  // initialization walk
  input             init_active,
  input      [7:0]  init_address,

  output     [3:0]  write_busy,
  output reg [60:0] read_data0,
  output reg [60:0] read_data1,
  output reg [60:0] read_data2,
  output reg [60:0] read_data3
);

  // entry: [51:0] translated page, [59:52] ring page, [60] valid
  wire [63:0] fill_entry = {3'b000, 1'b1, fill_page, fill_phys};
  wire [1:0]  fill_bank  = {fill_queue[0], fill_slot};

  reg [3:0] bank_ce;
  reg [3:0] bank_we;
  reg [3:0] bank_read;
  reg [7:0] bank_address [0:3];
  reg [63:0] bank_wdata [0:3];

  integer k;
  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      bank_ce[k]      = 1'b0;
      bank_we[k]      = 1'b0;
      bank_read[k]    = 1'b0;
      bank_address[k] = fetch_read_queue[8:1];
      bank_wdata[k]   = 64'd0;
      if (init_active) begin
        bank_ce[k]      = 1'b1;
        bank_we[k]      = 1'b1;
        bank_address[k] = init_address;
      end else if (fill_valid & (fill_bank == k[1:0])) begin
        bank_ce[k]      = 1'b1;
        bank_we[k]      = 1'b1;
        bank_address[k] = fill_queue[8:1];
        bank_wdata[k]   = fill_entry;
      end else if (inval_clear[k]) begin
        bank_ce[k]      = 1'b1;
        bank_we[k]      = 1'b1;
        bank_address[k] = inval_clear_address;
      end else if (inval_read) begin
        bank_ce[k]      = 1'b1;
        bank_read[k]    = 1'b1;
        bank_address[k] = inval_read_address;
      end else if (fetch_read & (fetch_read_queue[0] == k[1])) begin
        bank_ce[k]      = 1'b1;
        bank_read[k]    = 1'b1;
      end
    end
  end

  // a bank written this cycle cannot serve a fetch read
  assign write_busy[0] = fill_valid & (fill_bank == 2'd0) | inval_clear[0];
  assign write_busy[1] = fill_valid & (fill_bank == 2'd1) | inval_clear[1];
  assign write_busy[2] = fill_valid & (fill_bank == 2'd2) | inval_clear[2];
  assign write_busy[3] = fill_valid & (fill_bank == 2'd3) | inval_clear[3];

  wire [63:0] bank_rdata [0:3];

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      dpe_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_ce[g]),
        .we    (bank_we[g]),
        .addr  (bank_address[g]),
        .wdata (bank_wdata[g]),
        .rdata (bank_rdata[g])
      );
    end
  endgenerate

  // read data registered the cycle it lands
  reg [3:0] landing;

  always @(posedge clk) begin
    if (rst)
      landing <= 4'b0000;
    else
      landing <= bank_read;
  end

  always @(posedge clk) begin
    if (landing[0])
      read_data0 <= bank_rdata[0][60:0];
    if (landing[1])
      read_data1 <= bank_rdata[1][60:0];
    if (landing[2])
      read_data2 <= bank_rdata[2][60:0];
    if (landing[3])
      read_data3 <= bank_rdata[3][60:0];
  end

endmodule
