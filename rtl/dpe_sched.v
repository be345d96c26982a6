// Pending bits of the 512 queues and a one-cycle round-robin pick that clears its winner.
// The bits are kept as 16 words of 32 with a registered summary bit each. The last winner is held
// as a word pointer and a lane pointer in each word, 31 in every word but the winner's, with a bit
// that says whether the winner's word has pending queues above it. The word choice and each
// word's first bit above its pointer come from registers in parallel, and the pick is the next
// pending queue in queue order.
module dpe_sched (
  input            clk,
  input            rst,
  input            test_enable,

  input            pick_enable,
  output           pick_valid,
  output     [8:0] pick_queue,

  input            set_doorbell,
  input      [8:0] set_doorbell_queue,
  input            set_fill,
  input      [8:0] set_fill_queue,
  input      [1:0] set_pair,
  input      [7:0] set_pair_address,
  input            clear,
  input      [8:0] clear_queue
);

  // positions above the lowest set bit, with a log-depth prefix OR instead of a carry chain
  function [31:0] above_lowest32;
    input [31:0] bits;
    reg   [31:0] below;
    integer      step;
    begin
      below = {bits[30:0], 1'b0};
      for (step = 1; step < 32; step = step * 2)
        below = below | (below << step);
      above_lowest32 = below;
    end
  endfunction

  function [31:0] lowest32;
    input [31:0] bits;
    begin
      lowest32 = bits & ~above_lowest32(bits);
    end
  endfunction

  function [15:0] lowest16;
    input [15:0] bits;
    reg   [15:0] below;
    integer      step;
    begin
      below = {bits[14:0], 1'b0};
      for (step = 1; step < 16; step = step * 2)
        below = below | (below << step);
      lowest16 = bits & ~below;
    end
  endfunction

  // lanes above a pointer
  function [31:0] above_pointer;
    input [4:0] pointer;
    integer     n;
    begin
      for (n = 0; n < 32; n = n + 1)
        above_pointer[n] = (n > pointer);
    end
  endfunction

  function [4:0] encode32;
    input [31:0] one_hot;
    integer      n;
    begin
      encode32 = 5'd0;
      for (n = 0; n < 32; n = n + 1)
        if (one_hot[n])
          encode32 = encode32 | n[4:0];
    end
  endfunction

  // word level round robin
  wire [15:0] summary;
  reg  [3:0]  word_pointer;
  wire [15:0] upper;

  wire [15:0] word_above;
  wire [15:0] word_masked;
  wire [15:0] word_first_masked;
  wire [15:0] word_first_any;
  wire [15:0] word_select_raw;
  wire [15:0] word_select;
  reg  [3:0]  word_index;

  // Words after the last winner's, and that word itself while it has queues above the winner
  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : above
      if (w == 0) begin : lowest
        assign word_above[w] = upper[w];
      end else begin : higher
        assign word_above[w] = (word_pointer < w) | upper[w];
      end
    end
  endgenerate

  assign word_masked       = summary & word_above;
  assign word_first_masked = lowest16(word_masked);
  assign word_first_any    = lowest16(summary);
  assign word_select_raw   = (|word_masked) ? word_first_masked : word_first_any;
  assign word_select       = word_select_raw & {16{pick_enable}};
  assign pick_valid        = pick_enable & (|summary);

  integer i;
  always @(*) begin
    word_index = 4'd0;
    for (i = 0; i < 16; i = i + 1)
      if (word_select_raw[i])
        word_index = word_index | i[3:0];
  end

  // Reset points at queue 511, so the first pick is the lowest pending queue
  always @(posedge clk) begin
    if (rst)
      word_pointer <= 4'd15;
    else if (pick_valid)
      word_pointer <= word_index;
  end

  // set and clear decode, word hit times lane one-hot
  wire [31:0] doorbell_lane = 32'd1 << set_doorbell_queue[4:0];
  wire [31:0] fill_lane     = 32'd1 << set_fill_queue[4:0];
  wire [31:0] clear_lane    = 32'd1 << clear_queue[4:0];
  wire [15:0] pair_lane     = 16'd1 << set_pair_address[3:0];
  wire [31:0] pair_bits;

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : pair
      assign pair_bits[2 * p]     = pair_lane[p] & set_pair[0];
      assign pair_bits[2 * p + 1] = pair_lane[p] & set_pair[1];
    end
  endgenerate

  // per word state
  wire [4:0] first_index [0:15];

  generate
    for (w = 0; w < 16; w = w + 1) begin : word
      reg  [31:0] pending;
      reg  [4:0]  pointer;
      wire        word_clock;

      wire [31:0] sets    = ({32{set_doorbell & (set_doorbell_queue[8:5] == w)}} & doorbell_lane)
                          | ({32{set_fill & (set_fill_queue[8:5] == w)}} & fill_lane)
                          | ({32{set_pair_address[7:4] == w}} & pair_bits);
      wire [31:0] clears  = {32{clear & (clear_queue[8:5] == w)}} & clear_lane;
      wire        touched = (|sets) | (|clears) | (pick_enable & summary[w]) | rst;

      dpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (touched),
        .test_enable (test_enable),
        .gated_clk   (word_clock)
      );

      // first bit above the pointer, else the lowest
      wire [31:0] above_lane = above_pointer(pointer);
      wire [31:0] masked     = pending & above_lane;
      wire        any_above  = |masked;
      wire [31:0] first      = any_above ? lowest32(masked) : lowest32(pending);
      wire [4:0]  index      = encode32(first);

      // pending queues above the winner, or above the pointer when the word is not picked
      wire [31:0] beyond     = any_above ? above_lowest32(masked) : above_lowest32(pending);
      wire        upper_pick = |((pending | sets) & beyond);
      wire        upper_stay = |(((pending & ~clears) | sets) & above_lane);
      reg         upper_bit;

      // The summary after a pick needs only whether a second bit was pending, which comes
      // from registers. A clear never meets a pick, because queues are purged under hold.
      wire        several      = |(pending & ~lowest32(pending));
      wire [31:0] next_pending = (pending & ~(first & {32{word_select[w]}}) & ~clears) | sets;
      wire        next_summary = word_select[w] ? (several | (|sets)) : (|((pending & ~clears) | sets));

      always @(posedge word_clock) begin
        if (rst)
          pending <= 32'd0;
        else
          pending <= next_pending;
      end

      // The lane pointer follows the winner, and every other word points past its last lane
      always @(posedge clk) begin
        if (rst) begin
          pointer   <= 5'd31;
          upper_bit <= 1'b0;
        end else if (pick_valid) begin
          pointer   <= word_select[w] ? index : 5'd31;
          upper_bit <= word_select[w] & upper_pick;
        end else begin
          upper_bit <= upper_stay;
        end
      end

      assign upper[w] = upper_bit;

      reg summary_bit;

      always @(posedge clk) begin
        if (rst)
          summary_bit <= 1'b0;
        else
          summary_bit <= next_summary;
      end

      assign summary[w] = summary_bit;

      assign first_index[w] = index;
    end
  endgenerate

  assign pick_queue = {word_index, first_index[word_index]};

endmodule
