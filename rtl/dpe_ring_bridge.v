// Register bridge between the ring and core domains. A request crosses by a four-phase
// handshake on request_level and acknowledge, and its words are held stable while the other
// side samples them. The core half answers an error itself while the core is in reset or
// initializing, and keeps engaged high until it has seen the request fall. The ring half
// takes no new request until engaged has fallen, so a reset of either side leaves both idle.
module dpe_ring_bridge (
  input             ring_clk,
  input             ring_rst,
  input             ring_req_valid,
  input             ring_req_write,
  input      [15:0] ring_req_addr,
  input      [63:0] ring_req_wdata,
  output            ring_req_ready,
  output reg        ring_rsp_valid,
  output reg        ring_rsp_error,
  output reg [63:0] ring_rsp_data,

  input             clk,
  input             rst,
  input             core_busy,
  output            reg_req_valid,
  output reg        reg_req_write,
  output reg [15:0] reg_req_addr,
  output reg [63:0] reg_req_wdata,
  input             reg_req_ready,
  input             reg_rsp_valid,
  input             reg_rsp_error,
  input      [63:0] reg_rsp_rdata
);

  localparam [1:0] RING_IDLE      = 2'd0;
  localparam [1:0] RING_ARM       = 2'd1;
  localparam [1:0] RING_WAIT_ACK  = 2'd2;
  localparam [1:0] RING_WAIT_IDLE = 2'd3;

  localparam [1:0] CORE_IDLE      = 2'd0;
  localparam [1:0] CORE_REQUEST   = 2'd1;
  localparam [1:0] CORE_RESPONSE  = 2'd2;
  localparam [1:0] CORE_ACK       = 2'd3;

  // ring half
  reg [1:0]  ring_state;
  reg [1:0]  settle;
  reg        response_pending;
  reg        request_level;
  reg        held_write;
  reg [15:0] held_addr;
  reg [63:0] held_wdata;

  // core half
  reg [1:0]  core_state;
  reg [1:0]  core_next;
  reg        refuse;
  reg        acknowledge;
  reg        engaged;
  reg        busy;
  reg        response_error;
  reg [63:0] response_rdata;

  wire acknowledge_seen;
  wire engaged_seen;
  wire busy_seen;
  wire request_seen;

  // synchronizers
  dpe_sync #(.WIDTH(3)) u_sync_ring (
    .clk (ring_clk),
    .d   ({acknowledge, engaged, busy}),
    .q   ({acknowledge_seen, engaged_seen, busy_seen})
  );

  dpe_sync #(.WIDTH(1)) u_sync_core (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // ring half control
  assign ring_req_ready = (ring_state == RING_IDLE) & ~busy_seen & ~ring_rst;

  wire ring_take    = ring_req_valid & ring_req_ready;
  wire ring_finish  = (ring_state == RING_WAIT_ACK) & acknowledge_seen;
  wire ring_release = (ring_state == RING_WAIT_IDLE) & ~engaged_seen & (settle == 2'd0);

  // After a ring reset the core half can still start on the old request for a few cycles,
  // so the ring half waits three cycles before it trusts a low engaged.
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state       <= RING_WAIT_IDLE;
      settle           <= 2'd3;
      response_pending <= 1'b0;
      request_level    <= 1'b0;
      ring_rsp_valid   <= 1'b0;
    end else begin
      ring_rsp_valid <= 1'b0;
      if (settle != 2'd0)
        settle <= settle - 2'd1;
      case (ring_state)
        RING_IDLE:
          if (ring_take)
            ring_state <= RING_ARM;
        RING_ARM: begin
          request_level <= 1'b1;
          ring_state    <= RING_WAIT_ACK;
        end
        RING_WAIT_ACK:
          if (ring_finish) begin
            request_level    <= 1'b0;
            response_pending <= 1'b1;
            ring_state       <= RING_WAIT_IDLE;
          end
        default:
          if (ring_release) begin
            ring_rsp_valid   <= response_pending;
            response_pending <= 1'b0;
            ring_state       <= RING_IDLE;
          end
      endcase
    end
  end

  // held request, stable from a cycle before request_level rises until the next request
  always @(posedge ring_clk)
    if (ring_take) begin
      held_write <= ring_req_write;
      held_addr  <= ring_req_addr;
      held_wdata <= ring_req_wdata;
    end

  // response to the node
  always @(posedge ring_clk)
    if (ring_finish) begin
      ring_rsp_error <= response_error;
      if (response_error)
        ring_rsp_data <= 64'd0;
      else if (held_write)
        ring_rsp_data <= held_wdata;
      else
        ring_rsp_data <= response_rdata;
    end

  // core half control
  always @(*) begin
    core_next = core_state;
    refuse    = 1'b0;
    case (core_state)
      CORE_IDLE:
        if (request_seen) begin
          refuse    = rst | busy;
          core_next = refuse ? CORE_ACK : CORE_REQUEST;
        end
      CORE_REQUEST:
        if (rst) begin
          refuse    = 1'b1;
          core_next = CORE_ACK;
        end else if (reg_req_ready)
          core_next = reg_rsp_valid ? CORE_ACK : CORE_RESPONSE;
      CORE_RESPONSE:
        if (rst) begin
          refuse    = 1'b1;
          core_next = CORE_ACK;
        end else if (reg_rsp_valid)
          core_next = CORE_ACK;
      default:
        if (~request_seen)
          core_next = CORE_IDLE;
    endcase
    if (rst & ~request_seen) begin
      refuse    = 1'b0;
      core_next = CORE_IDLE;
    end
  end

  // The core half runs through reset and refuses what it sees there, so refusing is decided
  // in one domain only. A raised acknowledge stays up through reset because its response is valid.
  always @(posedge clk) begin
    core_state  <= core_next;
    acknowledge <= (core_next == CORE_ACK);
    engaged     <= request_seen | (core_next != CORE_IDLE);
    busy        <= rst | core_busy;
  end

  assign reg_req_valid = (core_state == CORE_REQUEST) & ~rst;

  // request words taken from the ring half once request_level is seen
  always @(posedge clk)
    if ((core_state == CORE_IDLE) & (core_next == CORE_REQUEST)) begin
      reg_req_write <= held_write;
      reg_req_addr  <= held_addr;
      reg_req_wdata <= held_wdata;
    end

  // response held for the ring half
  always @(posedge clk)
    if (refuse) begin
      response_error <= 1'b1;
      response_rdata <= 64'd0;
    end else if ((core_next == CORE_ACK) & (core_state != CORE_ACK)) begin
      response_error <= reg_rsp_error;
      response_rdata <= reg_rsp_rdata;
    end

endmodule
