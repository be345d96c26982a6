// Translation message intake. Invalidate Requests go to the invalidation queue, and a
// Translation Completion is matched with the request table. A live one fills a ring window,
// waking its queue, or the translation cache, and a failed ring translation fills nothing and
// stops the queue. A stale completion is dropped and requested again, an unknown one counted.
module dpe_ats_intake (
  input             clk,
  input             rst,
  input             init_busy,

  input             ats_valid,
  input             ats_kind,
  input      [5:0]  ats_tag,
  input      [63:0] ats_addr,
  input             ats_size,
  input             ats_read,
  input             ats_write,
  output            ats_ready,

  // invalidation queue
  input             queue_room,
  output            invalidate_accept,
  output            invalidate_push,
  output     [4:0]  invalidate_itag,
  output     [51:0] invalidate_page,
  output            invalidate_size,

  // request table
  output     [2:0]  lookup_index,
  input             lookup_outstanding,
  input             lookup_retry,
  input             lookup_drop,
  input             lookup_cache,
  input      [8:0]  lookup_queue,
  input             lookup_slot,
  input      [7:0]  lookup_page,
  input      [51:0] lookup_iova,
  output            entry_free,
  output            entry_resend,
  output            entry_fault,
  output     [2:0]  entry_index,

  // window fill
  output reg        fill_valid,
  output reg [8:0]  fill_queue,
  output reg        fill_slot,
  output reg [7:0]  fill_page,
  output reg [51:0] fill_phys,

  // cache fill
  output reg        xfill_valid,
  output reg [51:0] xfill_page,
  output reg [51:0] xfill_phys,
  output reg        xfill_read,
  output reg        xfill_write,

  output reg        drop
);

  // port register
  reg        port_valid;
  reg        port_kind;
  reg [5:0]  port_tag;
  reg [51:0] port_page;
  reg        port_size;
  reg        port_read;
  reg        port_write;

  assign ats_ready         = queue_room & ~rst & ~init_busy;
  assign invalidate_accept = ats_valid & ats_ready & ats_kind;

  always @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= ats_valid & ats_ready;
  end

  always @(posedge clk) begin
    if (ats_valid & ats_ready) begin
      port_kind  <= ats_kind;
      port_tag   <= ats_tag;
      port_page  <= ats_addr[63:12];
      port_size  <= ats_size;
      port_read  <= ats_read;
      port_write <= ats_write;
    end
  end

  // invalidate requests
  assign invalidate_push = port_valid & port_kind;
  assign invalidate_itag = port_tag[4:0];
  assign invalidate_page = port_page;
  assign invalidate_size = port_size;

  // translation completions
  wire completion = port_valid & ~port_kind;
  wire live       = completion & (port_tag[5:3] == 3'b111) & lookup_outstanding;
  wire good       = live & ~lookup_retry & ~lookup_drop;

  assign lookup_index = port_tag[2:0];
  assign entry_index  = port_tag[2:0];
  wire ring_fault = good & ~lookup_cache & ~port_read;

  assign entry_free   = live & ~lookup_retry & ~ring_fault;
  assign entry_resend = live & lookup_retry;
  assign entry_fault  = ring_fault;

  always @(posedge clk) begin
    if (rst) begin
      fill_valid  <= 1'b0;
      xfill_valid <= 1'b0;
      drop        <= 1'b0;
    end else begin
      fill_valid  <= good & ~lookup_cache & port_read;
      xfill_valid <= good & lookup_cache;
      drop        <= completion & ~live;
    end
  end

  // With S set the translation covers an aligned range coded in the low page bits, as in an
  // Invalidate Request, so the requested page keeps its offset within that range.
  wire [51:0] range_mask = port_size ? (port_page ^ (port_page + 52'd1)) : 52'd0;
  wire [51:0] phys_page  = (port_page & ~range_mask) | (lookup_iova & range_mask);

  always @(posedge clk) begin
    if (good) begin
      fill_queue <= lookup_queue;
      fill_slot  <= lookup_slot;
      fill_page  <= lookup_page;
      fill_phys  <= phys_page;
      xfill_page  <= lookup_iova;
      xfill_phys  <= phys_page;
      xfill_read  <= port_read;
      xfill_write <= port_write;
    end
  end

endmodule
