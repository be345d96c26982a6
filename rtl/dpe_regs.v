// Register decode on the core side of the ring bridge, one request at a time. Queue registers
// are read through fetch stage 4, which sees every context update in order. A write of Q_CTRL
// reads the queue for its base, builds the new context word and hands it to the invalidation
// engine, which purges the queue and writes the word.
module dpe_regs #(
  parameter TRACKER_DEPTH = 40
) (
  input              clk,
  input              rst,
  input              init_busy,

  input              reg_req_valid,
  input              reg_req_write,
  input      [15:0]  reg_req_addr,
  input      [63:0]  reg_req_wdata,
  output             reg_req_ready,
  output reg         reg_rsp_valid,
  output             reg_rsp_error,
  output reg [63:0]  reg_rsp_rdata,

  // counted events
  input              db_drop,
  input              cpl_drop,
  input              ats_drop,

  // invalidation status
  input              invalidation_active,
  input      [5:0]   invalidations_queued,

  // queue read through fetch
  output reg         status_request,
  output     [8:0]   status_queue,
  input              status_take,
  input              status_valid,
  input      [109:0] status_context,
  input      [15:0]  status_shadow,

  // queue programming
  output reg         program_valid,
  output     [8:0]   program_queue,
  output reg [127:0] program_context,
  input              program_done
);

  localparam IDLE    = 3'd0;
  localparam DECODE  = 3'd1;
  localparam READ    = 3'd2;
  localparam BUILD   = 3'd3;
  localparam PROGRAM = 3'd4;
  localparam RESPOND = 3'd5;

  reg [2:0]  state;
  reg        ready_flop;
  reg        write;
  reg [15:0] address;
  reg [63:0] wdata;

  assign reg_req_ready = ready_flop & ~rst & ~init_busy;
  assign reg_rsp_error = 1'b0;

  wire       take      = reg_req_valid & reg_req_ready;
  wire [8:0] queue     = address[10:2];
  wire       queue_reg = address[15] & (address[14:11] == 4'd0);
  wire [1:0] field     = address[1:0];

  assign status_queue  = queue;
  assign program_queue = queue;

  // counters
  reg [31:0] db_drops;
  reg [31:0] cpl_drops;
  reg [31:0] ats_drops;

  always @(posedge clk) begin
    if (rst) begin
      db_drops  <= 32'd0;
      cpl_drops <= 32'd0;
      ats_drops <= 32'd0;
    end else begin
      if (db_drop & ~(&db_drops))
        db_drops <= db_drops + 32'd1;
      if (cpl_drop & ~(&cpl_drops))
        cpl_drops <= cpl_drops + 32'd1;
      if (ats_drop & ~(&ats_drops))
        ats_drops <= ats_drops + 32'd1;
    end
  end

  // global registers
  reg [63:0] global_data;
  always @(*) begin
    case (address[2:0])
      3'd0:    global_data = 64'h4450_4500_0000_0001;
      3'd1:    global_data = {42'd0, invalidations_queued, 7'd0, invalidation_active, 2'd0, TRACKER_DEPTH[5:0]};
      3'd2:    global_data = {32'd0, db_drops};
      3'd3:    global_data = {32'd0, cpl_drops};
      3'd4:    global_data = {32'd0, ats_drops};
      default: global_data = 64'd0;
    endcase
  end
  wire global_hit = (address[15:3] == 13'd0);

  // queue registers from the context word
  reg [109:0] queue_context;
  reg [15:0]  shadow;
  reg [63:0]  queue_data;
  always @(*) begin
    case (field)
      2'd0:    queue_data = {queue_context[59:0], 4'd0};
      2'd1:    queue_data = {47'd0, queue_context[108], queue_context[75:60]};
      2'd2:    queue_data = {14'd0, queue_context[109], queue_context[108], shadow, queue_context[107:92], queue_context[91:76]};
      default: queue_data = 64'd0;
    endcase
  end

  // base written ahead of Q_CTRL
  reg        staged_valid;
  reg [8:0]  staged_queue;
  reg [59:0] staged_base;

  wire [59:0] new_base   = (staged_valid & (staged_queue == queue)) ? staged_base : queue_context[59:0];
  wire [15:0] new_size   = (wdata[15:0] == 16'd0) ? 16'h8000 : wdata[15:0];
  wire [15:0] last_entry = {8'd0, new_base[7:0]} + new_size - 16'd1;

  always @(posedge clk) begin
    if (rst)
      staged_valid <= 1'b0;
    else if ((state == DECODE) & write & queue_reg & (field == 2'd0))
      staged_valid <= 1'b1;
    else if (state == BUILD)
      staged_valid <= staged_valid & (staged_queue != queue);
  end

  always @(posedge clk) begin
    if ((state == DECODE) & write & queue_reg & (field == 2'd0)) begin
      staged_queue <= queue;
      staged_base  <= wdata[63:4];
    end
  end

  always @(posedge clk) begin
    if (take) begin
      write   <= reg_req_write;
      address <= reg_req_addr;
      wdata   <= reg_req_wdata;
    end
    if (status_valid) begin
      queue_context <= status_context;
      shadow  <= status_shadow;
    end
    if (state == BUILD)
      program_context <= {9'd0, last_entry[15:8], 2'b00, wdata[16], 16'h8000, 16'h8000, wdata[15:0], new_base};
  end

  always @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      ready_flop     <= 1'b1;
      status_request <= 1'b0;
      program_valid  <= 1'b0;
      reg_rsp_valid  <= 1'b0;
    end else begin
      reg_rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            ready_flop <= 1'b0;
            state      <= DECODE;
          end
        end
        DECODE: begin
          if (queue_reg & ((~write & (field != 2'd3)) | (write & (field == 2'd1)))) begin
            status_request <= 1'b1;
            state          <= READ;
          end else begin
            reg_rsp_rdata <= write ? wdata : (global_hit ? global_data : 64'd0);
            state         <= RESPOND;
          end
        end
        READ: begin
          if (status_take)
            status_request <= 1'b0;
          if (status_valid)
            state <= write ? BUILD : RESPOND;
        end
        BUILD: begin
          program_valid <= 1'b1;
          state         <= PROGRAM;
        end
        PROGRAM: begin
          if (program_done) begin
            program_valid <= 1'b0;
            reg_rsp_rdata <= wdata;
            state         <= RESPOND;
          end
        end
        RESPOND: begin
          if (~write & queue_reg)
            reg_rsp_rdata <= queue_data;
          reg_rsp_valid <= 1'b1;
          ready_flop    <= 1'b1;
          state         <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
