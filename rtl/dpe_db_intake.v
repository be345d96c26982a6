// Doorbell intake: port register, queue decode, masked shadow write and pending set.
// The shadow register file holds four queues a word in 16-bit lanes. Ring programming writes a
// queue's lane through the same path, in a slot opened by dropping db_ready for one cycle, and
// the initialization walk fills every lane with {1, 0}.
module dpe_db_intake (
  input             clk,
  input             rst,
  input             init_busy,
  input             init_active,
  input      [7:0]  init_address,

  input             db_valid,
  input      [31:0] db_data,
  output            db_ready,

  // programming write of a shadow lane
  input             program_request,
  input      [8:0]  program_queue,
  output reg        program_ack,

  // shadow read port for fetch
  input             shadow_read,
  input      [6:0]  shadow_read_address,
  output     [63:0] shadow_read_data,

  // shadow write seen by fetch for the merge
  output reg        shadow_write,
  output reg [6:0]  shadow_write_address,
  output reg [1:0]  shadow_write_lane,
  output reg [15:0] shadow_write_value,

  output reg        pending_set,
  output reg [8:0]  pending_queue,
  output reg        drop
);

  // port register
  reg        ready_flop;
  reg        port_valid;
  reg        port_program;
  reg [15:0] port_queue;
  reg [15:0] port_value;

  assign db_ready = ready_flop & ~rst & ~init_busy;

  wire take    = db_valid & db_ready;
  wire claim   = program_request & ready_flop & ~program_ack;

  always @(posedge clk) begin
    if (rst) begin
      ready_flop   <= 1'b1;
      port_valid   <= 1'b0;
      port_program <= 1'b0;
      program_ack  <= 1'b0;
    end else begin
      ready_flop   <= ~claim;
      port_valid   <= take | ~ready_flop;
      port_program <= ~ready_flop;
      program_ack  <= ~ready_flop;
    end
  end

  always @(posedge clk) begin
    if (~ready_flop) begin
      port_queue <= {7'd0, program_queue};
      port_value <= 16'h8000;
    end else if (take) begin
      port_queue <= db_data[15:0];
      port_value <= db_data[31:16];
    end
  end

  // decode
  wire in_range = (port_queue[15:9] == 7'd0);

  always @(posedge clk) begin
    if (rst) begin
      shadow_write <= 1'b0;
      pending_set  <= 1'b0;
      drop         <= 1'b0;
    end else begin
      shadow_write <= port_valid & in_range;
      pending_set  <= port_valid & in_range & ~port_program;
      drop         <= port_valid & ~in_range;
    end
  end

  always @(posedge clk) begin
    if (port_valid) begin
      shadow_write_address <= port_queue[8:2];
      shadow_write_lane    <= port_queue[1:0];
      shadow_write_value   <= port_value;
      pending_queue        <= port_queue[8:0];
    end
  end

  // shadow register file
  wire        init_write = init_active & ~init_address[7];
  wire        rf_wen     = init_write | shadow_write;
  wire [6:0]  rf_waddr   = init_write ? init_address[6:0] : shadow_write_address;
  wire [63:0] rf_wdata   = init_write ? {4{16'h8000}} : {4{shadow_write_value}};
  wire [63:0] rf_wmask;

  assign rf_wmask[15:0]  = {16{init_write | (shadow_write_lane == 2'd0)}};
  assign rf_wmask[31:16] = {16{init_write | (shadow_write_lane == 2'd1)}};
  assign rf_wmask[47:32] = {16{init_write | (shadow_write_lane == 2'd2)}};
  assign rf_wmask[63:48] = {16{init_write | (shadow_write_lane == 2'd3)}};

  dpe_rf_128x64 u_shadow (
    .clk   (clk),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .wmask (rf_wmask),
    .ren   (shadow_read),
    .raddr (shadow_read_address),
    .rdata (shadow_read_data)
  );

endmodule
