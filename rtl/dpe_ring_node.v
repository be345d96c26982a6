// Register ring node. Every flit is registered and passed on one ring_clk cycle later,
// except a request for this node. When the node and the bridge are free the request is
// taken off the ring and handed to the bridge, otherwise it is turned into an error
// response in its own slot. The bridge's response waits here for the next empty slot.
module dpe_ring_node #(
  parameter RING_NODE = 0
) (
  input             ring_clk,
  input             ring_rst,

  input             ring_in_valid,
  input      [95:0] ring_in_data,
  output reg        ring_out_valid,
  output reg [95:0] ring_out_data,

  output            ring_req_valid,
  output            ring_req_write,
  output     [15:0] ring_req_addr,
  output     [63:0] ring_req_wdata,
  input             ring_req_ready,
  input             ring_rsp_valid,
  input             ring_rsp_error,
  input      [63:0] ring_rsp_data
);

  localparam [4:0] NODE          = RING_NODE;
  localparam [1:0] KIND_RESPONSE = 2'd2;
  localparam [1:0] KIND_ERROR    = 2'd3;

  // flit fields
  wire [1:0]  in_kind     = ring_in_data[95:94];
  wire [4:0]  in_node     = ring_in_data[93:89];
  wire [8:0]  in_sequence = ring_in_data[88:80];
  wire [15:0] in_address  = ring_in_data[79:64];

  wire for_node = ring_in_valid & ~in_kind[1] & (in_node == NODE);

  reg        serving;
  reg        sending;
  reg [8:0]  held_sequence;
  reg [15:0] held_address;

  wire take   = for_node & ~serving & ~sending & ring_req_ready;
  wire insert = sending & ~ring_in_valid;

  // request to the bridge
  assign ring_req_valid = take;
  assign ring_req_write = in_kind[0];
  assign ring_req_addr  = in_address;
  assign ring_req_wdata = ring_in_data[63:0];

  // node state
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      serving        <= 1'b0;
      sending        <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      if (take)
        serving <= 1'b1;
      if (serving & ring_rsp_valid) begin
        serving <= 1'b0;
        sending <= 1'b1;
      end
      if (insert)
        sending <= 1'b0;
      ring_out_valid <= (ring_in_valid & ~take) | insert;
    end
  end

  // held header for the response
  always @(posedge ring_clk)
    if (take) begin
      held_sequence <= in_sequence;
      held_address  <= in_address;
    end

  // outgoing flit
  always @(posedge ring_clk) begin
    if (insert)
      ring_out_data <= {ring_rsp_error ? KIND_ERROR : KIND_RESPONSE, NODE,
                        held_sequence, held_address, ring_rsp_data};
    else if (for_node & ~take)
      ring_out_data <= {KIND_ERROR, ring_in_data[93:64], 64'd0};
    else
      ring_out_data <= ring_in_data;
  end

endmodule
