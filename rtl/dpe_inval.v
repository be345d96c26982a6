// Invalidation engine: a 33-entry queue of Invalidate Requests handled one at a time, and ring
// programming, which purges one queue and writes its new context. Both first hold the picker and
// the staging reads until fetch, the context engine and the output path have drained. An
// invalidation then compares its range with every read, staged block and translation request,
// walks all contexts and windows while the cache is walked, flushes and completes. A queue
// stopped on an error is neither rewound nor set pending by the walk.
module dpe_inval (
  input              clk,
  input              rst,
  input              test_enable,

  // Invalidate Requests from the port
  input              invalidate_accept,
  input              invalidate_push,
  input      [4:0]   invalidate_itag,
  input      [51:0]  invalidate_page,
  input              invalidate_size,
  output reg         queue_room,
  output reg [5:0]   queued,
  output             in_progress,

  // ring programming
  input              program_valid,
  input      [8:0]   program_queue,
  input      [127:0] program_context,
  output reg         program_done,

  // hold and drain
  output reg         hold,
  input              fetch_idle,
  input              engine_quiet,
  output reg         exclusive,
  input              inv_drained,

  // range compare
  output reg         inv_cmp,
  output reg [51:0]  inv_page,
  output reg [51:0]  inv_mask,
  output reg         purge,
  output reg [8:0]   purge_queue,

  // walk over contexts and windows
  output             walk_read,
  output     [7:0]   walk_read_address,
  output             inv_qcheck_valid,
  output     [8:0]   inv_qcheck_queue0,
  output     [8:0]   inv_qcheck_queue1,
  input              inv_qcheck_hit0,
  input              inv_qcheck_hit1,
  input              inv_qstop_hit0,
  input              inv_qstop_hit1,
  output     [7:0]   tracker_query_address,
  input              tracker_hit0,
  input              tracker_hit1,
  input      [127:0] context_data0,
  input      [127:0] context_data1,
  input      [8:0]   window_entry0,
  input      [8:0]   window_entry1,
  input      [8:0]   window_entry2,
  input      [8:0]   window_entry3,
  output reg [1:0]   context_write,
  output reg [7:0]   context_write_address,
  output reg [127:0] context_write_data0,
  output reg [127:0] context_write_data1,
  output     [3:0]   window_clear,
  output reg [7:0]   window_clear_address,
  input              fill_valid,
  input              fill_bank,
  input              fill_slot,
  input      [7:0]   fill_word,

  // queue effects
  output reg         inv_qstale_valid0,
  output reg [8:0]   inv_qstale_queue0,
  output reg         inv_qstale_valid1,
  output reg [8:0]   inv_qstale_queue1,
  output reg         inv_qstale_purge,
  output reg [1:0]   pending_pair,
  output reg [8:0]   pending_queue,
  output reg         pending_clear,
  output reg         shadow_request,
  input              shadow_ack,

  // cache walk
  output reg         inv_cache_walk,
  input              inv_cache_done,

  // end of an invalidation
  input              stale_any,
  output reg         desc_flush_valid,
  input              desc_flush_ready,
  input              completion_room,
  output             completion_push,
  output     [4:0]   completion_itag,
  output reg         inv_clear
);

  localparam IDLE     = 4'd0;
  localparam DRAIN    = 4'd1;
  localparam COMPARE  = 4'd2;
  localparam SETTLE   = 4'd3;
  localparam WALK     = 4'd4;
  localparam CACHE    = 4'd5;
  localparam OUTPUT   = 4'd6;
  localparam FLUSH    = 4'd7;
  localparam RETIRE   = 4'd8;
  localparam COMPLETE = 4'd9;
  localparam PURGE    = 4'd10;
  localparam PROGRAM  = 4'd11;

  localparam FETCH_LSB = 76;
  localparam CONS_LSB  = 92;
  localparam ERROR_BIT = 109;

  reg [3:0] state;
  reg       programming;

  // Request queue. An entry is freed when its invalidation starts, and a host that keeps to the
  // 32 ITags can have all of them waiting behind a programming. The 33rd entry keeps ats_ready,
  // which Translation Completions need too, high through that.
  localparam QUEUE_LAST = 6'd32;

  reg  [5:0] write_pointer;
  reg  [5:0] read_pointer;
  wire [57:0] entry_data [0:32];
  wire [57:0] push_data = {invalidate_size, invalidate_itag, invalidate_page};

  genvar e;
  generate
    for (e = 0; e <= 32; e = e + 1) begin : entry
      reg  [57:0] data;
      wire        entry_clock;

      dpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (invalidate_push & (write_pointer == e)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock)
        data <= push_data;

      assign entry_data[e] = data;
    end
  endgenerate

  // programming takes its turn after one invalidation, so a stream of them cannot starve it
  reg  program_turn;
  wire program_waiting  = program_valid & ~program_done;
  wire start_program    = (state == IDLE) & program_waiting & ((queued == 6'd0) | program_turn);
  wire start_invalidate = (state == IDLE) & (queued != 6'd0) & ~start_program;
  wire pop              = start_invalidate;

  wire [5:0] queued_next = queued + {5'd0, invalidate_push} - {5'd0, pop};

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      queued        <= 6'd0;
      queue_room    <= 1'b0;
    end else begin
      if (invalidate_push)
        write_pointer <= (write_pointer == QUEUE_LAST) ? 6'd0 : write_pointer + 6'd1;
      if (pop)
        read_pointer <= (read_pointer == QUEUE_LAST) ? 6'd0 : read_pointer + 6'd1;
      queued     <= queued_next;
      queue_room <= (queued_next < QUEUE_LAST) | ((queued_next == QUEUE_LAST) & ~invalidate_accept);
    end
  end

  // current request and its range
  reg [4:0]  current_itag;
  reg [51:0] current_address;
  reg        current_size;

  reg  [57:0] head;
  integer     slot;

  always @(*) begin
    head = 58'd0;
    for (slot = 0; slot <= 32; slot = slot + 1)
      if (read_pointer == slot)
        head = entry_data[slot];
  end

  wire [51:0] size_mask = current_address ^ (current_address + 52'd1);

  always @(posedge clk) begin
    if (pop) begin
      current_size    <= head[57];
      current_itag    <= head[56:52];
      current_address <= head[51:0];
    end
    if (state == DRAIN) begin
      inv_mask <= current_size ? size_mask : 52'd0;
      inv_page <= current_address & ~(current_size ? size_mask : 52'd0);
    end
  end

  // drain: at least four cycles, so fetch and accepted fills settle
  reg [2:0] drain_count;
  wire      drained = (drain_count == 3'd4) & fetch_idle & engine_quiet & inv_drained;

  always @(posedge clk) begin
    if (state != DRAIN)
      drain_count <= 3'd0;
    else if (drain_count != 3'd4)
      drain_count <= drain_count + 3'd1;
  end

  // walk pipeline over the 256 context and window addresses
  reg  [8:0] walk_address;
  reg        valid1;
  reg  [7:0] address1;
  reg        valid2;
  reg  [7:0] address2;
  reg  [1:0] queue_hit2;
  reg  [1:0] stop_hit2;
  reg  [3:0] walk_clear;
  wire       writing3 = (|context_write) | (|walk_clear);
  // A fill accepted just before the compare may still be landing, so a read waits for it.
  wire       walk_issue = (state == WALK) & ~walk_address[8] & ~writing3 & ~fill_valid;
  wire       walk_over  = walk_address[8] & ~valid1 & ~valid2 & ~writing3;

  assign walk_read             = walk_issue;
  assign walk_read_address     = walk_address[7:0];
  assign inv_qcheck_valid      = walk_issue;
  assign inv_qcheck_queue0     = {walk_address[7:0], 1'b0};
  assign inv_qcheck_queue1     = {walk_address[7:0], 1'b1};
  assign tracker_query_address = address1;

  always @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= walk_issue;
      valid2 <= valid1;
    end
  end

  // Window fills go on during the walk and win their bank, so a clear that meets a fill in the
  // same pair of banks may be lost. The walk then goes back and reads that address again.
  wire clear_lost = fill_valid & (fill_bank ? (walk_clear[2] | walk_clear[3]) : (walk_clear[0] | walk_clear[1]));

  always @(posedge clk) begin
    if (state == SETTLE)
      walk_address <= 9'd0;
    else if (clear_lost)
      walk_address <= {1'b0, window_clear_address};
    else if (walk_issue)
      walk_address <= walk_address + 9'd1;
    address1   <= walk_address[7:0];
    address2   <= address1;
    queue_hit2 <= {inv_qcheck_hit1 | tracker_hit1, inv_qcheck_hit0 | tracker_hit0};
    stop_hit2  <= {inv_qstop_hit1, inv_qstop_hit0};
  end

  // window match: the ring page number plus the ring base page gives the IOVA page
  wire [51:0] base0 = context_data0[59:8];
  wire [51:0] base1 = context_data1[59:8];
  wire [51:0] iova0 = base0 + {44'd0, window_entry0[7:0]};
  wire [51:0] iova1 = base0 + {44'd0, window_entry1[7:0]};
  wire [51:0] iova2 = base1 + {44'd0, window_entry2[7:0]};
  wire [51:0] iova3 = base1 + {44'd0, window_entry3[7:0]};

  wire [3:0] window_match;
  assign window_match[0] = window_entry0[8] & (((iova0 ^ inv_page) & ~inv_mask) == 52'd0);
  assign window_match[1] = window_entry1[8] & (((iova1 ^ inv_page) & ~inv_mask) == 52'd0);
  assign window_match[2] = window_entry2[8] & (((iova2 ^ inv_page) & ~inv_mask) == 52'd0);
  assign window_match[3] = window_entry3[8] & (((iova3 ^ inv_page) & ~inv_mask) == 52'd0);

  wire [1:0] affected2 = {window_match[2] | window_match[3] | queue_hit2[1],
                          window_match[0] | window_match[1] | queue_hit2[0]};

  // an errored context, or an errored block in staging whose stop is not written yet
  wire [1:0] stopped2 = {context_data1[ERROR_BIT] | stop_hit2[1], context_data0[ERROR_BIT] | stop_hit2[0]};
  wire [1:0] rewind2  = affected2 & ~stopped2;

  // rewind: fetch index back to the consumed index
  reg [127:0] rewound0;
  reg [127:0] rewound1;
  always @(*) begin
    rewound0 = context_data0;
    rewound1 = context_data1;
    rewound0[FETCH_LSB +: 16] = context_data0[CONS_LSB +: 16];
    rewound1[FETCH_LSB +: 16] = context_data1[CONS_LSB +: 16];
  end

  // purge of a reprogrammed queue
  reg       purge_left;
  wire      purge_bank = purge_queue[0];
  wire      fill_here  = fill_valid & (fill_bank == purge_bank);
  wire      purge_clear = (state == PROGRAM) & purge_left & ~fill_here;

  // A fill of the walked word in the two cycles after its read is newer than the data that the
  // compare saw, so the clear of that one bank is dropped. The other slot is still cleared.
  wire [3:0] fill_banks = fill_valid ? 4'b0001 << {fill_bank, fill_slot} : 4'b0000;
  reg  [3:0] fill_seen;
  reg  [3:0] fill_guard;

  always @(posedge clk) begin
    fill_seen  <= (valid1 & (fill_word == address1)) ? fill_banks : 4'b0000;
    fill_guard <= valid2 ? fill_seen | ((fill_word == address2) ? fill_banks : 4'b0000) : 4'b0000;
  end

  assign window_clear = (walk_clear & ~fill_guard) | {purge_clear & purge_bank, purge_clear & purge_bank,
                                                      purge_clear & ~purge_bank, purge_clear & ~purge_bank};

  // walk writes and their effects, all from registers
  always @(posedge clk) begin
    if (rst) begin
      context_write     <= 2'b00;
      walk_clear        <= 4'b0000;
      inv_qstale_valid0 <= 1'b0;
      inv_qstale_valid1 <= 1'b0;
      inv_qstale_purge  <= 1'b0;
      pending_pair      <= 2'b00;
      pending_clear     <= 1'b0;
    end else if (state == PURGE) begin
      context_write     <= {purge_bank, ~purge_bank};
      inv_qstale_purge  <= 1'b1;
      walk_clear        <= 4'b0000;
      inv_qstale_valid0 <= 1'b1;
      inv_qstale_valid1 <= 1'b0;
      pending_pair      <= 2'b00;
      pending_clear     <= 1'b1;
    end else begin
      context_write     <= valid2 ? rewind2 : 2'b00;
      walk_clear        <= valid2 ? window_match : 4'b0000;
      inv_qstale_purge  <= 1'b0;
      inv_qstale_valid0 <= valid2 & affected2[0];
      inv_qstale_valid1 <= valid2 & affected2[1];
      pending_pair      <= valid2 ? rewind2 : 2'b00;
      pending_clear     <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (state == PURGE) begin
      context_write_address <= purge_queue[8:1];
      window_clear_address  <= purge_queue[8:1];
      context_write_data0   <= program_context;
      context_write_data1   <= program_context;
      inv_qstale_queue0     <= purge_queue;
      pending_queue         <= purge_queue;
    end else if (valid2) begin
      context_write_address <= address2;
      window_clear_address  <= address2;
      context_write_data0   <= rewound0;
      context_write_data1   <= rewound1;
      inv_qstale_queue0     <= {address2, 1'b0};
      inv_qstale_queue1     <= {address2, 1'b1};
      pending_queue         <= {address2, 1'b0};
    end
  end

  // sequence
  reg cache_seen;

  assign in_progress     = (state != IDLE) & ~programming;
  assign completion_push = (state == COMPLETE) & completion_room;
  assign completion_itag = current_itag;

  always @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      programming      <= 1'b0;
      hold             <= 1'b0;
      exclusive        <= 1'b0;
      inv_cmp          <= 1'b0;
      purge            <= 1'b0;
      inv_cache_walk   <= 1'b0;
      cache_seen       <= 1'b0;
      desc_flush_valid <= 1'b0;
      inv_clear        <= 1'b0;
      shadow_request   <= 1'b0;
      program_done     <= 1'b0;
      purge_left       <= 1'b0;
      program_turn     <= 1'b0;
    end else begin
      if (start_invalidate & program_waiting)
        program_turn <= 1'b1;
      else if (start_program)
        program_turn <= 1'b0;
      inv_cmp        <= 1'b0;
      purge          <= 1'b0;
      inv_cache_walk <= 1'b0;
      inv_clear      <= 1'b0;
      program_done   <= 1'b0;
      if (inv_cache_done)
        cache_seen <= 1'b1;
      if (shadow_ack)
        shadow_request <= 1'b0;
      if (purge_clear)
        purge_left <= 1'b0;
      case (state)
        IDLE: begin
          if (start_invalidate | start_program) begin
            state       <= DRAIN;
            hold        <= 1'b1;
            programming <= start_program;
            purge       <= start_program;
            purge_queue <= program_queue;
          end
        end
        DRAIN: begin
          if (drained) begin
            state     <= programming ? PURGE : COMPARE;
            exclusive <= 1'b1;
          end
        end
        COMPARE: begin
          inv_cmp <= 1'b1;
          state   <= SETTLE;
        end
        SETTLE: begin
          inv_cache_walk <= 1'b1;
          cache_seen     <= 1'b0;
          state          <= WALK;
        end
        WALK: begin
          if (walk_over) begin
            exclusive <= 1'b0;
            state     <= CACHE;
          end
        end
        CACHE: begin
          if (cache_seen)
            state <= OUTPUT;
        end
        OUTPUT: begin
          if (inv_drained) begin
            desc_flush_valid <= 1'b1;
            inv_clear        <= 1'b1;
            hold             <= 1'b0;
            state            <= FLUSH;
          end
        end
        FLUSH: begin
          if (desc_flush_ready) begin
            desc_flush_valid <= 1'b0;
            state            <= RETIRE;
          end
        end
        RETIRE: begin
          if (~stale_any)
            state <= COMPLETE;
        end
        COMPLETE: begin
          if (completion_room)
            state <= IDLE;
        end
        PURGE: begin
          shadow_request <= 1'b1;
          purge_left     <= 1'b1;
          state          <= PROGRAM;
        end
        PROGRAM: begin
          if (~shadow_request & ~purge_left) begin
            program_done <= 1'b1;
            exclusive    <= 1'b0;
            hold         <= 1'b0;
            programming  <= 1'b0;
            state        <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
