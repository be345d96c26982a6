// Descriptor output slice. Two 192-bit entries, of which the first drives the port, so desc_ready
// can load the port register directly while the ready toward translation stays registered. When
// the last descriptor of a block is taken, the block's consumed index is queued for the queue
// context, and the pipeline is held back while that queue could not take the slice's blocks.
module dpe_desc_out (
  input          clk,
  input          rst,
  input          test_enable,

  input          push_valid,
  input  [191:0] push_data,
  input          push_last,
  input  [15:0]  push_end,
  output reg     slice_ready,

  output reg     desc_valid,
  output [191:0] desc_data,
  input          desc_ready,

  output         cons_valid,
  output [8:0]   cons_queue,
  output [15:0]  cons_index,
  input          cons_ready,
  output         out_idle
);

  reg  [191:0] head_data;
  reg          head_last;
  reg  [15:0]  head_end;
  reg          skid_valid;
  reg  [191:0] skid_data;
  reg          skid_last;
  reg  [15:0]  skid_end;
  wire         head_clk;
  wire         skid_clk;

  reg  [4*9-1:0]  cons_queue_entry;
  reg  [4*16-1:0] cons_index_entry;
  reg  [1:0]   cons_write;
  reg  [1:0]   cons_read;
  reg  [2:0]   cons_count;

  wire pop = desc_valid & desc_ready;

  // port entry, loaded by desc_ready
  dpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (desc_ready | ~desc_valid),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : push_data;
    head_last <= skid_valid ? skid_last : push_last;
    head_end <= skid_valid ? skid_end : push_end;
  end

  // skid entry
  dpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push_valid & desc_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= push_last;
    skid_end <= push_end;
  end

  assign desc_data = head_data;

  wire head_valid_next = desc_valid ? (~pop | skid_valid | push_valid) : push_valid;
  wire skid_valid_next = desc_valid & (pop ? (skid_valid & push_valid) : (skid_valid | push_valid));

  // consumed-index queue
  wire       cons_push = pop & head_last;
  wire       cons_pop = cons_valid & cons_ready;
  wire [2:0] cons_count_next = cons_count + {2'd0, cons_push} - {2'd0, cons_pop};
  wire [2:0] cons_reserve = cons_count_next + {2'd0, head_valid_next} + {2'd0, skid_valid_next};

  assign cons_valid = cons_count != 3'd0;
  assign cons_queue = cons_queue_entry[9*cons_read +: 9];
  assign cons_index = cons_index_entry[16*cons_read +: 16];

  // Each entry is written at a constant position. A part-select placed by cons_write comes out of
  // synthesis as a shift by a negative amount, which the netlist simulation gets wrong.
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : cons_entry
      always @(posedge clk) begin
        if (cons_push & (cons_write == entry)) begin
          cons_queue_entry[9*entry +: 9] <= head_data[188:180];
          cons_index_entry[16*entry +: 16] <= head_end;
        end
      end
    end
  endgenerate

  // every entry in the slice may end a block, so each needs a place in the queue
  always @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      skid_valid <= 1'b0;
      slice_ready <= 1'b0;
      cons_write <= 2'd0;
      cons_read <= 2'd0;
      cons_count <= 3'd0;
    end else begin
      desc_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      slice_ready <= ~(head_valid_next & skid_valid_next) & (cons_reserve < 3'd4);
      cons_count <= cons_count_next;
      if (cons_push)
        cons_write <= cons_write + 2'd1;
      if (cons_pop)
        cons_read <= cons_read + 2'd1;
    end
  end

  assign out_idle = ~desc_valid & ~skid_valid & (cons_count == 3'd0);

endmodule
