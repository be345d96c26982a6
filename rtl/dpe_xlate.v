// Buffer address translation. Descriptors leave the staging queue one a cycle into a four-stage
// pipeline: descriptor register and cache address, cache read, tag compare and way select, result.
// The cache has four ways of 256 sets, one bank a way, set by IOVA bits 19:12. A miss stops the
// pipeline in order at the result stage until its translation arrives, and the cache is cleared by
// a walk of all sets after reset and by a walk of the sets an invalidation covers.
module dpe_xlate (
  input          clk,
  input          rst,

  input          fifo_valid,
  input  [127:0] fifo_descriptor,
  input  [8:0]   fifo_queue,
  input          fifo_last,
  input  [15:0]  fifo_end,
  output         fifo_pop,

  input          slice_ready,
  output         push_valid,
  output [191:0] push_data,
  output         push_last,
  output [15:0]  push_end,

  output reg     xreq_valid,
  output [51:0]  xreq_page,
  input          xreq_ready,
  input          xfill_valid,
  input  [51:0]  xfill_page,
  input  [51:0]  xfill_phys,
  input          xfill_read,
  input          xfill_write,

  input          inv_cache_walk,
  input  [51:0]  inv_cache_page,
  input  [51:0]  inv_cache_mask,
  output reg     inv_cache_done,
  output reg     b_init_done,
  output         xlate_idle
);

  // cache entry: valid, tag (IOVA page bits 51:8), physical page, R, W
  localparam ENTRY_VALID = 0;
  localparam ENTRY_TAG = 1;
  localparam ENTRY_PHYS = 45;
  localparam ENTRY_READ = 97;
  localparam ENTRY_WRITE = 98;
  localparam ENTRY_BITS = 99;

  integer way;
  genvar bank;

  // fault code: failed, read missing, write missing, page crossed
  function [2:0] fault_code;
    input read;
    input write;
    input need_write;
    input crossing;
    begin
      if (~read & ~write)
        fault_code = 3'd1;
      else if (~need_write & ~read)
        fault_code = 3'd2;
      else if (need_write & ~write)
        fault_code = 3'd3;
      else if (crossing)
        fault_code = 3'd4;
      else
        fault_code = 3'd0;
    end
  endfunction

  // pipeline registers
  reg          d_valid;
  reg  [127:0] d_descriptor;
  reg  [8:0]   d_queue;
  reg          d_last;
  reg  [15:0]  d_end;

  reg          m_valid;
  reg          m_fresh;
  reg  [127:0] m_descriptor;
  reg  [8:0]   m_queue;
  reg          m_last;
  reg  [15:0]  m_end;
  reg          m_cross;

  reg          r_valid;
  reg  [127:0] r_descriptor;
  reg  [8:0]   r_queue;
  reg          r_last;
  reg  [15:0]  r_end;
  reg          r_cross;
  reg  [4*ENTRY_BITS-1:0] r_entry;

  reg          x_valid;
  reg          x_miss;
  reg  [127:0] x_descriptor;
  reg  [8:0]   x_queue;
  reg          x_last;
  reg  [15:0]  x_end;
  reg          x_cross;
  reg  [51:0]  x_phys;
  reg  [2:0]   x_fault;
  reg  [1:0]   x_victim;

  // translation fill
  reg          fill_valid;
  reg          fill_new;
  reg          fill_pending;
  reg  [1:0]   fill_way;
  reg  [51:0]  fill_page;
  reg  [51:0]  fill_phys;
  reg          fill_read;
  reg          fill_write;
  reg  [1:0]   replace_way;

  // initialization and invalidation walks
  reg  [7:0]   init_set;
  reg          walk_active;
  reg  [1:0]   walk_phase;
  reg  [7:0]   walk_set;
  reg  [7:0]   walk_last_set;
  reg  [51:0]  walk_page;
  reg  [51:0]  walk_mask;
  reg  [3:0]   walk_hit;

  wire [511:0] way_rdata;

  // cache port owner: walks, then fill, then lookups
  wire walk_read = walk_active & (walk_phase == 2'd0);
  wire walk_write = walk_active & (walk_phase == 2'd2);
  wire fill_write_now = fill_pending & b_init_done & ~walk_active;
  wire lookup_allowed = b_init_done & ~walk_active & ~fill_write_now;

  // pipeline advance
  wire x_go = x_valid & ~x_miss & slice_ready;
  wire x_free = ~x_valid | x_go;
  wire r_go = r_valid & x_free;
  wire r_free = ~r_valid | r_go;
  wire m_go = m_valid & m_fresh & r_free;
  wire m_free = ~m_valid | m_go;
  wire d_go = d_valid & m_free & lookup_allowed;
  wire d_free = ~d_valid | d_go;

  assign fifo_pop = fifo_valid & d_free;

  // a held read stage reads its set again, so its data is fresh when it moves
  wire read_m = m_valid & ~m_go & lookup_allowed;
  wire lookup_read = d_go | read_m;
  wire [7:0] lookup_set = d_go ? d_descriptor[19:12] : m_descriptor[19:12];

  // descriptor register
  always @(posedge clk) begin
    if (fifo_pop) begin
      d_descriptor <= fifo_descriptor;
      d_queue <= fifo_queue;
      d_last <= fifo_last;
      d_end <= fifo_end;
    end
  end

  // page crossing
  wire [32:0] d_reach = {21'd0, d_descriptor[11:0]} + {1'b0, d_descriptor[95:64]};
  wire        d_cross = d_reach > 33'd4096;

  // cache read
  always @(posedge clk) begin
    if (d_go) begin
      m_descriptor <= d_descriptor;
      m_queue <= d_queue;
      m_last <= d_last;
      m_end <= d_end;
      m_cross <= d_cross;
    end
  end

  always @(posedge clk) begin
    if (m_go) begin
      r_descriptor <= m_descriptor;
      r_queue <= m_queue;
      r_last <= m_last;
      r_end <= m_end;
      r_cross <= m_cross;
      r_entry <= {way_rdata[384 +: ENTRY_BITS], way_rdata[256 +: ENTRY_BITS], way_rdata[128 +: ENTRY_BITS], way_rdata[0 +: ENTRY_BITS]};
    end
  end

  // tag compare and way select
  wire [51:0] r_page = r_descriptor[63:12];
  wire        r_need_write = r_descriptor[113];
  wire        fill_hit = fill_valid & (fill_read | fill_write) & (fill_page == r_page);

  reg  [3:0]  way_valid;
  reg  [3:0]  way_hit;
  reg  [51:0] hit_phys;
  reg         hit_read;
  reg         hit_write;
  reg  [1:0]  victim;

  // The fill of the descriptor ahead may have replaced a way of this set after it was read.
  wire        fill_same_set = fill_valid & (fill_read | fill_write) & (fill_page[7:0] == r_page[7:0]);

  always @(*) begin
    hit_phys = {52{fill_hit}} & fill_phys;
    hit_read = fill_hit & fill_read;
    hit_write = fill_hit & fill_write;
    for (way = 0; way < 4; way = way + 1) begin
      way_valid[way] = r_entry[ENTRY_BITS*way + ENTRY_VALID];
      way_hit[way] = way_valid[way] & ~(fill_same_set & (fill_way == way))
                   & (r_entry[ENTRY_BITS*way + ENTRY_TAG +: 44] == r_page[51:8]);
      hit_phys = hit_phys | ({52{way_hit[way]}} & r_entry[ENTRY_BITS*way + ENTRY_PHYS +: 52]);
      hit_read = hit_read | (way_hit[way] & r_entry[ENTRY_BITS*way + ENTRY_READ]);
      hit_write = hit_write | (way_hit[way] & r_entry[ENTRY_BITS*way + ENTRY_WRITE]);
    end
  end

  // replacement: the first invalid way, else round robin
  //
  // The set was read before the fill of the descriptor ahead was written, so that fill's way
  // counts as taken when it went into this set.
  reg  [3:0] way_taken;
  integer    taken;

  always @(*) begin
    for (taken = 0; taken < 4; taken = taken + 1)
      way_taken[taken] = way_valid[taken] | (fill_same_set & (fill_way == taken));
    if (~way_taken[0])
      victim = 2'd0;
    else if (~way_taken[1])
      victim = 2'd1;
    else if (~way_taken[2])
      victim = 2'd2;
    else if (~way_taken[3])
      victim = 2'd3;
    else
      victim = replace_way;
  end

  wire       r_hit = fill_hit | (|way_hit);
  wire [2:0] r_fault = fault_code(hit_read, hit_write, r_need_write, r_cross);
  wire [2:0] fill_fault = fault_code(fill_read, fill_write, x_descriptor[113], x_cross);

  // result
  always @(posedge clk) begin
    if (r_go) begin
      x_descriptor <= r_descriptor;
      x_queue <= r_queue;
      x_last <= r_last;
      x_end <= r_end;
      x_cross <= r_cross;
      x_victim <= victim;
      x_fault <= r_fault;
      x_phys <= (r_fault == 3'd0) ? hit_phys : 52'd0;
    end else if (fill_new & x_miss) begin
      x_fault <= fill_fault;
      x_phys <= (fill_fault == 3'd0) ? fill_phys : 52'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      m_valid <= 1'b0;
      m_fresh <= 1'b0;
      r_valid <= 1'b0;
      x_valid <= 1'b0;
      x_miss <= 1'b0;
    end else begin
      d_valid <= fifo_pop | (d_valid & ~d_go);
      m_valid <= d_go | (m_valid & ~m_go);
      m_fresh <= lookup_read;
      r_valid <= m_go | (r_valid & ~r_go);
      x_valid <= r_go | (x_valid & ~x_go);
      if (r_go)
        x_miss <= ~r_hit;
      else if (fill_new)
        x_miss <= 1'b0;
    end
  end

  assign push_valid = x_go;
  assign push_data = {x_fault, x_queue, x_phys, x_descriptor};
  assign push_last = x_last;
  assign push_end = x_end;

  // translation request for a miss
  assign xreq_page = x_descriptor[63:12];

  always @(posedge clk) begin
    if (rst)
      xreq_valid <= 1'b0;
    else if (r_go & ~r_hit)
      xreq_valid <= 1'b1;
    else if (xreq_ready)
      xreq_valid <= 1'b0;
  end

  // fill buffer; a failed translation is used once and not cached
  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_new <= 1'b0;
      fill_pending <= 1'b0;
      replace_way <= 2'd0;
    end else begin
      fill_new <= xfill_valid;
      if (xfill_valid)
        fill_valid <= 1'b1;
      else if (inv_cache_walk)
        fill_valid <= 1'b0;
      if (xfill_valid)
        fill_pending <= x_miss & (xfill_read | xfill_write);
      else if (fill_write_now)
        fill_pending <= 1'b0;
      if (fill_write_now)
        replace_way <= replace_way + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (xfill_valid) begin
      fill_page <= xfill_page;
      fill_phys <= xfill_phys;
      fill_read <= xfill_read;
      fill_write <= xfill_write;
      fill_way <= x_victim;
    end
  end

  // initialization walk
  always @(posedge clk) begin
    if (rst) begin
      init_set <= 8'd0;
      b_init_done <= 1'b0;
    end else if (~b_init_done) begin
      init_set <= init_set + 8'd1;
      b_init_done <= init_set == 8'd255;
    end
  end

  // invalidation walk: read a set, compare its ways, clear the matching ones
  always @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_phase <= 2'd0;
      inv_cache_done <= 1'b0;
    end else begin
      inv_cache_done <= walk_write & (walk_set == walk_last_set);
      if (inv_cache_walk & ~walk_active) begin
        walk_active <= 1'b1;
        walk_phase <= 2'd0;
      end else if (walk_active) begin
        if (walk_write) begin
          walk_phase <= 2'd0;
          walk_active <= walk_set != walk_last_set;
        end else begin
          walk_phase <= walk_phase + 2'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (inv_cache_walk & ~walk_active) begin
      walk_page <= inv_cache_page;
      walk_mask <= inv_cache_mask;
      walk_set <= inv_cache_page[7:0] & ~inv_cache_mask[7:0];
      walk_last_set <= inv_cache_page[7:0] | inv_cache_mask[7:0];
    end else if (walk_write) begin
      walk_set <= walk_set + 8'd1;
    end
  end

  always @(posedge clk) begin
    for (way = 0; way < 4; way = way + 1) begin
      walk_hit[way] <= way_rdata[128*way + ENTRY_VALID] & ((({way_rdata[128*way + ENTRY_TAG +: 44], walk_set} ^ walk_page) & ~walk_mask) == 52'd0);
    end
  end

  // cache banks, one a way
  wire [7:0]   cache_set = ~b_init_done ? init_set : walk_active ? walk_set : fill_write_now ? fill_page[7:0] : lookup_set;
  wire [127:0] fill_entry = {29'd0, fill_write, fill_read, fill_phys, fill_page[51:8], 1'b1};
  wire [127:0] cache_wdata = fill_write_now ? fill_entry : 128'd0;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : cache_way
      wire fill_here = fill_write_now & (fill_way == bank);
      wire clear_here = ~b_init_done | (walk_write & walk_hit[bank]);
      wire write_here = fill_here | clear_here;

      dpe_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (write_here | walk_read | lookup_read),
        .we    (write_here),
        .addr  (cache_set),
        .wdata (cache_wdata),
        .rdata (way_rdata[128*bank +: 128])
      );
    end
  endgenerate

  assign xlate_idle = ~d_valid & ~m_valid & ~r_valid & ~x_valid & ~xreq_valid & ~fill_pending;

endmodule
