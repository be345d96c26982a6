// Request ports: reads and translation requests on the non-posted port and Invalidation
// Completions on the posted port, each behind a two-entry output slice loaded by the link's
// ready. Translation requests stay in an 8-entry table (tags 56 to 63) until their completion.
// An entry made stale by an invalidation is sent again, one of a reprogrammed queue is dropped,
// and a failed ring translation parks its entry until the queue's error stop has been taken.
module dpe_req_arb (
  input             clk,
  input             rst,

  output            req_valid,
  output            req_kind,
  output     [5:0]  req_tag,
  output     [63:0] req_addr,
  output     [3:0]  req_count,
  input             req_ready,

  output            invc_valid,
  output     [4:0]  invc_itag,
  input             invc_ready,

  // reads from fetch stage 7
  output            read_room,
  input             read_push,
  input      [5:0]  read_tag,
  input      [63:0] read_addr,
  input      [3:0]  read_count,

  // window translation requests from fetch stage 7
  output            table_room,
  input             window_request,
  input      [8:0]  window_queue,
  input             window_slot,
  input      [7:0]  window_page,
  input      [51:0] window_iova,
  input      [8:0]  query_queue,
  output            query_busy,

  // cache translation requests
  input             xreq_valid,
  input      [51:0] xreq_page,
  output            xreq_ready,

  // completion lookup
  input      [2:0]  lookup_index,
  output            lookup_outstanding,
  output            lookup_retry,
  output            lookup_drop,
  output            lookup_cache,
  output     [8:0]  lookup_queue,
  output            lookup_slot,
  output     [7:0]  lookup_page,
  output     [51:0] lookup_iova,
  input             entry_free,
  input             entry_resend,
  input             entry_fault,
  input      [2:0]  entry_index,

  // invalidation
  input             compare,
  input      [51:0] compare_page,
  input      [51:0] compare_mask,
  input             window_hold,
  input             purge,
  input      [8:0]  purge_queue,
  output            completion_room,
  input             completion_push,
  input      [4:0]  completion_itag,

  // failed ring translations
  output            fault_valid,
  output     [8:0]  fault_queue,
  input             fault_take
);

  localparam FREE = 2'd0;
  localparam SEND = 2'd1;
  localparam OUT  = 2'd2;
  localparam PARK = 2'd3;

  reg  [1:0]  state  [0:7];
  reg  [7:0]  retry;
  reg  [7:0]  drop;
  reg  [7:0]  cache;
  reg  [8:0]  queue  [0:7];
  reg  [7:0]  slot;
  reg  [7:0]  page   [0:7];
  reg  [51:0] iova   [0:7];

  wire [7:0] free_bits;
  wire [7:0] send_bits;
  wire [7:0] busy_bits;
  wire [7:0] park_bits;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : flags
      assign free_bits[e] = (state[e] == FREE);
      assign send_bits[e] = (state[e] == SEND) & ~(window_hold & ~cache[e]);
      assign park_bits[e] = (state[e] == PARK);
      assign busy_bits[e] = (state[e] != FREE) & ~drop[e] & ~cache[e] & (queue[e] == query_queue);
    end
  endgenerate

  // two lowest free entries, the first for fetch and the next for the cache
  reg [2:0] free_first;
  reg [2:0] free_second;
  reg       free_two;
  reg [2:0] send_first;
  reg [2:0] park_first;

  integer i;
  always @(*) begin
    free_first  = 3'd0;
    free_second = 3'd0;
    send_first  = 3'd0;
    park_first  = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (park_bits[i])
        park_first = i[2:0];
      if (free_bits[i])
        free_first = i[2:0];
      if (send_bits[i])
        send_first = i[2:0];
    end
    for (i = 7; i >= 0; i = i - 1)
      if (free_bits[i] & (i[2:0] != free_first))
        free_second = i[2:0];
    free_two = 1'b0;
    for (i = 0; i < 8; i = i + 1)
      if (free_bits[i] & (i[2:0] != free_first))
        free_two = 1'b1;
  end

  assign table_room = |free_bits;
  assign xreq_ready = free_two;
  assign query_busy = |busy_bits;
  assign fault_valid = |park_bits;
  assign fault_queue = queue[park_first];

  wire       xreq_take  = xreq_valid & free_two;
  wire [2:0] xreq_entry = window_request ? free_second : free_first;

  // non-posted output slice
  reg        np_out_valid;
  reg        np_skid_valid;
  reg [74:0] np_out;
  reg [74:0] np_skid;

  wire       np_load  = ~np_out_valid | req_ready;
  wire       send     = (|send_bits) & ~np_skid_valid & ~read_push;
  wire       np_push  = read_push | send;
  wire [74:0] np_in   = read_push ? {1'b0, read_tag, read_addr, read_count}
                                  : {1'b1, 3'b111, send_first, iova[send_first], 12'd0, 4'd0};

  assign read_room = ~np_skid_valid;

  always @(posedge clk) begin
    if (rst) begin
      np_out_valid  <= 1'b0;
      np_skid_valid <= 1'b0;
    end else if (np_load) begin
      np_out_valid  <= np_skid_valid | np_push;
      np_skid_valid <= 1'b0;
    end else if (np_push) begin
      np_skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (np_load & np_skid_valid)
      np_out <= np_skid;
    else if (np_load & np_push)
      np_out <= np_in;
    if (~np_load & np_push)
      np_skid <= np_in;
    // Kind and tag read 0 from reset on; the address and count keep no reset.
    if (rst)
      np_out[74:68] <= 7'd0;
  end

  assign req_valid = np_out_valid;
  assign req_kind  = np_out[74];
  assign req_tag   = np_out[73:68];
  assign req_addr  = np_out[67:4];
  assign req_count = np_out[3:0];

  // posted output slice
  reg       p_out_valid;
  reg       p_skid_valid;
  reg [4:0] p_out;
  reg [4:0] p_skid;

  wire p_load = ~p_out_valid | invc_ready;

  assign completion_room = ~p_skid_valid;

  always @(posedge clk) begin
    if (rst) begin
      p_out_valid  <= 1'b0;
      p_skid_valid <= 1'b0;
    end else if (p_load) begin
      p_out_valid  <= p_skid_valid | completion_push;
      p_skid_valid <= 1'b0;
    end else if (completion_push) begin
      p_skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (p_load & p_skid_valid)
      p_out <= p_skid;
    else if (p_load & completion_push)
      p_out <= completion_itag;
    if (~p_load & completion_push)
      p_skid <= completion_itag;
    if (rst)
      p_out <= 5'd0;
  end

  assign invc_valid = p_out_valid;
  assign invc_itag  = p_out;

  // table
  integer k;
  always @(posedge clk) begin
    if (rst) begin
      for (k = 0; k < 8; k = k + 1)
        state[k] <= FREE;
      retry <= 8'd0;
      drop  <= 8'd0;
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (window_request & (free_first == k[2:0])) begin
          state[k] <= SEND;
          retry[k] <= 1'b0;
          drop[k]  <= 1'b0;
        end else if (xreq_take & (xreq_entry == k[2:0])) begin
          state[k] <= SEND;
          retry[k] <= 1'b0;
          drop[k]  <= 1'b0;
        end else if (send & (send_first == k[2:0])) begin
          state[k] <= OUT;
        end else if (entry_free & (entry_index == k[2:0])) begin
          state[k] <= FREE;
        end else if (entry_fault & (entry_index == k[2:0])) begin
          state[k] <= PARK;
        end else if (fault_take & (park_first == k[2:0])) begin
          state[k] <= FREE;
        end else if (entry_resend & (entry_index == k[2:0])) begin
          state[k] <= SEND;
          retry[k] <= 1'b0;
        end else if (purge & ~cache[k] & (queue[k] == purge_queue) & ((state[k] == SEND) | (state[k] == PARK))) begin
          state[k] <= FREE;
        end else if (purge & ~cache[k] & (queue[k] == purge_queue) & (state[k] == OUT)) begin
          drop[k] <= 1'b1;
        end else if (compare & (state[k] == OUT)) begin
          // Only a request whose page lies in the range is asked again.
          if (((iova[k] ^ compare_page) & ~compare_mask) == 52'd0)
            retry[k] <= 1'b1;
        end
      end
    end
  end

  integer m;
  always @(posedge clk) begin
    for (m = 0; m < 8; m = m + 1) begin
      if (window_request & (free_first == m[2:0])) begin
        cache[m] <= 1'b0;
        queue[m] <= window_queue;
        slot[m]  <= window_slot;
        page[m]  <= window_page;
        iova[m]  <= window_iova;
      end else if (xreq_take & (xreq_entry == m[2:0])) begin
        cache[m] <= 1'b1;
        iova[m]  <= xreq_page;
      end
    end
  end

  assign lookup_outstanding = (state[lookup_index] == OUT);
  assign lookup_retry       = retry[lookup_index];
  assign lookup_drop        = drop[lookup_index];
  assign lookup_cache       = cache[lookup_index];
  assign lookup_queue       = queue[lookup_index];
  assign lookup_slot        = slot[lookup_index];
  assign lookup_page        = page[lookup_index];
  assign lookup_iova        = iova[lookup_index];

endmodule
