// Staging buffer between the completion port and address translation. Each beat is written into
// four one-port banks, descriptor slot k of the beat to bank k at word {block, beat}, and a
// 64-entry block table, used as a ring in allocation order, records what each block holds. The read
// side delivers the head block beat by beat into a queue of three four-descriptor rows, from the banks
// or straight from the port register when the arriving beat is the next one of the head block.
// Stale blocks are freed without output, and a started block is always delivered whole. An error
// beat is reported to the context at once, which stops its queue, and the errored block is freed
// once reported, making the later blocks of its queue stale.
module dpe_staging (
  input          clk,
  input          rst,
  input          test_enable,

  output reg     stg_free_valid,
  output [5:0]   stg_free_block,
  output [6:0]   stg_used,
  input          stg_alloc,
  input  [8:0]   stg_alloc_queue,
  input  [15:0]  stg_alloc_index,
  input  [4:0]   stg_alloc_count,
  input  [51:0]  stg_alloc_page,

  input          beat_valid,
  input  [5:0]   beat_block,
  input  [1:0]   beat_number,
  input          beat_last,
  input          beat_error,
  input  [511:0] beat_data,
  output         stg_read_starved,

  output reg     err_valid,
  output reg [8:0] err_queue,
  input          err_ready,
  output reg     report_waiting,

  input          inv_hold,
  output reg     inv_drained,
  input          inv_cmp,
  input  [51:0]  inv_page,
  input  [51:0]  inv_mask,
  input          inv_qcheck_valid,
  input  [8:0]   inv_qcheck_queue0,
  input  [8:0]   inv_qcheck_queue1,
  output reg     inv_qcheck_hit0,
  output reg     inv_qcheck_hit1,
  output reg     inv_qstop_hit0,
  output reg     inv_qstop_hit1,
  input          inv_qstale_valid0,
  input  [8:0]   inv_qstale_queue0,
  input          inv_qstale_valid1,
  input  [8:0]   inv_qstale_queue1,
  input          inv_qstale_purge,
  input          inv_clear,

  output         fifo_valid,
  output [127:0] fifo_descriptor,
  output [8:0]   fifo_queue,
  output         fifo_last,
  output [15:0]  fifo_end,
  input          fifo_pop,
  input          xlate_idle,
  input          out_idle
);

  integer entry;
  genvar block;
  genvar bank;
  genvar row;

  // block table
  reg  [63:0]      block_valid;
  reg  [63:0]      block_stale;
  reg  [63:0]      block_error;
  reg  [63:0]      block_done;
  reg  [63:0]      block_match;
  reg  [63:0]      block_purged;
  reg  [63:0]      block_report;
  reg  [64*9-1:0]  block_queue;
  reg  [64*16-1:0] block_end;
  reg  [64*4-1:0]  block_size;
  reg  [64*52-1:0] block_page;
  reg  [64*3-1:0]  block_arrived;

  reg  [5:0]   head;
  reg  [5:0]   tail;
  reg  [6:0]   occupancy;
  reg  [1:0]   head_beat;
  reg          head_started;

  reg          read_pending;
  reg  [1:0]   read_size;
  reg          read_final;
  reg  [8:0]   read_queue;
  reg  [15:0]  read_end;

  reg  [2:0]   row_valid;
  reg  [2:0]   write_row;
  reg  [2:0]   read_row;
  reg  [1:0]   read_slot;

  wire [511:0] bank_rdata;
  wire [1535:0] row_data;
  wire [3*9-1:0]  row_queue;
  wire [3*16-1:0] row_end;
  wire [5:0]   row_size;
  wire [2:0]   row_final;

  wire [63:0]  allocate_entry;
  wire [63:0]  write_entry;
  wire [63:0]  free_entry;
  wire [63:0]  page_hit;
  wire [63:0]  stale_hit;
  wire [63:0]  purge_hit;
  wire [63:0]  check_hit0;
  wire [63:0]  check_hit1;
  wire [63:0]  stop_hit0;
  wire [63:0]  stop_hit1;

  // head block
  wire         head_valid = block_valid[head];
  wire         head_stale = block_stale[head];
  wire         head_error = block_error[head];
  wire         head_done = block_done[head];
  wire         head_purged = block_purged[head];
  wire         head_report = block_report[head];
  wire [8:0]   head_queue = block_queue[9*head +: 9];
  wire [15:0]  head_end = block_end[16*head +: 16];
  wire [3:0]   head_size_total = block_size[4*head +: 4];
  wire [2:0]   head_arrived = block_arrived[3*head +: 3];

  wire         head_final = head_beat == head_size_total[3:2];
  wire [1:0]   head_size = head_final ? head_size_total[1:0] : 2'd3;
  wire         head_beat_ready = head_arrived > {1'b0, head_beat};
  wire         head_open = head_valid & ~head_error & (head_started | (~head_stale & ~inv_hold));

  // a row is free for a new beat, counting a read in flight
  wire         rows_two = (row_valid[0] & row_valid[1]) | (row_valid[0] & row_valid[2]) | (row_valid[1] & row_valid[2]);
  wire         row_room = ~(&row_valid) & ~(read_pending & rows_two);

  // bank writes win, the port bypass needs no bank cycle
  wire bypass = beat_valid & ~beat_error & (beat_block == head) & (beat_number == head_beat) & head_open & row_room & ~read_pending;
  wire read_issue = ~beat_valid & head_open & head_beat_ready & row_room;
  wire push_beat = bypass | read_issue;
  // An errored block stays in the table until its stop has been taken, so that the walk of an
  // invalidation sees its queue as stopped.
  wire discard_error = head_error & ~head_report & ~err_valid;
  wire discard_stale = ~head_error & head_stale & ~head_started;
  wire discard = head_valid & head_done & (discard_error | discard_stale);
  wire error_drop = discard & head_error & ~head_purged;
  wire free = (push_beat & head_final) | discard;
  wire allocate = stg_alloc & stg_free_valid;

  wire [6:0] occupancy_next = occupancy + {6'd0, allocate} - {6'd0, free};

  assign stg_free_block = tail;
  assign stg_used = occupancy;

  // allocation and read order
  always @(posedge clk) begin
    if (rst) begin
      head <= 6'd0;
      tail <= 6'd0;
      occupancy <= 7'd0;
      stg_free_valid <= 1'b0;
      head_beat <= 2'd0;
      head_started <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      stg_free_valid <= ~occupancy_next[6];
      if (allocate)
        tail <= tail + 6'd1;
      if (free) begin
        head <= head + 6'd1;
        head_beat <= 2'd0;
        head_started <= 1'b0;
      end else if (push_beat) begin
        head_beat <= head_beat + 2'd1;
        head_started <= 1'b1;
      end
    end
  end

  // Error reports, lowest table entry first. They wait while an invalidation or a programming
  // holds the engine, so that every report sent before has been written when its drain ends, a
  // purge drops the reports of the purged blocks and the walk finds the rest in the table.
  reg  [63:0] report_below;
  integer     step;

  always @(*) begin
    report_below = {block_report[62:0], 1'b0};
    for (step = 1; step < 64; step = step * 2)
      report_below = report_below | (report_below << step);
  end

  wire [63:0] report_pick = block_report & ~report_below;
  wire        report_send = (|block_report) & ~inv_hold & (~err_valid | err_ready);
  reg  [8:0]  report_queue;
  integer     candidate;

  always @(*) begin
    report_queue = 9'd0;
    for (candidate = 0; candidate < 64; candidate = candidate + 1)
      report_queue = report_queue | ({9{report_pick[candidate]}} & block_queue[9*candidate +: 9]);
  end

  always @(posedge clk) begin
    if (rst)
      err_valid <= 1'b0;
    else if (report_send)
      err_valid <= 1'b1;
    else if (err_ready)
      err_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (report_send)
      err_queue <= report_queue;
  end

  // Reports go to the context one at a time, so in a burst of error beats the later queues
  // would stop late. Fetch commits no read while a report has not been taken.
  always @(posedge clk) begin
    if (rst)
      report_waiting <= 1'b0;
    else
      report_waiting <= (|block_report) | (err_valid & ~err_ready);
  end

  // per-block compares and strobes
  generate
    for (block = 0; block < 64; block = block + 1) begin : table_entry
      wire [8:0]  queue = block_queue[9*block +: 9];
      wire [51:0] page = block_page[52*block +: 52];

      assign allocate_entry[block] = allocate & (tail == block);
      assign write_entry[block] = beat_valid & (beat_block == block);
      assign free_entry[block] = free & (head == block);
      assign page_hit[block] = ((page ^ inv_page) & ~inv_mask) == 52'd0;
      wire        queue_stale = (inv_qstale_valid0 & (queue == inv_qstale_queue0)) | (inv_qstale_valid1 & (queue == inv_qstale_queue1));

      wire        check_queue0 = (queue == inv_qcheck_queue0);
      wire        check_queue1 = (queue == inv_qcheck_queue1);
      wire        stopping = block_valid[block] & block_error[block] & ~block_purged[block];

      assign stale_hit[block] = queue_stale | (error_drop & (queue == head_queue));
      assign purge_hit[block] = queue_stale & inv_qstale_purge;
      assign check_hit0[block] = block_valid[block] & block_match[block] & check_queue0;
      assign check_hit1[block] = block_valid[block] & block_match[block] & check_queue1;
      assign stop_hit0[block] = stopping & check_queue0;
      assign stop_hit1[block] = stopping & check_queue1;
    end
  endgenerate

  // block table update
  always @(posedge clk) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      if (rst)
        block_valid[entry] <= 1'b0;
      else if (allocate_entry[entry])
        block_valid[entry] <= 1'b1;
      else if (free_entry[entry])
        block_valid[entry] <= 1'b0;

      if (rst)
        block_report[entry] <= 1'b0;
      else if (allocate_entry[entry])
        block_report[entry] <= 1'b0;
      else if (block_valid[entry] & purge_hit[entry])
        block_report[entry] <= 1'b0;
      else if (report_send & report_pick[entry])
        block_report[entry] <= 1'b0;
      else if (write_entry[entry] & beat_error & ~block_purged[entry])
        block_report[entry] <= 1'b1;

      if (allocate_entry[entry]) begin
        block_stale[entry] <= 1'b0;
        block_error[entry] <= 1'b0;
        block_done[entry] <= 1'b0;
        block_match[entry] <= 1'b0;
        block_purged[entry] <= 1'b0;
        block_arrived[3*entry +: 3] <= 3'd0;
        block_queue[9*entry +: 9] <= stg_alloc_queue;
        block_end[16*entry +: 16] <= stg_alloc_index + {11'd0, stg_alloc_count};
        block_size[4*entry +: 4] <= stg_alloc_count[3:0] - 4'd1;
        block_page[52*entry +: 52] <= stg_alloc_page;
      end else begin
        if (block_valid[entry] & stale_hit[entry])
          block_stale[entry] <= 1'b1;
        if (block_valid[entry] & purge_hit[entry])
          block_purged[entry] <= 1'b1;
        if (write_entry[entry] & beat_error)
          block_error[entry] <= 1'b1;
        if (write_entry[entry] & beat_last)
          block_done[entry] <= 1'b1;
        if (inv_clear)
          block_match[entry] <= 1'b0;
        else if (inv_cmp & block_valid[entry] & page_hit[entry])
          block_match[entry] <= 1'b1;
        if (write_entry[entry])
          block_arrived[3*entry +: 3] <= {1'b0, beat_number} + 3'd1;
      end
    end
  end

  // invalidation queries
  always @(posedge clk) begin
    if (rst) begin
      inv_qcheck_hit0 <= 1'b0;
      inv_qcheck_hit1 <= 1'b0;
      inv_qstop_hit0 <= 1'b0;
      inv_qstop_hit1 <= 1'b0;
      inv_drained <= 1'b0;
    end else begin
      inv_qcheck_hit0 <= inv_qcheck_valid & (|check_hit0);
      inv_qcheck_hit1 <= inv_qcheck_valid & (|check_hit1);
      inv_qstop_hit0 <= inv_qcheck_valid & (|stop_hit0);
      inv_qstop_hit1 <= inv_qcheck_valid & (|stop_hit1);
      inv_drained <= inv_hold & ~(head_started & ~head_error) & ~(|row_valid) & ~read_pending & ~err_valid & xlate_idle & out_idle;
    end
  end

  // staging banks
  wire       bank_enable = beat_valid | read_issue;
  wire [7:0] bank_address = beat_valid ? {beat_block, beat_number} : {head, head_beat};

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : staging_bank
      dpe_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (bank_enable),
        .we    (beat_valid),
        .addr  (bank_address),
        .wdata (beat_data[128*bank +: 128]),
        .rdata (bank_rdata[128*bank +: 128])
      );
    end
  endgenerate

  // bank read in flight
  always @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
  end

  always @(posedge clk) begin
    if (read_issue) begin
      read_size <= head_size;
      read_final <= head_final;
      read_queue <= head_queue;
      read_end <= head_end;
    end
  end

  // output queue rows; a landing bank read excludes a bypass, so the flop selects the source
  wire         row_push = bypass | read_pending;
  wire [511:0] row_data_in = read_pending ? bank_rdata : beat_data;
  wire [1:0]   row_size_in = read_pending ? read_size : head_size;
  wire         row_final_in = read_pending ? read_final : head_final;
  wire [8:0]   row_queue_in = read_pending ? read_queue : head_queue;
  wire [15:0]  row_end_in = read_pending ? read_end : head_end;

  generate
    for (row = 0; row < 3; row = row + 1) begin : output_row
      reg  [511:0] data;
      reg  [8:0]   queue;
      reg  [15:0]  end_index;
      reg  [1:0]   size;
      reg          final_beat;
      wire         row_clk;

      dpe_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_push & write_row[row]),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        data <= row_data_in;
        queue <= row_queue_in;
        end_index <= row_end_in;
        size <= row_size_in;
        final_beat <= row_final_in;
      end

      assign row_data[512*row +: 512] = data;
      assign row_queue[9*row +: 9] = queue;
      assign row_end[16*row +: 16] = end_index;
      assign row_size[2*row +: 2] = size;
      assign row_final[row] = final_beat;
    end
  endgenerate

  // The row pointers are one-hot, so every select below is a plain AND-OR of the three rows
  wire [511:0] head_row_data = ({512{read_row[0]}} & row_data[511:0]) | ({512{read_row[1]}} & row_data[1023:512]) | ({512{read_row[2]}} & row_data[1535:1024]);
  wire [1:0]   head_row_size = ({2{read_row[0]}} & row_size[1:0]) | ({2{read_row[1]}} & row_size[3:2]) | ({2{read_row[2]}} & row_size[5:4]);
  wire         row_done = fifo_pop & (read_slot == head_row_size);

  assign fifo_valid = |(row_valid & read_row);
  assign fifo_descriptor = head_row_data[128*read_slot +: 128];
  assign fifo_queue = ({9{read_row[0]}} & row_queue[8:0]) | ({9{read_row[1]}} & row_queue[17:9]) | ({9{read_row[2]}} & row_queue[26:18]);
  assign fifo_end = ({16{read_row[0]}} & row_end[15:0]) | ({16{read_row[1]}} & row_end[31:16]) | ({16{read_row[2]}} & row_end[47:32]);
  assign fifo_last = |(row_final & read_row) & (read_slot == head_row_size);

  always @(posedge clk) begin
    if (rst) begin
      row_valid <= 3'b000;
      write_row <= 3'b001;
      read_row <= 3'b001;
      read_slot <= 2'd0;
    end else begin
      row_valid <= (row_valid | (row_push ? write_row : 3'b000)) & ~(row_done ? read_row : 3'b000);
      if (row_push)
        write_row <= {write_row[1:0], write_row[2]};
      if (row_done) begin
        read_row <= {read_row[1:0], read_row[2]};
        read_slot <= 2'd0;
      end else if (fifo_pop) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  // a row is free and a readable beat waits behind port writes
  assign stg_read_starved = beat_valid & ~bypass & head_open & head_beat_ready & row_room;

endmodule
