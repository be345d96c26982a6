// Queue context store: two single-port banks split by queue bit 0, one 128-bit word a queue.
// Every update is a read-modify-write whose write lands exactly three cycles after its read, so
// writes never meet each other and a read only yields to a write in its own cycle. Consumed
// indices and error stops run through a one-operation engine here, and fetch, the invalidation
// walk and ring programming bring their own data. The initialization walk is counted here too.
module dpe_qctx (
  input              clk,
  input              rst,

  // fetch stage 4 read and stage 7 write
  input              fetch_read,
  input      [8:0]   fetch_read_queue,
  input              fetch_write,
  input      [8:0]   fetch_write_queue,
  input      [127:0] fetch_write_data,
  input      [1:0]   fetch_write_reserve,
  input      [2:0]   fetch_busy_valid,
  input      [26:0]  fetch_busy_queue,

  // invalidation walk and ring programming
  input              inval_exclusive,
  input              inval_read,
  input      [7:0]   inval_read_address,
  input      [1:0]   inval_write,
  input      [7:0]   inval_write_address,
  input      [127:0] inval_write_data0,
  input      [127:0] inval_write_data1,

  // block events
  input              cons_valid,
  input      [8:0]   cons_queue,
  input      [15:0]  cons_index,
  output             cons_ready,
  input              err_valid,
  input      [8:0]   err_queue,
  output             err_ready,
  input              fault_valid,
  input      [8:0]   fault_queue,
  output             fault_take,

  // registered read data of each bank
  output reg [127:0] read_data0,
  output reg [127:0] read_data1,

  // engine state seen by fetch and invalidation
  output     [1:0]   engine_read_claim,
  output     [1:0]   engine_write_busy,
  output             engine_busy_valid,
  output     [8:0]   engine_busy_queue,
  output             engine_quiet,
  output     [2:0]   stop_valid,
  output     [26:0]  stop_queue,

  // initialization walk
  output reg         init_active,
  output reg [7:0]   init_address,
  output reg         init_done
);

  localparam SIZE_LSB  = 60;
  localparam CONS_LSB  = 92;
  localparam ERROR_BIT = 109;

  // pending events, one register each
  reg         cons_held;
  reg  [8:0]  cons_held_queue;
  reg  [15:0] cons_held_index;
  reg         err_held;
  reg  [8:0]  err_held_queue;
  reg         fault_held;
  reg  [8:0]  fault_held_queue;

  assign cons_ready = ~cons_held;
  assign err_ready  = ~err_held;
  assign fault_take = fault_valid & ~fault_held;

  always @(posedge clk) begin
    if (rst) begin
      cons_held  <= 1'b0;
      err_held   <= 1'b0;
      fault_held <= 1'b0;
    end else begin
      if (cons_valid & ~cons_held)
        cons_held <= 1'b1;
      else if (engine_start & ~start_error)
        cons_held <= 1'b0;
      if (err_valid & ~err_held)
        err_held <= 1'b1;
      else if (engine_start & start_error & err_held)
        err_held <= 1'b0;
      if (fault_take)
        fault_held <= 1'b1;
      else if (engine_start & start_error & ~err_held)
        fault_held <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cons_valid & ~cons_held) begin
      cons_held_queue <= cons_queue;
      cons_held_index <= cons_index;
    end
    if (err_valid & ~err_held)
      err_held_queue <= err_queue;
    if (fault_take)
      fault_held_queue <= fault_queue;
  end

  // engine: read, land, modify, write
  reg  [3:0]   engine_stage;
  reg          engine_error;
  reg  [8:0]   engine_queue;
  reg  [15:0]  engine_index;
  reg  [127:0] engine_word;

  wire         start_error = err_held | fault_held;
  wire [8:0]   start_queue = err_held ? err_held_queue : (fault_held ? fault_held_queue : cons_held_queue);
  wire         start_bank  = start_queue[0];

  wire hazard0 = fetch_busy_valid[0] & (fetch_busy_queue[8:0] == start_queue);
  wire hazard1 = fetch_busy_valid[1] & (fetch_busy_queue[17:9] == start_queue);
  wire hazard2 = fetch_busy_valid[2] & (fetch_busy_queue[26:18] == start_queue);

  wire engine_start = (cons_held | err_held | fault_held) & ~engine_stage[0] & ~engine_stage[1] & ~engine_stage[2] & ~engine_stage[3]
                    & ~inval_exclusive & ~fetch_write_reserve[start_bank] & ~hazard0 & ~hazard1 & ~hazard2;

  always @(posedge clk) begin
    if (rst)
      engine_stage <= 4'b0000;
    else
      engine_stage <= {engine_stage[2:0], engine_start};
  end

  always @(posedge clk) begin
    if (engine_start) begin
      engine_error <= start_error;
      engine_queue <= start_queue;
      engine_index <= cons_held_index;
    end
    if (engine_stage[1]) begin
      engine_word <= engine_read_word;
      if (engine_error)
        engine_word[ERROR_BIT] <= 1'b1;
      else
        engine_word[CONS_LSB +: 16] <= engine_wrapped;
    end
  end

  // the consumed index arrives unwrapped at the ring end
  wire [127:0] engine_read_word = engine_queue[0] ? read_data1 : read_data0;
  wire [15:0]  engine_size      = engine_read_word[SIZE_LSB +: 16];
  wire         engine_at_end    = ~engine_size[15] & (engine_size != 16'd0) & (engine_index[14:0] == engine_size[14:0]);
  wire [15:0]  engine_wrapped   = engine_at_end ? {~engine_index[15], 15'd0} : engine_index;

  wire engine_read  = engine_start;
  wire engine_write = engine_stage[2];

  assign engine_read_claim[0] = engine_start & ~start_bank;
  assign engine_read_claim[1] = engine_start & start_bank;
  assign engine_write_busy[0] = engine_stage[2] & ~engine_queue[0];
  assign engine_write_busy[1] = engine_stage[2] & engine_queue[0];
  assign engine_busy_valid    = engine_stage[0] | engine_stage[1] | engine_stage[2];
  assign engine_busy_queue    = engine_queue;
  assign engine_quiet         = ~cons_held & ~err_held & ~fault_held & ~engine_busy_valid;

  // a queue with an error on its way must not start new reads
  assign stop_valid = {fault_held, engine_busy_valid & engine_error, err_held};
  assign stop_queue = {fault_held_queue, engine_queue, err_held_queue};

  // initialization walk
  always @(posedge clk) begin
    if (rst) begin
      init_active  <= 1'b1;
      init_address <= 8'd0;
      init_done    <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // bank ports
  reg [1:0]   bank_ce;
  reg [1:0]   bank_we;
  reg [7:0]   bank_address [0:1];
  reg [127:0] bank_wdata [0:1];
  reg [1:0]   bank_read;

  integer b;
  always @(*) begin
    for (b = 0; b < 2; b = b + 1) begin
      bank_ce[b]      = 1'b0;
      bank_we[b]      = 1'b0;
      bank_read[b]    = 1'b0;
      bank_address[b] = fetch_read_queue[8:1];
      bank_wdata[b]   = fetch_write_data;
      if (init_active) begin
        bank_ce[b]      = 1'b1;
        bank_we[b]      = 1'b1;
        bank_address[b] = init_address;
        bank_wdata[b]   = 128'd0;
      end else if (inval_write[b]) begin
        bank_ce[b]      = 1'b1;
        bank_we[b]      = 1'b1;
        bank_address[b] = inval_write_address;
        bank_wdata[b]   = b[0] ? inval_write_data1 : inval_write_data0;
      end else if (fetch_write & (fetch_write_queue[0] == b[0])) begin
        bank_ce[b]      = 1'b1;
        bank_we[b]      = 1'b1;
        bank_address[b] = fetch_write_queue[8:1];
      end else if (engine_write & (engine_queue[0] == b[0])) begin
        bank_ce[b]      = 1'b1;
        bank_we[b]      = 1'b1;
        bank_address[b] = engine_queue[8:1];
        bank_wdata[b]   = engine_word;
      end else if (inval_read) begin
        bank_ce[b]      = 1'b1;
        bank_read[b]    = 1'b1;
        bank_address[b] = inval_read_address;
      end else if (engine_read & (start_bank == b[0])) begin
        bank_ce[b]      = 1'b1;
        bank_read[b]    = 1'b1;
        bank_address[b] = start_queue[8:1];
      end else if (fetch_read & (fetch_read_queue[0] == b[0])) begin
        bank_ce[b]      = 1'b1;
        bank_read[b]    = 1'b1;
      end
    end
  end

  wire [127:0] bank_rdata0;
  wire [127:0] bank_rdata1;

  dpe_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata0)
  );

  dpe_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata1)
  );

  // read data registered the cycle it lands
  reg [1:0] landing;

  always @(posedge clk) begin
    if (rst)
      landing <= 2'b00;
    else
      landing <= bank_read;
  end

  always @(posedge clk) begin
    if (landing[0])
      read_data0 <= bank_rdata0;
    if (landing[1])
      read_data1 <= bank_rdata1;
  end

endmodule
