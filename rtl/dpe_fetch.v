// Fetch issue, stages 4 to 7 of the doorbell path. Stage 4 reads the picked queue's context,
// shadow lane and both windows, and stage 5 registers them. Stage 6 cuts the read at the shadow
// index, the ring end and the page end and checks the windows, and stage 7 either commits (tag,
// staging block, read request, context write), asks for the window's translation, or gives the
// pick up and sets the queue pending. A pick that finds the request slot or the request table
// full is held here in pick order instead, and goes again ahead of any new pick.
module dpe_fetch (
  input              clk,
  input              rst,
  input              hold,
  output             idle,

  // pick
  output             pick_enable,
  input              pick_valid,
  input      [8:0]   pick_queue,

  // register reads of a queue
  input              status_request,
  input      [8:0]   status_queue,
  output             status_take,
  output             status_valid,
  output     [109:0] status_context,
  output     [15:0]  status_shadow,

  // context
  output             context_read,
  output     [8:0]   context_read_queue,
  output             context_write,
  output     [8:0]   context_write_queue,
  output     [127:0] context_write_data,
  output reg [1:0]   context_write_reserve,
  output     [2:0]   busy_valid,
  output     [26:0]  busy_queue,
  input      [127:0] context_data0,
  input      [127:0] context_data1,
  input      [1:0]   engine_read_claim,
  input      [1:0]   engine_write_busy,
  input              engine_busy_valid,
  input      [8:0]   engine_busy_queue,
  input      [2:0]   stop_valid,
  input      [26:0]  stop_queue,
  input              report_waiting,

  // windows
  input      [3:0]   window_busy,
  input      [60:0]  window_data0,
  input      [60:0]  window_data1,
  input      [60:0]  window_data2,
  input      [60:0]  window_data3,
  input              fill_valid,
  input      [8:0]   fill_queue,

  // shadow
  output     [6:0]   shadow_read_address,
  input      [63:0]  shadow_data,
  input              shadow_write,
  input      [6:0]   shadow_write_address,
  input      [1:0]   shadow_write_lane,
  input      [15:0]  shadow_write_value,

  // tags
  input              tag_free,
  input      [5:0]   tag,
  input      [5:0]   tag_count,
  output             tag_alloc,
  output     [51:0]  tag_page,

  // staging blocks
  input              stg_free_valid,
  input      [6:0]   stg_used,
  output             stg_alloc,
  output     [8:0]   stg_alloc_queue,
  output     [15:0]  stg_alloc_index,
  output     [4:0]   stg_alloc_count,
  output     [51:0]  stg_alloc_page,

  // requests
  input              read_room,
  output             read_push,
  output     [5:0]   read_tag,
  output     [63:0]  read_addr,
  output     [3:0]   read_count,
  input              table_room,
  output             window_request,
  output     [8:0]   window_queue,
  output             window_slot,
  output     [7:0]   window_page,
  output     [51:0]  window_iova,
  output     [8:0]   query_queue,
  input              query_busy,

  // pending again
  output reg [1:0]   repend,
  output reg [7:0]   repend_address
);

  localparam FETCH_LSB = 76;
  localparam ENABLE    = 108;
  localparam ERROR_BIT = 109;
  localparam SLOT      = 110;

  // stage 4
  reg       valid4;
  reg       status4;
  reg [8:0] queue4;

  wire bank4 = queue4[0];

  wire context_conflict = context_write_reserve[bank4] | engine_write_busy[bank4] | engine_read_claim[bank4];
  wire window_conflict  = bank4 ? (window_busy[2] | window_busy[3]) : (window_busy[0] | window_busy[1]);

  reg        again4;
  reg        valid5;
  reg        status5;
  reg [8:0]  queue5;
  reg        valid6;
  reg        status6;
  reg [8:0]  queue6;
  reg        valid7;
  reg        status7;
  reg [8:0]  queue7;

  wire hazard = (valid5 & (queue5 == queue4))
              | (valid6 & (queue6 == queue4))
              | (valid7 & (queue7 == queue4))
              | (engine_busy_valid & (engine_busy_queue == queue4));

  // Stage 4 waits for a bank written this cycle and for a queue whose context update is still
  // between its read and its write, because the banks have no bypass.
  wire go4      = valid4 & ~context_conflict & ~window_conflict & ~hazard;
  wire free4    = ~valid4 | go4;

  // Picks are offered only into an empty stage 4 and against registered resource counts, so
  // the pick's critical path starts at flops. A tag and a staging block must be free for this
  // pick and for each one ahead of it, or picks would race for the last block, and those that
  // lose would give up after the round robin had passed them.
  wire [2:0] in_flight = {2'b00, valid4} + {2'b00, valid5} + {2'b00, valid6} + {2'b00, valid7};
  wire [7:0] blocks_claimed = {1'b0, stg_used} + {5'd0, in_flight};
  wire       room_ok = (tag_count > {3'b000, in_flight}) & (blocks_claimed < 8'd64) & read_room;
  wire       held_next;
  reg        issue_ok;
  reg        again_ok;

  always @(posedge clk) begin
    if (rst) begin
      issue_ok <= 1'b0;
      again_ok <= 1'b0;
    end else begin
      issue_ok <= room_ok & ~held_next;
      again_ok <= room_ok & table_room & ~report_waiting;
    end
  end

  // held picks, oldest first
  reg  [8:0] held_queue [0:3];
  reg  [2:0] held_count;
  wire       held = (held_count != 3'd0);
  wire       again_flying;

  // A register read waits for the error stops on their way, so that it shows each one.
  wire load_status = free4 & status_request & ~hold & ~report_waiting & ~(|stop_valid);
  wire load_again  = ~valid4 & ~hold & ~status_request & held & ~again_flying & again_ok;
  wire load_side   = load_status | load_again;
  wire [8:0] side_queue = status_request ? status_queue : held_queue[0];

  assign pick_enable = ~valid4 & ~hold & ~status_request & issue_ok;
  assign status_take = load_status;

  always @(posedge clk) begin
    if (rst)
      valid4 <= 1'b0;
    else if (free4)
      valid4 <= load_side | pick_valid;
  end

  always @(posedge clk) begin
    if (free4) begin
      status4 <= load_status;
      again4  <= load_again;
      queue4  <= load_side ? side_queue : pick_queue;
    end
  end

  assign context_read        = go4;
  assign context_read_queue  = queue4;
  assign shadow_read_address = queue4[8:2];

  // same-cycle shadow write merges into the read lane
  reg        merge5;
  reg [15:0] merge_value5;

  always @(posedge clk) begin
    merge5       <= shadow_write & (shadow_write_address == queue4[8:2]) & (shadow_write_lane == queue4[1:0]);
    merge_value5 <= shadow_write_value;
  end

  // stage 5
  reg [1:0]  lane5;

  always @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
    end else begin
      valid5 <= go4;
      valid6 <= valid5;
      valid7 <= valid6;
    end
  end

  reg again5;
  reg again6;
  reg again7;

  always @(posedge clk) begin
    status5 <= status4;
    again5  <= again4;
    queue5  <= queue4;
    lane5   <= queue4[1:0];
  end

  assign again_flying = (valid4 & again4) | (valid5 & again5) | (valid6 & again6) | (valid7 & again7);

  reg [15:0] shadow_lane5;
  always @(*) begin
    case (lane5)
      2'd0:    shadow_lane5 = shadow_data[15:0];
      2'd1:    shadow_lane5 = shadow_data[31:16];
      2'd2:    shadow_lane5 = shadow_data[47:32];
      default: shadow_lane5 = shadow_data[63:48];
    endcase
  end

  reg [15:0] shadow6;
  reg        retry6;

  always @(posedge clk) begin
    status6 <= status5;
    again6  <= again5;
    queue6  <= queue5;
    shadow6 <= merge5 ? merge_value5 : shadow_lane5;
    retry6  <= fill_valid & (fill_queue == queue5);
  end

  // stage 6: availability, cut and window check
  wire [127:0] context6 = queue6[0] ? context_data1 : context_data0;
  wire [60:0]  slot0_6  = queue6[0] ? window_data2 : window_data0;
  wire [60:0]  slot1_6  = queue6[0] ? window_data3 : window_data1;

  wire [7:0]  base_low6  = context6[7:0];
  wire [15:0] size_raw6  = context6[75:60];
  wire [15:0] fetch6     = context6[FETCH_LSB +: 16];
  wire        usable_q6  = context6[ENABLE] & ~context6[ERROR_BIT];

  wire [15:0] size6      = (size_raw6 == 16'd0) ? 16'h8000 : size_raw6;
  wire        same_lap6  = (shadow6[15] == fetch6[15]);
  wire [15:0] to_shadow6 = {1'b0, shadow6[14:0]} - {1'b0, fetch6[14:0]};
  wire [15:0] to_end6    = size6 - {1'b0, fetch6[14:0]};
  wire [15:0] limit6     = same_lap6 ? to_shadow6 : to_end6;
  wire        none6      = same_lap6 & ((to_shadow6 == 16'd0) | to_shadow6[15]);
  wire [4:0]  cap6       = (limit6[15:4] != 12'd0) ? 5'd16 : limit6[4:0];

  wire [15:0] offset_sum6 = {8'd0, base_low6} + {1'b0, fetch6[14:0]};
  wire [7:0]  page_offset6 = offset_sum6[7:0];
  wire [7:0]  ring_page6   = offset_sum6[15:8];
  wire [4:0]  to_page6     = (page_offset6[7:4] == 4'hf) ? (5'd16 - {1'b0, page_offset6[3:0]}) : 5'd16;

  wire        page_cut6 = (to_page6 <= cap6);
  wire [4:0]  count6    = page_cut6 ? to_page6 : cap6;
  wire        at_end6   = ~same_lap6 & (to_end6[15:5] == 11'd0) & (to_end6[4:0] <= to_page6);

  wire        hit0_6 = slot0_6[60] & (slot0_6[59:52] == ring_page6);
  wire        hit1_6 = slot1_6[60] & (slot1_6[59:52] == ring_page6);
  wire        usable6 = usable_q6 & ~none6;

  wire        maywrite6 = valid6 & ~status6 & usable6 & (hit0_6 | hit1_6) & ~retry6;

  assign query_queue = queue6;

  // stage 7 registers
  reg [118:0] context7;
  reg [15:0]  shadow7;
  reg         retry7;
  reg         usable7;
  reg         hit7;
  reg         hit_slot7;
  reg [4:0]   count7;
  reg         at_end7;
  reg         page_cut7;
  reg [7:0]   page_offset7;
  reg [51:0]  phys7;
  reg [7:0]   ring_page7;
  reg [8:0]   slot0_7;
  reg [8:0]   slot1_7;
  reg         busy7;
  reg         same_lap7;
  reg         shadow_small7;
  reg [4:0]   shadow_low7;

  always @(posedge clk) begin
    if (rst)
      context_write_reserve <= 2'b00;
    else
      context_write_reserve <= {maywrite6 & queue6[0], maywrite6 & ~queue6[0]};
  end

  always @(posedge clk) begin
    status7       <= status6;
    again7        <= again6;
    queue7        <= queue6;
    context7      <= context6[118:0];
    shadow7       <= shadow6;
    retry7        <= retry6 | (fill_valid & (fill_queue == queue6));
    usable7       <= usable6;
    hit7          <= hit0_6 | hit1_6;
    hit_slot7     <= ~hit0_6;
    count7        <= count6;
    at_end7       <= at_end6;
    page_cut7     <= page_cut6;
    page_offset7  <= page_offset6;
    phys7         <= hit0_6 ? slot0_6[51:0] : slot1_6[51:0];
    ring_page7    <= ring_page6;
    slot0_7       <= {slot0_6[60], slot0_6[59:52]};
    slot1_7       <= {slot1_6[60], slot1_6[59:52]};
    busy7         <= query_busy;
    same_lap7     <= same_lap6;
    shadow_small7 <= (to_shadow6[15:5] == 11'd0);
    shadow_low7   <= to_shadow6[4:0];
  end

  // stage 7: commit or give up
  wire [51:0] base_page7 = context7[59:8];
  wire [15:0] fetch7     = context7[FETCH_LSB +: 16];
  wire [7:0]  last7      = context7[118:111];
  wire        slot7      = context7[SLOT];

  wire pick7     = valid7 & ~status7;
  wire resources = tag_free & stg_free_valid & read_room;
  wire stopping7 = (stop_valid[0] & (stop_queue[8:0] == queue7))
                 | (stop_valid[1] & (stop_queue[17:9] == queue7))
                 | (stop_valid[2] & (stop_queue[26:18] == queue7));
  wire live7     = pick7 & usable7 & ~retry7 & ~hold & ~stopping7;

  // A pick that wants a read or a table entry and finds none is held, and so is every later
  // pick while one is held, so that the resource goes to the picks in pick order. A read also
  // waits for the error reports that the context has not taken, whose queues must not read on.
  wire wants7    = live7 & (hit7 | ~busy7);
  wire short7    = hit7 ? (~resources | report_waiting) : ~table_room;
  wire blocked7  = wants7 & (short7 | (held & ~again7));
  wire park7     = blocked7 & ~again7;
  wire stay7     = again7 & (blocked7 | (pick7 & hold));
  wire pop7      = valid7 & again7 & ~stay7;
  wire go7       = wants7 & ~blocked7;

  wire commit    = go7 & hit7;

  wire [7:0] next_page7 = (ring_page7 == last7) ? 8'd0 : ring_page7 + 8'd1;
  wire       two_pages7 = (last7 != 8'd0);
  wire [8:0] other7     = hit_slot7 ? slot0_7 : slot1_7;
  wire       next_held7 = other7[8] & (other7[7:0] == next_page7);
  wire [8:0] current7   = slot7 ? slot1_7 : slot0_7;
  wire       keep_slot7 = two_pages7 & current7[8] & (current7[7:0] == next_page7);

  wire miss_request = go7 & ~hit7;
  wire prefetch     = commit & two_pages7 & ~next_held7 & ~busy7 & table_room;

  wire remain7 = same_lap7 ? ~(shadow_small7 & (shadow_low7 == count7))
                           : ~(at_end7 & (shadow7[14:0] == 15'd0));

  wire give_up = pick7 & ~stay7 & (hold | retry7 | stopping7);

  // At most four picks are held: new picks stop once one is, and three can be behind it.
  wire [2:0] held_after = held_count + {2'b00, park7} - {2'b00, pop7};
  assign held_next = (held_after != 3'd0);

  integer h;
  always @(posedge clk) begin
    if (rst)
      held_count <= 3'd0;
    else
      held_count <= held_after;
  end

  always @(posedge clk) begin
    if (pop7) begin
      for (h = 0; h < 3; h = h + 1)
        held_queue[h] <= held_queue[h + 1];
    end
    if (park7)
      held_queue[held_count[1:0]] <= queue7;
  end

  always @(posedge clk) begin
    if (rst)
      repend <= 2'b00;
    else if (give_up | (commit & remain7))
      repend <= {queue7[0], ~queue7[0]};
    else
      repend <= 2'b00;
  end

  always @(posedge clk) begin
    repend_address <= queue7[8:1];
  end

  // new fetch index and slot
  wire [14:0] advanced7   = fetch7[14:0] + {10'd0, count7};
  wire [15:0] next_fetch7 = at_end7 ? {~fetch7[15], 15'd0} : {fetch7[15], advanced7};
  wire        crossed7    = at_end7 ? two_pages7 : page_cut7;
  wire        next_slot7  = crossed7 ? ~hit_slot7 : hit_slot7;

  reg [127:0] write_word7;
  always @(*) begin
    write_word7                  = {9'd0, context7};
    write_word7[FETCH_LSB +: 16] = next_fetch7;
    write_word7[SLOT]            = next_slot7;
  end

  assign context_write       = commit;
  assign context_write_queue = queue7;
  assign context_write_data  = write_word7;

  assign busy_valid = {valid7, valid6, valid5};
  assign busy_queue = {queue7, queue6, queue5};

  // ring IOVA pages of the read and of the requested window
  wire [51:0] read_iova7 = base_page7 + {44'd0, ring_page7};
  wire [51:0] next_iova7 = base_page7 + {44'd0, next_page7};

  assign tag_alloc = commit;
  assign tag_page  = read_iova7;

  assign stg_alloc       = commit;
  assign stg_alloc_queue = queue7;
  assign stg_alloc_index = fetch7;
  assign stg_alloc_count = count7;
  assign stg_alloc_page  = read_iova7;

  assign read_push  = commit;
  assign read_tag   = tag;
  assign read_addr  = {phys7, page_offset7, 4'd0};
  assign read_count = count7[3:0] - 4'd1;

  assign window_request = miss_request | prefetch;
  assign window_queue   = queue7;
  assign window_slot    = miss_request ? (keep_slot7 ? ~slot7 : slot7) : ~hit_slot7;
  assign window_page    = miss_request ? ring_page7 : next_page7;
  assign window_iova    = miss_request ? read_iova7 : next_iova7;

  assign status_valid   = valid7 & status7;
  assign status_context = context7[109:0];
  assign status_shadow  = shadow7;

  assign idle = ~valid4 & ~valid5 & ~valid6 & ~valid7 & ~(|repend);

endmodule
