// Nukualofa-DPE: packed-virtqueue descriptor prefetch and doorbell engine
module dpe #(
  parameter TRACKER_DEPTH = 36,
  parameter RING_NODE     = 0
) (
  input          clk,
  input          ring_clk,
  input          rst_n,
  input          ring_rst_n,

  input          db_valid,
  input  [31:0]  db_data,
  output         db_ready,

  input          cpl_valid,
  input  [5:0]   cpl_tag,
  input  [1:0]   cpl_beat,
  input          cpl_last,
  input          cpl_error,
  input  [511:0] cpl_data,
  output         cpl_ready,

  output         req_valid,
  output         req_kind,
  output [5:0]   req_tag,
  output [63:0]  req_addr,
  output [3:0]   req_count,
  input          req_ready,

  output         invc_valid,
  output [4:0]   invc_itag,
  input          invc_ready,

  input          ats_valid,
  input          ats_kind,
  input  [5:0]   ats_tag,
  input  [63:0]  ats_addr,
  input          ats_size,
  input          ats_read,
  input          ats_write,
  output         ats_ready,

  output         desc_valid,
  output [191:0] desc_data,
  input          desc_ready,
  output         desc_flush_valid,
  input          desc_flush_ready,

  input          ring_in_valid,
  input  [95:0]  ring_in_data,
  output         ring_out_valid,
  output [95:0]  ring_out_data,

  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  wire test_enable = scan_en;

  // resets and initialization
  wire rst;
  wire ring_rst;

  dpe_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  dpe_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst      (ring_rst)
  );

  wire       init_active;
  wire [7:0] init_address;
  wire       a_init_done;
  wire       b_init_done;
  wire       init_busy = ~(a_init_done & b_init_done);
  wire       core_busy = rst | init_busy;

  // doorbell intake
  wire        program_shadow_request;
  wire        program_shadow_ack;
  wire [8:0]  program_queue;
  wire        shadow_read;
  wire [6:0]  shadow_read_address;
  wire [63:0] shadow_read_data;
  wire        shadow_write;
  wire [6:0]  shadow_write_address;
  wire [1:0]  shadow_write_lane;
  wire [15:0] shadow_write_value;
  wire        doorbell_pending;
  wire [8:0]  doorbell_queue;
  wire        db_drop;

  dpe_db_intake u_db_intake (
    .clk                  (clk),
    .rst                  (rst),
    .init_busy            (init_busy),
    .init_active          (init_active),
    .init_address         (init_address),
    .db_valid             (db_valid),
    .db_data              (db_data),
    .db_ready             (db_ready),
    .program_request      (program_shadow_request),
    .program_queue        (program_queue),
    .program_ack          (program_shadow_ack),
    .shadow_read          (shadow_read),
    .shadow_read_address  (shadow_read_address),
    .shadow_read_data     (shadow_read_data),
    .shadow_write         (shadow_write),
    .shadow_write_address (shadow_write_address),
    .shadow_write_lane    (shadow_write_lane),
    .shadow_write_value   (shadow_write_value),
    .pending_set          (doorbell_pending),
    .pending_queue        (doorbell_queue),
    .drop                 (db_drop)
  );

  // pick
  wire       pick_enable;
  wire       pick_valid;
  wire [8:0] pick_queue;
  wire [1:0] fetch_repend;
  wire [7:0] fetch_repend_address;
  wire [1:0] inval_pending_pair;
  wire [8:0] inval_pending_queue;
  wire       inval_pending_clear;
  wire       fill_valid;
  wire [8:0] fill_queue;
  wire       fill_slot;
  wire [7:0] fill_page;
  wire [51:0] fill_phys;

  dpe_sched u_sched (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .pick_enable        (pick_enable),
    .pick_valid         (pick_valid),
    .pick_queue         (pick_queue),
    .set_doorbell       (doorbell_pending),
    .set_doorbell_queue (doorbell_queue),
    .set_fill           (fill_valid),
    .set_fill_queue     (fill_queue),
    .set_pair           (fetch_repend | inval_pending_pair),
    .set_pair_address   ((|inval_pending_pair) ? inval_pending_queue[8:1] : fetch_repend_address),
    .clear              (inval_pending_clear),
    .clear_queue        (inval_pending_queue)
  );

  // queue context
  wire         context_read;
  wire [8:0]   context_read_queue;
  wire         context_write;
  wire [8:0]   context_write_queue;
  wire [127:0] context_write_data;
  wire [1:0]   context_write_reserve;
  wire [2:0]   fetch_busy_valid;
  wire [26:0]  fetch_busy_queue;
  wire         exclusive;
  wire         walk_read;
  wire [7:0]   walk_read_address;
  wire [1:0]   walk_context_write;
  wire [7:0]   walk_context_address;
  wire [127:0] walk_context_data0;
  wire [127:0] walk_context_data1;
  wire [127:0] context_data0;
  wire [127:0] context_data1;
  wire [1:0]   engine_read_claim;
  wire [1:0]   engine_write_busy;
  wire         engine_busy_valid;
  wire [8:0]   engine_busy_queue;
  wire         engine_quiet;
  wire [2:0]   stop_valid;
  wire [26:0]  stop_queue;
  wire         fault_valid;
  wire [8:0]   fault_queue;
  wire         fault_take;
  wire         cons_valid;
  wire [8:0]   cons_queue;
  wire [15:0]  cons_index;
  wire         cons_ready;
  wire         err_valid;
  wire [8:0]   err_queue;
  wire         err_ready;
  wire         report_waiting;

  dpe_qctx u_qctx (
    .clk                 (clk),
    .rst                 (rst),
    .fetch_read          (context_read),
    .fetch_read_queue    (context_read_queue),
    .fetch_write         (context_write),
    .fetch_write_queue   (context_write_queue),
    .fetch_write_data    (context_write_data),
    .fetch_write_reserve (context_write_reserve),
    .fetch_busy_valid    (fetch_busy_valid),
    .fetch_busy_queue    (fetch_busy_queue),
    .inval_exclusive     (exclusive),
    .inval_read          (walk_read),
    .inval_read_address  (walk_read_address),
    .inval_write         (walk_context_write),
    .inval_write_address (walk_context_address),
    .inval_write_data0   (walk_context_data0),
    .inval_write_data1   (walk_context_data1),
    .cons_valid          (cons_valid),
    .cons_queue          (cons_queue),
    .cons_index          (cons_index),
    .cons_ready          (cons_ready),
    .err_valid           (err_valid),
    .err_queue           (err_queue),
    .err_ready           (err_ready),
    .fault_valid         (fault_valid),
    .fault_queue         (fault_queue),
    .fault_take          (fault_take),
    .read_data0          (context_data0),
    .read_data1          (context_data1),
    .engine_read_claim   (engine_read_claim),
    .engine_write_busy   (engine_write_busy),
    .engine_busy_valid   (engine_busy_valid),
    .engine_busy_queue   (engine_busy_queue),
    .engine_quiet        (engine_quiet),
    .stop_valid          (stop_valid),
    .stop_queue          (stop_queue),
    .init_active         (init_active),
    .init_address        (init_address),
    .init_done           (a_init_done)
  );

  // ring windows
  wire [3:0]  window_busy;
  wire [3:0]  window_clear;
  wire [7:0]  window_clear_address;
  wire [60:0] window_data0;
  wire [60:0] window_data1;
  wire [60:0] window_data2;
  wire [60:0] window_data3;

  dpe_window u_window (
    .clk                 (clk),
    .rst                 (rst),
    .fetch_read          (context_read),
    .fetch_read_queue    (context_read_queue),
    .fill_valid          (fill_valid),
    .fill_queue          (fill_queue),
    .fill_slot           (fill_slot),
    .fill_page           (fill_page),
    .fill_phys           (fill_phys),
    .inval_read          (walk_read),
    .inval_read_address  (walk_read_address),
    .inval_clear         (window_clear),
    .inval_clear_address (window_clear_address),
    .init_active         (init_active),
    .init_address        (init_address),
    .write_busy          (window_busy),
    .read_data0          (window_data0),
    .read_data1          (window_data1),
    .read_data2          (window_data2),
    .read_data3          (window_data3)
  );

  // fetch
  wire         hold;
  wire         fetch_idle;
  wire         status_request;
  wire [8:0]   status_queue;
  wire         status_take;
  wire         status_valid;
  wire [109:0] status_context;
  wire [15:0]  status_shadow;
  wire         tag_free;
  wire [5:0]   free_tag;
  wire [5:0]   tag_count;
  wire         tag_alloc;
  wire [51:0]  tag_page;
  wire         stg_free_valid;
  wire [6:0]   stg_used;
  wire [5:0]   stg_free_block;
  wire         stg_alloc;
  wire [8:0]   stg_alloc_queue;
  wire [15:0]  stg_alloc_index;
  wire [4:0]   stg_alloc_count;
  wire [51:0]  stg_alloc_page;
  wire         read_room;
  wire         read_push;
  wire [5:0]   read_tag;
  wire [63:0]  read_addr;
  wire [3:0]   read_count;
  wire         table_room;
  wire         window_request;
  wire [8:0]   window_queue;
  wire         window_slot;
  wire [7:0]   window_page;
  wire [51:0]  window_iova;
  wire [8:0]   query_queue;
  wire         query_busy;

  dpe_fetch u_fetch (
    .clk                   (clk),
    .rst                   (rst),
    .hold                  (hold),
    .idle                  (fetch_idle),
    .pick_enable           (pick_enable),
    .pick_valid            (pick_valid),
    .pick_queue            (pick_queue),
    .status_request        (status_request),
    .status_queue          (status_queue),
    .status_take           (status_take),
    .status_valid          (status_valid),
    .status_context        (status_context),
    .status_shadow         (status_shadow),
    .context_read          (context_read),
    .context_read_queue    (context_read_queue),
    .context_write         (context_write),
    .context_write_queue   (context_write_queue),
    .context_write_data    (context_write_data),
    .context_write_reserve (context_write_reserve),
    .busy_valid            (fetch_busy_valid),
    .busy_queue            (fetch_busy_queue),
    .context_data0         (context_data0),
    .context_data1         (context_data1),
    .engine_read_claim     (engine_read_claim),
    .engine_write_busy     (engine_write_busy),
    .engine_busy_valid     (engine_busy_valid),
    .engine_busy_queue     (engine_busy_queue),
    .stop_valid            (stop_valid),
    .stop_queue            (stop_queue),
    .report_waiting        (report_waiting),
    .window_busy           (window_busy),
    .window_data0          (window_data0),
    .window_data1          (window_data1),
    .window_data2          (window_data2),
    .window_data3          (window_data3),
    .fill_valid            (fill_valid),
    .fill_queue            (fill_queue),
    .shadow_read_address   (shadow_read_address),
    .shadow_data           (shadow_read_data),
    .shadow_write          (shadow_write),
    .shadow_write_address  (shadow_write_address),
    .shadow_write_lane     (shadow_write_lane),
    .shadow_write_value    (shadow_write_value),
    .tag_free              (tag_free),
    .tag                   (free_tag),
    .tag_count             (tag_count),
    .tag_alloc             (tag_alloc),
    .tag_page              (tag_page),
    .stg_free_valid        (stg_free_valid),
    .stg_used              (stg_used),
    .stg_alloc             (stg_alloc),
    .stg_alloc_queue       (stg_alloc_queue),
    .stg_alloc_index       (stg_alloc_index),
    .stg_alloc_count       (stg_alloc_count),
    .stg_alloc_page        (stg_alloc_page),
    .read_room             (read_room),
    .read_push             (read_push),
    .read_tag              (read_tag),
    .read_addr             (read_addr),
    .read_count            (read_count),
    .table_room            (table_room),
    .window_request        (window_request),
    .window_queue          (window_queue),
    .window_slot           (window_slot),
    .window_page           (window_page),
    .window_iova           (window_iova),
    .query_queue           (query_queue),
    .query_busy            (query_busy),
    .repend                (fetch_repend),
    .repend_address        (fetch_repend_address)
  );

  assign shadow_read = context_read;

  // read tags
  wire [5:0]  cpl_lookup_tag;
  wire        cpl_lookup_hit;
  wire [5:0]  cpl_lookup_block;
  wire        cpl_retire;
  wire [5:0]  cpl_retire_tag;
  wire        cpl_drop;
  wire        inv_cmp;
  wire [51:0] inv_page;
  wire [51:0] inv_mask;
  wire [7:0]  tracker_query_address;
  wire        tracker_hit0;
  wire        tracker_hit1;
  wire        inv_qstale_valid0;
  wire [8:0]  inv_qstale_queue0;
  wire        inv_qstale_valid1;
  wire        inv_qstale_purge;
  wire [8:0]  inv_qstale_queue1;
  wire        inv_clear;
  wire        stale_any;

  dpe_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .free_valid    (tag_free),
    .free_tag      (free_tag),
    .free_count    (tag_count),
    .alloc         (tag_alloc),
    .alloc_block   (stg_free_block),
    .alloc_queue   (stg_alloc_queue),
    .alloc_page    (tag_page),
    .lookup_tag    (cpl_lookup_tag),
    .lookup_hit    (cpl_lookup_hit),
    .lookup_block  (cpl_lookup_block),
    .retire        (cpl_retire),
    .retire_tag    (cpl_retire_tag),
    .compare       (inv_cmp),
    .compare_page  (inv_page),
    .compare_mask  (inv_mask),
    .query_address (tracker_query_address),
    .query_hit0    (tracker_hit0),
    .query_hit1    (tracker_hit1),
    .stale0        (inv_qstale_valid0),
    .stale_queue0  (inv_qstale_queue0),
    .stale1        (inv_qstale_valid1),
    .stale_queue1  (inv_qstale_queue1),
    .clear_match   (inv_clear),
    .stale_any     (stale_any)
  );

  // request ports and translation table
  wire        xreq_valid;
  wire [51:0] xreq_page;
  wire        xreq_ready;
  wire [2:0]  lookup_index;
  wire        lookup_outstanding;
  wire        lookup_retry;
  wire        lookup_drop;
  wire        lookup_cache;
  wire [8:0]  lookup_queue;
  wire        lookup_slot;
  wire [7:0]  lookup_page;
  wire [51:0] lookup_iova;
  wire        entry_free;
  wire        entry_resend;
  wire        entry_fault;
  wire [2:0]  entry_index;
  wire        purge;
  wire [8:0]  purge_queue;
  wire        completion_room;
  wire        completion_push;
  wire [4:0]  completion_itag;

  dpe_req_arb u_req_arb (
    .clk                (clk),
    .rst                (rst),
    .req_valid          (req_valid),
    .req_kind           (req_kind),
    .req_tag            (req_tag),
    .req_addr           (req_addr),
    .req_count          (req_count),
    .req_ready          (req_ready),
    .invc_valid         (invc_valid),
    .invc_itag          (invc_itag),
    .invc_ready         (invc_ready),
    .read_room          (read_room),
    .read_push          (read_push),
    .read_tag           (read_tag),
    .read_addr          (read_addr),
    .read_count         (read_count),
    .table_room         (table_room),
    .window_request     (window_request),
    .window_queue       (window_queue),
    .window_slot        (window_slot),
    .window_page        (window_page),
    .window_iova        (window_iova),
    .query_queue        (query_queue),
    .query_busy         (query_busy),
    .xreq_valid         (xreq_valid),
    .xreq_page          (xreq_page),
    .xreq_ready         (xreq_ready),
    .lookup_index       (lookup_index),
    .lookup_outstanding (lookup_outstanding),
    .lookup_retry       (lookup_retry),
    .lookup_drop        (lookup_drop),
    .lookup_cache       (lookup_cache),
    .lookup_queue       (lookup_queue),
    .lookup_slot        (lookup_slot),
    .lookup_page        (lookup_page),
    .lookup_iova        (lookup_iova),
    .entry_free         (entry_free),
    .entry_resend       (entry_resend),
    .entry_fault        (entry_fault),
    .entry_index        (entry_index),
    .compare            (inv_cmp),
    .compare_page       (inv_page),
    .compare_mask       (inv_mask),
    .window_hold        (hold),
    .purge              (purge),
    .purge_queue        (purge_queue),
    .completion_room    (completion_room),
    .completion_push    (completion_push),
    .completion_itag    (completion_itag),
    .fault_valid        (fault_valid),
    .fault_queue        (fault_queue),
    .fault_take         (fault_take)
  );

  // translation messages
  wire        queue_room;
  wire        invalidate_accept;
  wire        invalidate_push;
  wire [4:0]  invalidate_itag;
  wire [51:0] invalidate_page;
  wire        invalidate_size;
  wire        xfill_valid;
  wire [51:0] xfill_page;
  wire [51:0] xfill_phys;
  wire        xfill_read;
  wire        xfill_write;
  wire        ats_drop;

  dpe_ats_intake u_ats_intake (
    .clk                (clk),
    .rst                (rst),
    .init_busy          (init_busy),
    .ats_valid          (ats_valid),
    .ats_kind           (ats_kind),
    .ats_tag            (ats_tag),
    .ats_addr           (ats_addr),
    .ats_size           (ats_size),
    .ats_read           (ats_read),
    .ats_write          (ats_write),
    .ats_ready          (ats_ready),
    .queue_room         (queue_room),
    .invalidate_accept  (invalidate_accept),
    .invalidate_push    (invalidate_push),
    .invalidate_itag    (invalidate_itag),
    .invalidate_page    (invalidate_page),
    .invalidate_size    (invalidate_size),
    .lookup_index       (lookup_index),
    .lookup_outstanding (lookup_outstanding),
    .lookup_retry       (lookup_retry),
    .lookup_drop        (lookup_drop),
    .lookup_cache       (lookup_cache),
    .lookup_queue       (lookup_queue),
    .lookup_slot        (lookup_slot),
    .lookup_page        (lookup_page),
    .lookup_iova        (lookup_iova),
    .entry_free         (entry_free),
    .entry_resend       (entry_resend),
    .entry_fault        (entry_fault),
    .entry_index        (entry_index),
    .fill_valid         (fill_valid),
    .fill_queue         (fill_queue),
    .fill_slot          (fill_slot),
    .fill_page          (fill_page),
    .fill_phys          (fill_phys),
    .xfill_valid        (xfill_valid),
    .xfill_page         (xfill_page),
    .xfill_phys         (xfill_phys),
    .xfill_read         (xfill_read),
    .xfill_write        (xfill_write),
    .drop               (ats_drop)
  );

  // invalidation and programming
  wire         invalidation_active;
  wire [5:0]   invalidations_queued;
  wire         program_valid;
  wire [127:0] program_context;
  wire         program_done;
  wire         inv_drained;
  wire         inv_qcheck_valid;
  wire [8:0]   inv_qcheck_queue0;
  wire [8:0]   inv_qcheck_queue1;
  wire         inv_qcheck_hit0;
  wire         inv_qcheck_hit1;
  wire         inv_qstop_hit0;
  wire         inv_qstop_hit1;
  wire         inv_cache_walk;
  wire         inv_cache_done;

  dpe_inval u_inval (
    .clk                   (clk),
    .rst                   (rst),
    .test_enable           (test_enable),
    .invalidate_accept     (invalidate_accept),
    .invalidate_push       (invalidate_push),
    .invalidate_itag       (invalidate_itag),
    .invalidate_page       (invalidate_page),
    .invalidate_size       (invalidate_size),
    .queue_room            (queue_room),
    .queued                (invalidations_queued),
    .in_progress           (invalidation_active),
    .program_valid         (program_valid),
    .program_queue         (program_queue),
    .program_context       (program_context),
    .program_done          (program_done),
    .hold                  (hold),
    .fetch_idle            (fetch_idle),
    .engine_quiet          (engine_quiet),
    .exclusive             (exclusive),
    .inv_drained           (inv_drained),
    .inv_cmp               (inv_cmp),
    .inv_page              (inv_page),
    .inv_mask              (inv_mask),
    .purge                 (purge),
    .purge_queue           (purge_queue),
    .walk_read             (walk_read),
    .walk_read_address     (walk_read_address),
    .inv_qcheck_valid      (inv_qcheck_valid),
    .inv_qcheck_queue0     (inv_qcheck_queue0),
    .inv_qcheck_queue1     (inv_qcheck_queue1),
    .inv_qcheck_hit0       (inv_qcheck_hit0),
    .inv_qcheck_hit1       (inv_qcheck_hit1),
    .inv_qstop_hit0        (inv_qstop_hit0),
    .inv_qstop_hit1        (inv_qstop_hit1),
    .tracker_query_address (tracker_query_address),
    .tracker_hit0          (tracker_hit0),
    .tracker_hit1          (tracker_hit1),
    .context_data0         (context_data0),
    .context_data1         (context_data1),
    .window_entry0         (window_data0[60:52]),
    .window_entry1         (window_data1[60:52]),
    .window_entry2         (window_data2[60:52]),
    .window_entry3         (window_data3[60:52]),
    .context_write         (walk_context_write),
    .context_write_address (walk_context_address),
    .context_write_data0   (walk_context_data0),
    .context_write_data1   (walk_context_data1),
    .window_clear          (window_clear),
    .window_clear_address  (window_clear_address),
    .fill_valid            (fill_valid),
    .fill_bank             (fill_queue[0]),
    .fill_slot             (fill_slot),
    .fill_word             (fill_queue[8:1]),
    .inv_qstale_valid0     (inv_qstale_valid0),
    .inv_qstale_queue0     (inv_qstale_queue0),
    .inv_qstale_valid1     (inv_qstale_valid1),
    .inv_qstale_queue1     (inv_qstale_queue1),
    .inv_qstale_purge      (inv_qstale_purge),
    .pending_pair          (inval_pending_pair),
    .pending_queue         (inval_pending_queue),
    .pending_clear         (inval_pending_clear),
    .shadow_request        (program_shadow_request),
    .shadow_ack            (program_shadow_ack),
    .inv_cache_walk        (inv_cache_walk),
    .inv_cache_done        (inv_cache_done),
    .stale_any             (stale_any),
    .desc_flush_valid      (desc_flush_valid),
    .desc_flush_ready      (desc_flush_ready),
    .completion_room       (completion_room),
    .completion_push       (completion_push),
    .completion_itag       (completion_itag),
    .inv_clear             (inv_clear)
  );

  // registers
  wire        reg_req_valid;
  wire        reg_req_write;
  wire [15:0] reg_req_addr;
  wire [63:0] reg_req_wdata;
  wire        reg_req_ready;
  wire        reg_rsp_valid;
  wire        reg_rsp_error;
  wire [63:0] reg_rsp_rdata;

  dpe_regs #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .init_busy            (init_busy),
    .reg_req_valid        (reg_req_valid),
    .reg_req_write        (reg_req_write),
    .reg_req_addr         (reg_req_addr),
    .reg_req_wdata        (reg_req_wdata),
    .reg_req_ready        (reg_req_ready),
    .reg_rsp_valid        (reg_rsp_valid),
    .reg_rsp_error        (reg_rsp_error),
    .reg_rsp_rdata        (reg_rsp_rdata),
    .db_drop              (db_drop),
    .cpl_drop             (cpl_drop),
    .ats_drop             (ats_drop),
    .invalidation_active  (invalidation_active),
    .invalidations_queued (invalidations_queued),
    .status_request       (status_request),
    .status_queue         (status_queue),
    .status_take          (status_take),
    .status_valid         (status_valid),
    .status_context       (status_context),
    .status_shadow        (status_shadow),
    .program_valid        (program_valid),
    .program_queue        (program_queue),
    .program_context      (program_context),
    .program_done         (program_done)
  );

  // completion intake
  wire         stg_read_starved;
  wire         beat_valid;
  wire [5:0]   beat_block;
  wire [1:0]   beat_number;
  wire         beat_last;
  wire         beat_error;
  wire [511:0] beat_data;

  dpe_cpl_intake u_cpl_intake (
    .clk              (clk),
    .rst              (rst),
    .core_busy        (core_busy),
    .test_enable      (test_enable),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .cpl_beat         (cpl_beat),
    .cpl_last         (cpl_last),
    .cpl_error        (cpl_error),
    .cpl_data         (cpl_data),
    .cpl_ready        (cpl_ready),
    .cpl_lookup_tag   (cpl_lookup_tag),
    .cpl_lookup_hit   (cpl_lookup_hit),
    .cpl_lookup_block (cpl_lookup_block),
    .cpl_retire       (cpl_retire),
    .cpl_retire_tag   (cpl_retire_tag),
    .cpl_drop         (cpl_drop),
    .stg_read_starved (stg_read_starved),
    .beat_valid       (beat_valid),
    .beat_block       (beat_block),
    .beat_number      (beat_number),
    .beat_last        (beat_last),
    .beat_error       (beat_error),
    .beat_data        (beat_data)
  );

  // staging
  wire         fifo_valid;
  wire [127:0] fifo_descriptor;
  wire [8:0]   fifo_queue;
  wire         fifo_last;
  wire [15:0]  fifo_end;
  wire         fifo_pop;
  wire         xlate_idle;
  wire         out_idle;

  dpe_staging u_staging (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .stg_free_valid    (stg_free_valid),
    .stg_free_block    (stg_free_block),
    .stg_used          (stg_used),
    .stg_alloc         (stg_alloc),
    .stg_alloc_queue   (stg_alloc_queue),
    .stg_alloc_index   (stg_alloc_index),
    .stg_alloc_count   (stg_alloc_count),
    .stg_alloc_page    (stg_alloc_page),
    .beat_valid        (beat_valid),
    .beat_block        (beat_block),
    .beat_number       (beat_number),
    .beat_last         (beat_last),
    .beat_error        (beat_error),
    .beat_data         (beat_data),
    .stg_read_starved  (stg_read_starved),
    .err_valid         (err_valid),
    .err_queue         (err_queue),
    .err_ready         (err_ready),
    .report_waiting    (report_waiting),
    .inv_hold          (hold),
    .inv_drained       (inv_drained),
    .inv_cmp           (inv_cmp),
    .inv_page          (inv_page),
    .inv_mask          (inv_mask),
    .inv_qcheck_valid  (inv_qcheck_valid),
    .inv_qcheck_queue0 (inv_qcheck_queue0),
    .inv_qcheck_queue1 (inv_qcheck_queue1),
    .inv_qcheck_hit0   (inv_qcheck_hit0),
    .inv_qcheck_hit1   (inv_qcheck_hit1),
    .inv_qstop_hit0    (inv_qstop_hit0),
    .inv_qstop_hit1    (inv_qstop_hit1),
    .inv_qstale_valid0 (inv_qstale_valid0),
    .inv_qstale_queue0 (inv_qstale_queue0),
    .inv_qstale_valid1 (inv_qstale_valid1),
    .inv_qstale_queue1 (inv_qstale_queue1),
    .inv_qstale_purge  (inv_qstale_purge),
    .inv_clear         (inv_clear),
    .fifo_valid        (fifo_valid),
    .fifo_descriptor   (fifo_descriptor),
    .fifo_queue        (fifo_queue),
    .fifo_last         (fifo_last),
    .fifo_end          (fifo_end),
    .fifo_pop          (fifo_pop),
    .xlate_idle        (xlate_idle),
    .out_idle          (out_idle)
  );

  // buffer translation
  wire         slice_ready;
  wire         push_valid;
  wire [191:0] push_data;
  wire         push_last;
  wire [15:0]  push_end;

  dpe_xlate u_xlate (
    .clk             (clk),
    .rst             (rst),
    .fifo_valid      (fifo_valid),
    .fifo_descriptor (fifo_descriptor),
    .fifo_queue      (fifo_queue),
    .fifo_last       (fifo_last),
    .fifo_end        (fifo_end),
    .fifo_pop        (fifo_pop),
    .slice_ready     (slice_ready),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_last       (push_last),
    .push_end        (push_end),
    .xreq_valid      (xreq_valid),
    .xreq_page       (xreq_page),
    .xreq_ready      (xreq_ready),
    .xfill_valid     (xfill_valid),
    .xfill_page      (xfill_page),
    .xfill_phys      (xfill_phys),
    .xfill_read      (xfill_read),
    .xfill_write     (xfill_write),
    .inv_cache_walk  (inv_cache_walk),
    .inv_cache_page  (inv_page),
    .inv_cache_mask  (inv_mask),
    .inv_cache_done  (inv_cache_done),
    .b_init_done     (b_init_done),
    .xlate_idle      (xlate_idle)
  );

  // descriptor output
  dpe_desc_out u_desc_out (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_last   (push_last),
    .push_end    (push_end),
    .slice_ready (slice_ready),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .cons_valid  (cons_valid),
    .cons_queue  (cons_queue),
    .cons_index  (cons_index),
    .cons_ready  (cons_ready),
    .out_idle    (out_idle)
  );

  // register ring
  wire        ring_req_valid;
  wire        ring_req_write;
  wire [15:0] ring_req_addr;
  wire [63:0] ring_req_wdata;
  wire        ring_req_ready;
  wire        ring_rsp_valid;
  wire        ring_rsp_error;
  wire [63:0] ring_rsp_data;

  dpe_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_req_valid (ring_req_valid),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .ring_req_ready (ring_req_ready),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_error (ring_rsp_error),
    .ring_rsp_data  (ring_rsp_data)
  );

  dpe_ring_bridge u_ring_bridge (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_req_valid (ring_req_valid),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .ring_req_ready (ring_req_ready),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_error (ring_rsp_error),
    .ring_rsp_data  (ring_rsp_data),
    .clk            (clk),
    .rst            (rst),
    .core_busy      (core_busy),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_req_ready  (reg_req_ready),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_error  (reg_rsp_error),
    .reg_rsp_rdata  (reg_rsp_rdata)
  );

endmodule
