// Completion intake. A beat is taken into the 512-bit port register, and in the next cycle its
// tag is looked up in the tracker and the beat is handed to staging. A beat whose tag has no read
// outstanding is dropped and counted, and the beat with cpl_last retires its tag. The ready is
// lowered one cycle in four while staging is starved of read cycles by arriving beats.
module dpe_cpl_intake (
  input          clk,
  input          rst,
  input          core_busy,
  input          test_enable,

  input          cpl_valid,
  input  [5:0]   cpl_tag,
  input  [1:0]   cpl_beat,
  input          cpl_last,
  input          cpl_error,
  input  [511:0] cpl_data,
  output         cpl_ready,

  output [5:0]   cpl_lookup_tag,
  input          cpl_lookup_hit,
  input  [5:0]   cpl_lookup_block,
  output         cpl_retire,
  output [5:0]   cpl_retire_tag,
  output         cpl_drop,

  input          stg_read_starved,
  output         beat_valid,
  output [5:0]   beat_block,
  output [1:0]   beat_number,
  output         beat_last,
  output         beat_error,
  output [511:0] beat_data
);

  reg         ready_flop;
  reg  [1:0]  since_drop;
  reg         port_valid;
  reg  [5:0]  port_tag;
  reg  [1:0]  port_beat;
  reg         port_last;
  reg         port_error;
  reg  [511:0] port_data;
  wire        port_clk;

  assign cpl_ready = ready_flop & ~rst & ~core_busy;

  wire take = cpl_valid & cpl_ready;

  // port register
  dpe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_tag <= cpl_tag;
    port_beat <= cpl_beat;
    port_last <= cpl_last;
    port_error <= cpl_error;
    port_data <= cpl_data;
  end

  always @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= take;
  end

  // read-cycle throttle, at most one cycle in four
  wire drop_ready = stg_read_starved & (since_drop == 2'd3);

  always @(posedge clk) begin
    if (rst) begin
      since_drop <= 2'd3;
      ready_flop <= 1'b1;
    end else begin
      ready_flop <= ~drop_ready;
      if (drop_ready)
        since_drop <= 2'd0;
      else if (since_drop != 2'd3)
        since_drop <= since_drop + 2'd1;
    end
  end

  // tag lookup
  assign cpl_lookup_tag = port_tag;
  assign beat_valid = port_valid & cpl_lookup_hit;
  assign cpl_drop = port_valid & ~cpl_lookup_hit;
  assign cpl_retire = beat_valid & port_last;
  assign cpl_retire_tag = port_tag;

  assign beat_block = cpl_lookup_block;
  assign beat_number = port_beat;
  assign beat_last = port_last;
  assign beat_error = port_error;
  assign beat_data = port_data;

endmodule
