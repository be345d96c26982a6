// Read tags in flight: the staging block, queue and ring IOVA page of each outstanding read.
// A tag is taken at fetch stage 7 and released only by the beat with cpl_last. For an
// invalidation the entries are compared with the range once, the walk then asks which of two
// neighbouring queues own a matching read, and every read of an affected queue is marked stale.
module dpe_tracker #(
  parameter TRACKER_DEPTH = 40
) (
  input             clk,
  input             rst,
  input             test_enable,

  // allocation
  output            free_valid,
  output reg [5:0]  free_tag,
  output reg [5:0]  free_count,
  input             alloc,
  input      [5:0]  alloc_block,
  input      [8:0]  alloc_queue,
  input      [51:0] alloc_page,

  // completion side
  input      [5:0]  lookup_tag,
  output            lookup_hit,
  output     [5:0]  lookup_block,
  input             retire,
  input      [5:0]  retire_tag,

  // invalidation
  input             compare,
  input      [51:0] compare_page,
  input      [51:0] compare_mask,
  input      [7:0]  query_address,
  output            query_hit0,
  output            query_hit1,
  input             stale0,
  input      [8:0]  stale_queue0,
  input             stale1,
  input      [8:0]  stale_queue1,
  input             clear_match,
  output reg        stale_any
);

  reg  [TRACKER_DEPTH-1:0] valid;
  reg  [TRACKER_DEPTH-1:0] stale;
  reg  [TRACKER_DEPTH-1:0] match;
  wire [TRACKER_DEPTH-1:0] hit0;
  wire [TRACKER_DEPTH-1:0] hit1;
  wire [TRACKER_DEPTH-1:0] mark;
  wire [TRACKER_DEPTH-1:0] in_range;
  wire [TRACKER_DEPTH-1:0] alloc_one;
  wire [TRACKER_DEPTH-1:0] retire_one;
  wire [5:0]               entry_block [0:TRACKER_DEPTH-1];

  // lowest free tag, one-hot by a prefix OR, then encoded
  reg [TRACKER_DEPTH-1:0] free_below;
  integer step;
  always @(*) begin
    free_below = {~valid[TRACKER_DEPTH-2:0], 1'b0};
    for (step = 1; step < TRACKER_DEPTH; step = step * 2)
      free_below = free_below | (free_below << step);
  end

  wire [TRACKER_DEPTH-1:0] free_one_hot = ~valid & ~free_below;

  integer i;
  always @(*) begin
    free_tag = 6'd0;
    for (i = 0; i < TRACKER_DEPTH; i = i + 1)
      if (free_one_hot[i])
        free_tag = free_tag | i[5:0];
  end

  assign free_valid = ~(&valid);

  genvar t;
  generate
    for (t = 0; t < TRACKER_DEPTH; t = t + 1) begin : entry
      reg  [5:0]  block;
      reg  [8:0]  queue;
      reg  [51:0] page;
      wire        entry_clock;

      assign alloc_one[t]  = alloc & free_one_hot[t];
      assign retire_one[t] = retire & valid[t] & (retire_tag == t);

      dpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc_one[t]),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        block <= alloc_block;
        queue <= alloc_queue;
        page  <= alloc_page;
      end

      assign entry_block[t] = block;
      assign in_range[t]    = (((page ^ compare_page) & ~compare_mask) == 52'd0);
      assign hit0[t]        = valid[t] & match[t] & (queue == {query_address, 1'b0});
      assign hit1[t]        = valid[t] & match[t] & (queue == {query_address, 1'b1});
      assign mark[t]        = (stale0 & (queue == stale_queue0)) | (stale1 & (queue == stale_queue1));
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      valid <= {TRACKER_DEPTH{1'b0}};
      stale <= {TRACKER_DEPTH{1'b0}};
      match <= {TRACKER_DEPTH{1'b0}};
    end else begin
      valid <= (valid | alloc_one) & ~retire_one;
      stale <= (stale | (mark & valid)) & ~retire_one & ~alloc_one;
      if (clear_match)
        match <= {TRACKER_DEPTH{1'b0}};
      else if (compare)
        match <= in_range & valid;
    end
  end

  // free count, one allocation and one retirement a cycle at most
  always @(posedge clk) begin
    if (rst)
      free_count <= TRACKER_DEPTH[5:0];
    else if (alloc & ~(|retire_one))
      free_count <= free_count - 6'd1;
    else if ((|retire_one) & ~alloc)
      free_count <= free_count + 6'd1;
  end

  always @(posedge clk) begin
    if (rst)
      stale_any <= 1'b0;
    else
      stale_any <= |((stale | (mark & valid)) & ~retire_one);
  end

  // lookup
  wire tag_in_range = (lookup_tag < TRACKER_DEPTH);

  assign lookup_hit   = tag_in_range & valid[lookup_tag];
  assign lookup_block = entry_block[lookup_tag];
  assign query_hit0   = |hit0;
  assign query_hit1   = |hit1;

endmodule
