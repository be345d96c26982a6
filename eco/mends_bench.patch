--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,6 +32,12 @@
    * - ``dpe_tb_tests.svh``
      - Class ``bench_tests``, which extends ``bench_steps`` with the test
        sequences. It is included into ``dpe_tb``.
+   * - ``dpe_tb_tests_stop.svh``
+     - The tests of error stops and of Invalidate Requests during a
+       programming, included into ``bench_tests``.
+   * - ``dpe_tb_tests_pick.svh``
+     - Tests of Translation Completions with an S range and of the pick order,
+       included into ``bench_tests``.
 
 The steps and tests are class methods rather than module tasks because Verilator
 copies a module task into every place that calls it. With module tasks the bench
@@ -71,6 +77,12 @@
 at the link with the translation that the page had when it was held, so that an
 answer the engine must drop names the poisoned page.
 
+A test can also have the agent answer chosen pages with an S range (8 KB and up),
+coded in the low bits of the Translated Address as ATS does. The test places the
+pages of the range at the same offsets of an aligned physical region, so the model
+is given each page's own physical page and checks every read and buffer page
+against it.
+
 The sink takes descriptors every cycle, or drops ``desc_ready`` for random single
 cycles, or stalls for a given time. ``desc_flush_ready`` answers after up to a
 given number of cycles.
@@ -182,7 +194,7 @@
        1.0. Isolated doorbells and reads before it give ``FIGURE db_to_req_cycles``
        (bound 9, window valid) and ``FIGURE cpl_to_desc_cycles`` (bound 7, cache
        hit).
-   * - ``+test=cold,cache,cache_burst``
+   * - ``+test=cold,cache,cache_burst,window_range,buffer_range``
      - Register values out of reset and unused addresses. One doorbell on a
        cold queue (R10), isolated reads with back-to-back beats each checked
        against the 7-cycle bound (R1), ``Q_BASE`` held until ``Q_CTRL``, a
@@ -193,18 +205,28 @@
        way 0 is invalidated and refilled, one descriptor at a time, and counts
        the Translation Requests of each page. ``cache_burst`` repeats it with
        each ring's descriptors posted at once, so that misses in one set follow
-       each other through the translation pipeline.
+       each other through the translation pipeline. Then ``window_range``
+       answers the window requests of two rings with S ranges of 8 KB to 1 GB,
+       the requested page at the start, the end or inside its range, for two and
+       a half laps, and ``buffer_range`` answers twelve buffer pages with ranges
+       of 8 KB to 4 GB, each missed once and then hit. Every read and every
+       translated buffer page must be the requested page's own.
    * - ``+test=rings``
      - Rings of 600 and 1,000 entries, page aligned and at page offset 0xF80,
        for two and a half laps (R4).
-   * - ``+test=neighbours,sweep``
+   * - ``+test=neighbours,sweep,pick_share,pick_staging_full``
      - Doorbells to the four queues of one shadow word in consecutive cycles, and
        two doorbells for one queue back to back (R12, P1), then traffic with a
        stray beat. Then ``sweep`` programs four queues in each 32-queue word of
        the picker, two pairs of complementary indices, so every index bit of
        every word takes both values. Each queue gets a single doorbell with its
        window valid, checked against the 9-cycle bound, and then all are
-       pending at once.
+       pending at once. ``pick_share`` keeps queues 221, 229 and 231 full with
+       1,000 cycles of read latency, so the tags bound the reads, and each must
+       get 30% to 37% of them over 30,000 cycles. ``pick_staging_full`` keeps 4,
+       6, 12 and 16 queues full behind a full staging buffer, and no queue with
+       descriptors to fetch may wait through more than twice as many reads of the
+       others as there are other queues.
    * - ``+test=bunched``
      - Latencies falling from 500 to 368 cycles so that first beats arrive four
        cycles apart (S4), measured over 16,384 cycles and printed as
@@ -248,7 +270,7 @@
        12's page 1 instead, which lies in another word but in the bank of queue
        8's page 1. That fill must survive too, and page 1 must still be asked
        for again.
-   * - ``+test=invq,window_stale``
+   * - ``+test=invq,window_stale,inval_programming``
      - 32 Invalidate Requests outstanding while the first waits for a held stale
        read, checking that all are taken, ``STATUS``, and the order of the 32
        completions (S3). Then ``window_stale`` holds queue 8's request for ring
@@ -257,14 +279,42 @@
        after the take, or after the completion. Page 1 must be asked for a
        second time and read through the answer to that request. The queue is then
        programmed again with its request held, and a range that holds the old
-       page must make the engine send it once more.
-   * - ``+test=errors``
+       page must make the engine send it once more. ``inval_programming`` holds
+       a buffer Translation Completion for 1,500 cycles while another queue is
+       programmed and 32 Invalidate Requests on ITags 0 to 31 arrive ahead of it:
+       ``ats_ready`` must stay high, the completion be taken, the programming end
+       and all 32 Invalidation Completions leave.
+   * - ``+test=errors,error_stop,error_gap,error_inval,error_burst,error_program``
      - Error completions in mid-traffic: on the last beat, on the first beat
        ending the read, and on the first beat with the rest 50 cycles later
        (R6, S6). An errored read returned after later good reads (M1), an error
        under an invalidation (R6), an error beat between good beats followed by
        an invalidation (M2), and buffers with failed, read-only and write-only
-       translations and buffers that cross a page (fault codes 1 to 4).
+       translations and buffers that cross a page (fault codes 1 to 4). The
+       next three read a queue's reads from the request port and its stop from
+       ``Q_STATUS``, and allow reads that leave up to 8 cycles after an error
+       beat, because they may have been picked before it. ``error_stop`` errors
+       the read of positions 32 to 47 of a 2,000-entry ring while 0 to 31 are
+       outstanding, four times, with the sink always ready or dropping one cycle
+       in five. ``Q_STATUS`` is read back to back and every read sent after the
+       beat must show the stop, and positions 0 to 31 alone are delivered.
+       ``error_gap`` errors a read of position 12 alone of a 31-entry ring while
+       reads of positions 13 to 20 follow 2 or 3 cycles apart, with the beat 3
+       to 26 cycles after the read in 48 rounds. Nothing past position 11 may
+       leave, and the queue must stop with consumed index 12. ``error_inval``
+       sends an Invalidate Request of the ring page 0 to 300 cycles after an
+       error beat, and then invalidates the first ring page of a stopped, drained
+       queue. No read may follow the request, and the fetch index must stay
+       where it was. ``error_burst`` holds the read of positions 16 to 31 of ten
+       queues at the link and returns their error beats in consecutive cycles,
+       then 2 and 3 cycles apart, then interleaved, among the beats of four busy
+       queues. Each of the ten must read as stopped at once, send no read after
+       its beat and deliver positions 0 to 15 alone. ``error_program`` programs
+       queue 210 again while its four old reads and one read of each of three
+       other queues wait at the link, all ending in error beats, and releases
+       the seven beats close together at 20 cycles before to 60 cycles after
+       the ``Q_CTRL`` flit, one offset a round. After the response the new ring
+       must deliver and ``Q_STATUS[49]`` must read 0.
    * - ``+test=backpressure,held_table``
      - Random one-cycle drops of ``desc_ready``, ``req_ready`` and
        ``invc_ready``, a slow flush, random latency and interleaving, with
--- a/tb/dpe_tb.sv
+++ b/tb/dpe_tb.sv
@@ -288,9 +288,14 @@
   int auto_depth;
   int auto_cursor;
   bit measure_latency;
+  bit log_reads;
+  dpe_read read_log[$];
   u64 back_to_back_pages[$];
   int reads_seen;
 
+  // Translation Completions answered with an S range of 2**n pages, n by IOVA page
+  int answer_range[u64];
+
   // ------------------------------------------------------------ link state
 
   link_read link_reads[$];
@@ -458,6 +463,8 @@
         read.hold = plans[i].hold;
         read.delay_beat = plans[i].delay_beat;
         read.delay = plans[i].delay;
+        if (plans[i].latency >= 0)
+          read.ready = cycle + plans[i].latency;
         plans[i].matched = read;
         if (read.error_beat >= read.beats)
           read.error_beat = read.beats - 1;
@@ -466,6 +473,8 @@
       end
     link_reads.push_back(read);
     link_by_tag[read.tag] = read;
+    if (log_reads)
+      read_log.push_back(entry);
     if (probe_db_cycle.exists(entry.ring.queue)) begin
       if (probe_db_position[entry.ring.queue] == entry.first) begin
         db_samples++;
@@ -541,6 +550,7 @@
     if (cpl_beat_number == read.delay_beat)
       read.ready = cycle + read.delay;
     if (cpl_beat_number == read.error_beat) begin
+      read.error_taken = cycle;
       model.read_errored(read.tag, cpl_beat_number);
       if (!read.error_ends)
         read.ready = cycle + read.error_gap;
@@ -907,6 +917,15 @@
       end
   endfunction
 
+  // The range base with the bits below its size bit set, as ATS codes an S range
+  function automatic u64 completion_address(ats_item item);
+    u64 span;
+    if (!answer_range.exists(item.address >> 12))
+      return item.phys << 12;
+    span = u64'(1) << answer_range[item.address >> 12];
+    return ((item.phys & ~(span - 1)) | (span / 2 - 1)) << 12;
+  endfunction
+
   function automatic void drive_ats();
     for (int i = 0; i < ats_wait.size(); i++)
       if (ats_wait[i].due <= cycle + 1) begin
@@ -931,8 +950,8 @@
       ats_read <= 0;
       ats_write <= 0;
     end else begin
-      ats_addr <= ats_current.phys << 12;
-      ats_size <= 0;
+      ats_addr <= completion_address(ats_current);
+      ats_size <= answer_range.exists(ats_current.address >> 12);
       ats_read <= ats_current.read;
       ats_write <= ats_current.write;
     end
@@ -1180,6 +1199,7 @@
     auto_depth = 512;
     cross_percent = 0;
     measure_latency = 0;
+    log_reads = 0;
     ring_traffic = 0;
     ring_traffic_percent = 20;
   endtask
@@ -1536,6 +1556,8 @@
       defaults();
       queue_script.delete();
       queue_pages.delete();
+      answer_range.delete();
+      read_log.delete();
       page_requests.delete();
       phys_read_last.delete();
       answer_taken.delete();
--- a/tb/dpe_tb_pkg.sv
+++ b/tb/dpe_tb_pkg.sv
@@ -60,6 +60,7 @@
     longint ready;
     longint issued;
     longint first_taken = -1;
+    longint error_taken = -1;
     bit [127:0] data[16];
     bit captured;
     int error_beat = -1;
@@ -95,6 +96,7 @@
     int error_gap = 0;
     int delay_beat = -1;
     int delay = 0;
+    int latency = -1;
     bit hold;
     link_read matched;
   endclass
--- a/tb/dpe_tb_tests.svh
+++ b/tb/dpe_tb_tests.svh
@@ -2083,6 +2083,9 @@
       check_counters();
     endtask
 
+    `include "dpe_tb_tests_stop.svh"
+    `include "dpe_tb_tests_pick.svh"
+
     // ------------------------------------------------------------------- dispatch
 
     task automatic run_one_test(input string name);
@@ -2116,6 +2119,16 @@
         "window_kept": test_window_kept();
         "window_stale": test_window_stale();
         "walk_fill": test_walk_fill();
+        "error_stop": test_error_stop();
+        "error_gap": test_error_gap();
+        "error_inval": test_error_inval();
+        "error_burst": test_error_burst();
+        "error_program": test_error_program();
+        "inval_programming": test_inval_programming();
+        "window_range": test_window_range();
+        "buffer_range": test_buffer_range();
+        "pick_share": test_pick_share();
+        "pick_staging_full": test_pick_staging_full();
         default: bench_fail($sformatf("no test named %s", name));
       endcase
     endtask
--- a/tb/dpe_tb_tests_pick.svh
+++ b/tb/dpe_tb_tests_pick.svh
@@ -0,0 +1,288 @@
+    // ------------------------------------------------ translations with an S range
+
+    // Map pages one to one onto a physical region, readable and writable
+    function automatic void map_region(u64 iova_page, u64 phys_page, int count);
+      for (int i = 0; i < count; i++) begin
+        pt_phys[iova_page + u64'(i)] = phys_page + u64'(i);
+        pt_read[iova_page + u64'(i)] = 1;
+        pt_write[iova_page + u64'(i)] = 1;
+      end
+    endfunction
+
+    // Program a queue with its ring at page_offset in an IOVA region and its pages at the same
+    // offsets of a physical region. Both regions must be aligned to the largest range answered.
+    task automatic setup_ring_at(input int q, input int size, input u64 region, input int page_offset,
+                                 input u64 phys_region);
+      u64 first;
+      u64 last;
+      next_ring_region = region;
+      setup_queue(q, size, page_offset);
+      first = (region + u64'(page_offset)) >> 12;
+      last = (region + u64'(page_offset) + 16 * u64'(size) - 1) >> 12;
+      map_region(first, phys_region + (first - (region >> 12)), int'(last - first + 1));
+    endtask
+
+    task automatic run_laps(input int queues[], input int laps_percent, input int timeout, input string step);
+      bit done;
+      auto_chunk = 64;
+      foreach (queues[i])
+        auto_post[queues[i]] = 1;
+      done = 0;
+      for (int waited = 0; waited < timeout && !done; waited += 100) begin
+        cycles(100);
+        done = 1;
+        foreach (queues[i])
+          if (model.current[queues[i]].delivered * 100 < laps_percent * model.current[queues[i]].size)
+            done = 0;
+      end
+      if (!done)
+        end_test(step, $sformatf("the rings did not complete %0d%% of a lap in %0d cycles", laps_percent, timeout));
+      stop_traffic(10000, step);
+    endtask
+
+    // Window translations answered with ranges of 8 KB to 1 GB, the ring page at its start, its
+    // end and inside
+    task automatic test_window_range();
+      int queues[2] = '{40, 41};
+      int near_sizes[9] = '{1, 2, 9, 3, 4, 1, 5, 8, 6};
+      int far_sizes[5] = '{10, 18, 6, 17, 2};
+      u64 near_first;
+      u64 far_first;
+
+      start_bench();
+      latency_min = 100;
+      latency_max = 100;
+      make_buffer_pool(64'hc0_0000, 16, 1);
+
+      // 2 MB region, ring pages 3 to 11
+      setup_ring_at(40, 2048, 64'h4011_4be0_0000, 'h3eb0, 64'hfb_caf4_1000);
+      near_first = 64'h4_0114_be03;
+      foreach (near_sizes[i])
+        answer_range[near_first + u64'(i)] = near_sizes[i];
+
+      // 1 GB region, ring pages 0x7f to 0x83 from the middle of a page
+      setup_ring_at(41, 1024, 64'h5a8c_4000_0000, 'h7f800, 64'h3_1e9c_0000);
+      far_first = 64'h5_a8c4_007f;
+      foreach (far_sizes[i])
+        answer_range[far_first + u64'(i)] = far_sizes[i];
+
+      void'(post(40, 16));
+      cycles(1000);
+      run_laps(queues, 250, 30000, "ring laps");
+      foreach (queues[i])
+        check_queue(queues[i]);
+      check_register(16'(REG_STATUS));
+      check_counters();
+    endtask
+
+    // Buffer translations answered with ranges of 8 KB to 4 GB, one buffer page in each range,
+    // missed once and then hit in the cache
+    task automatic test_buffer_range();
+      int sizes[12] = '{9, 1, 2, 3, 4, 5, 6, 8, 10, 12, 18, 20};
+      int offsets[12] = '{'h197, 1, 2, 5, 0, 'h1f, 'h2a, 'hc3, 'h3ff, 'h9e1, 'h2a7f3, 'habcde};
+      u64 pages[12];
+      u64 script[$];
+
+      start_bench();
+      latency_min = 100;
+      latency_max = 100;
+      make_buffer_pool(64'hc8_0000, 8, 1);
+      for (int i = 0; i < 12; i++) begin
+        u64 iova_region;
+        u64 phys_region;
+        iova_region = 64'h3_0000_0000 + 64'h10_0000 * u64'(i);
+        phys_region = 64'h7_5500_0000 + 64'h20_0000 * u64'(i);
+        if (i == 0) begin
+          iova_region = 64'h2_0020_4600;
+          phys_region = 64'h85_5a84_1400;
+        end
+        pages[i] = iova_region + u64'(offsets[i]);
+        map_region(pages[i], phys_region + u64'(offsets[i]), 1);
+        answer_range[pages[i]] = sizes[i];
+      end
+
+      // every page missed in turn, then hit in reverse order
+      for (int i = 0; i < 12; i++)
+        script.push_back(pages[i]);
+      for (int i = 11; i >= 0; i--)
+        script.push_back(pages[i]);
+      queue_script[42] = script;
+      setup_queue(42, 256, 0);
+      void'(post(42, 24));
+      wait_quiet(5000, "range misses and hits");
+      foreach (pages[i])
+        expect_requests(pages[i], 1);
+
+      // the same pages spread over a second queue's traffic
+      queue_pages[43] = '{pages[0], pages[3], pages[8], pages[10], pages[11]};
+      setup_queue(43, 512, 'h400);
+      void'(post(43, 200));
+      wait_quiet(10000, "range traffic");
+      if (!model.cache_known)
+        bench_fail("the cache model lost track, so the cache was not checked");
+      check_queue(42);
+      check_queue(43);
+      check_counters();
+    endtask
+
+    // ------------------------------------------------------------------ pick order
+
+    // Keep queues full, with a doorbell for every chunk of 16 delivered descriptors
+    task automatic feed_queues(input int queues[], input int depth);
+      foreach (queues[i])
+        void'(post(queues[i], depth));
+      auto_chunk = 16;
+      auto_depth = depth;
+      foreach (queues[i])
+        auto_post[queues[i]] = 1;
+    endtask
+
+    // Record the queue of every read for a number of cycles. A queue left with nothing to fetch
+    // is marked in dry_mark at the read count of the moment, so waits are counted from there.
+    task automatic log_picks(input int queues[], input int length, output int dry_mark[int], output int dry_count);
+      int delivered;
+      dry_count = 0;
+      foreach (queues[i])
+        dry_mark[queues[i]] = 0;
+      read_log.delete();
+      delivered = model.delivered_total;
+      log_reads = 1;
+      for (int waited = 0; waited < length; waited++) begin
+        @(posedge clk);
+        foreach (queues[i]) begin
+          dpe_ring ring;
+          ring = model.current[queues[i]];
+          if (ring.avail <= ring.fetched) begin
+            dry_mark[queues[i]] = read_log.size();
+            dry_count++;
+          end
+        end
+      end
+      log_reads = 0;
+      $display("pick: %0d reads and %0.3f descriptors a cycle over %0d cycles", read_log.size(),
+               real'(model.delivered_total - delivered) / real'(length), length);
+    endtask
+
+    // Three queues limited by read tags: two of one picker word and one of another
+    task automatic test_pick_share();
+      int queues[3] = '{221, 229, 231};
+      int reads[int];
+      int dry_mark[int];
+      int dry_count;
+      int total;
+
+      start_bench();
+      latency_min = 1000;
+      latency_max = 1000;
+      make_buffer_pool(64'hd0_0000, 16, 1);
+      foreach (queues[i])
+        setup_queue(queues[i], 8192, 0);
+      warm_cache(queues, 64);
+
+      feed_queues(queues, 1024);
+      cycles(3000);
+      log_picks(queues, 30000, dry_mark, dry_count);
+      foreach (queues[i])
+        reads[queues[i]] = 0;
+      foreach (read_log[i])
+        reads[read_log[i].ring.queue]++;
+      total = read_log.size();
+      foreach (queues[i])
+        $display("pick_share: queue %0d got %0.1f%% of the reads (%0d of %0d)", queues[i],
+                 100.0 * real'(reads[queues[i]]) / real'(total), reads[queues[i]], total);
+      if (dry_count != 0)
+        bench_fail($sformatf("a queue had nothing to fetch in %0d queue-cycles, so the share is not measured", dry_count));
+      if (total < 900)
+        bench_fail($sformatf("only %0d reads in 30,000 cycles, the read tags were not the limit", total));
+      foreach (queues[i])
+        if (reads[queues[i]] * 100 < total * 30 || reads[queues[i]] * 100 > total * 37)
+          bench_fail($sformatf("queue %0d got %0d of %0d reads, a round-robin gives each of three queues 30%% to 37%%",
+                               queues[i], reads[queues[i]], total));
+
+      stop_traffic(20000, "share drain");
+      foreach (queues[i])
+        check_queue(queues[i]);
+      check_register(16'(REG_STATUS));
+      check_counters();
+    endtask
+
+    // Reads of other queues between two reads of a queue, or before its first or after its
+    // last read of the log, while it had descriptors to fetch
+    task automatic check_waits(input int queues[], input int dry_mark[int], input string step);
+      int last[int];
+      int longest[int];
+      int bound;
+      int worst;
+      string list;
+      foreach (queues[i]) begin
+        last[queues[i]] = -1;
+        longest[queues[i]] = 0;
+      end
+      for (int i = 0; i <= read_log.size(); i++)
+        foreach (queues[k]) begin
+          int q;
+          int since;
+          q = queues[k];
+          if (i < read_log.size() && read_log[i].ring.queue != q)
+            continue;
+          since = last[q] + 1;
+          if (dry_mark[q] > since)
+            since = dry_mark[q];
+          if (i - since > longest[q])
+            longest[q] = i - since;
+          last[q] = i;
+        end
+      bound = 2 * (queues.size() - 1);
+      worst = 0;
+      list = "";
+      foreach (queues[i]) begin
+        list = {list, $sformatf(" %0d:%0d", queues[i], longest[queues[i]])};
+        if (longest[queues[i]] > worst)
+          worst = longest[queues[i]];
+      end
+      $display("pick_staging_full: %s, longest wait %0d reads (queue:reads%s) over %0d reads", step, worst, list, read_log.size());
+      if (read_log.size() < 500)
+        bench_fail($sformatf("%s: only %0d reads logged", step, read_log.size()));
+      foreach (queues[i])
+        if (longest[queues[i]] > bound)
+          bench_fail($sformatf("%s: queue %0d waited through %0d reads of the other %0d queues with descriptors to fetch, bound %0d",
+                               step, queues[i], longest[queues[i]], queues.size() - 1, bound));
+    endtask
+
+    // Queues kept full behind a full staging buffer, where one block frees every 16 cycles
+    task automatic staging_full_round(input int queues[], input int latency, input int depth, input int settle,
+                                      input string step);
+      int dry_mark[int];
+      int dry_count;
+      latency_min = latency;
+      latency_max = latency;
+      foreach (queues[i])
+        setup_queue(queues[i], 8192, 0);
+      warm_cache(queues, 16);
+      feed_queues(queues, depth);
+      cycles(settle);
+      log_picks(queues, 16000, dry_mark, dry_count);
+      if (dry_count != 0)
+        $display("%s: a queue had nothing to fetch in %0d queue-cycles", step, dry_count);
+      check_waits(queues, dry_mark, step);
+      stop_traffic(20000, {step, " drain"});
+      foreach (queues[i])
+        check_queue(queues[i]);
+    endtask
+
+    task automatic test_pick_staging_full();
+      int four[4] = '{12, 13, 200, 301};
+      int six[6] = '{64, 65, 66, 67, 150, 480};
+      int twelve[12] = '{5, 6, 7, 40, 41, 170, 171, 250, 330, 331, 460, 461};
+      int sixteen[16] = '{0, 1, 2, 3, 31, 32, 33, 95, 128, 129, 260, 300, 302, 420, 510, 511};
+
+      start_bench();
+      make_buffer_pool(64'hd8_0000, 16, 1);
+      staging_full_round(four, 200, 1536, 4000, "four_queues");
+      staging_full_round(six, 200, 1024, 4000, "six_queues");
+      staging_full_round(twelve, 500, 512, 10000, "twelve_queues");
+      staging_full_round(sixteen, 500, 512, 10000, "sixteen_queues");
+      check_register(16'(REG_STATUS));
+      check_counters();
+    endtask
+
--- a/tb/dpe_tb_tests_stop.svh
+++ b/tb/dpe_tb_tests_stop.svh
@@ -0,0 +1,567 @@
+    // ------------------------------------------------------- stops on an error beat
+
+    // Reads that the engine may still send after an error beat, picked before it
+    localparam int STOP_SLACK = 8;
+
+    // One failure for all reads of the ring issued after the bound
+    function automatic void check_reads_after(dpe_ring ring, longint bound, string what);
+      int count;
+      dpe_read first;
+      count = 0;
+      first = null;
+      foreach (read_log[i])
+        if (read_log[i].ring == ring && read_log[i].issued > bound) begin
+          count++;
+          if (first == null)
+            first = read_log[i];
+        end
+      if (count != 0)
+        bench_fail($sformatf("queue %0d sent %0d reads after %s (bound cycle %0d), the first at cycle %0d for positions %0d to %0d",
+                             ring.queue, count, what, bound, first.issued, first.first, first.first + first.count - 1));
+    endfunction
+
+    task automatic wait_error_beat(input link_plan plan, input int timeout, input string what);
+      int waited;
+      wait_plan(plan, timeout, what);
+      waited = 0;
+      while (plan.matched.error_taken < 0 && waited < timeout) begin
+        cycles(1);
+        waited++;
+      end
+      if (plan.matched.error_taken < 0)
+        end_test(what, $sformatf("the error beat of queue %0d position %0d was not taken in %0d cycles",
+                                 plan.queue, plan.position, timeout));
+    endtask
+
+    task automatic read_queue_status(input int q, output bit [63:0] data);
+      reg_read(16'(REG_QUEUE + 4 * q + 2), data);
+    endtask
+
+    // One queue reads a 2,000-entry ring with 1,500 descriptors available. The read of
+    // positions 32 to 47 comes back first, as one beat with an error. Q_STATUS is read back to
+    // back from before the beat, and every read whose request left after the beat must show
+    // the stop. No read may leave more than STOP_SLACK cycles after the beat, positions 0 to 31
+    // must still leave and nothing from 32 on.
+    task automatic test_error_stop();
+      int q;
+      link_plan plan;
+      dpe_ring ring;
+      bit [63:0] status;
+      longint sent;
+      longint beat;
+      longint started;
+      int late;
+
+      start_bench();
+      make_buffer_pool(64'h210_0000, 16, 1);
+      q = 120;
+      for (int round = 0; round < 4; round++) begin
+        latency_min = 300;
+        latency_max = 400;
+        desc_drop_percent = round % 2 == 0 ? 0 : 20;
+        setup_queue(q, 2000, 0);
+        ring = model.current[q];
+        read_log.delete();
+        log_reads = 1;
+        plan = add_plan(q, 32, 0, 1);
+        plan.latency = 150 + 40 * round;
+        void'(post(q, 1500));
+        wait_plan(plan, 3000, "errored read issued");
+
+        // Q_STATUS from before the beat until well after it
+        late = 0;
+        started = cycle;
+        while ((plan.matched.error_taken < 0 && cycle < started + 3000)
+               || (plan.matched.error_taken >= 0 && cycle < plan.matched.error_taken + 700)) begin
+          sent = cycle;
+          read_queue_status(q, status);
+          beat = plan.matched.error_taken;
+          if (beat >= 0 && beat < sent && !status[49]) begin
+            late++;
+            if (late == 1)
+              bench_fail($sformatf("round %0d: Q_STATUS of queue %0d read %h, not stopped, for a request sent at cycle %0d after the error beat at cycle %0d",
+                                   round, q, status, sent, beat));
+          end
+        end
+        if (plan.matched.error_taken < 0)
+          end_test("error beat", $sformatf("round %0d: the error beat of queue %0d was not taken in 3,000 cycles", round, q));
+        if (late > 1)
+          bench_fail($sformatf("round %0d: %0d reads of Q_STATUS sent after the error beat showed queue %0d running",
+                               round, late, q));
+
+        wait_quiet(20000, "after the error beat");
+        log_reads = 0;
+        check_reads_after(ring, plan.matched.error_taken + STOP_SLACK,
+                          $sformatf("round %0d: the error beat at cycle %0d", round, plan.matched.error_taken));
+        if (ring.delivered != 32)
+          bench_fail($sformatf("round %0d: queue %0d delivered %0d descriptors, 32 expected ahead of the errored read",
+                               round, q, ring.delivered));
+        check_queue(q);
+      end
+      check_counters();
+    endtask
+
+    // A 31-entry ring has positions 0 to 11 delivered. The read of position 12 alone ends in
+    // an error beat after a latency that sweeps across the reads of positions 13 to 20, which
+    // follow in doorbells of two a few cycles apart. Whichever cycle those reads are committed
+    // in, nothing past position 11 may leave and the queue stops with consumed index 12.
+    task automatic test_error_gap();
+      int q;
+      link_plan plan;
+      dpe_ring ring;
+      bit [63:0] status;
+      int spacing;
+
+      start_bench();
+      make_buffer_pool(64'h220_0000, 8, 1);
+      q = 125;
+      for (int round = 0; round < 48; round++) begin
+        spacing = 2 + round % 2;
+        latency_min = 60;
+        latency_max = 60;
+        setup_queue(q, 31, 0);
+        ring = model.current[q];
+        void'(post(q, 12));
+        wait_quiet(5000, "positions 0 to 11");
+
+        // the errored read, then the later ones around its beat
+        latency_min = 120;
+        latency_max = 120;
+        plan = add_plan(q, 12, 0, 1);
+        plan.latency = 3 + round / 2;
+        void'(post(q, 1));
+        for (int i = 0; i < 4; i++) begin
+          cycles(spacing);
+          void'(post(q, 2));
+        end
+        wait_error_beat(plan, 3000, $sformatf("round %0d: error beat", round));
+        wait_quiet(5000, $sformatf("round %0d: after the error beat", round));
+
+        if (ring.delivered != 12)
+          bench_fail($sformatf("round %0d: queue %0d delivered %0d descriptors, 12 expected ahead of the errored read",
+                               round, q, ring.delivered));
+        read_queue_status(q, status);
+        if (!status[49] || status[31:16] != ring_index(12, 31))
+          bench_fail($sformatf("round %0d: Q_STATUS of queue %0d reads %h, expected stopped with consumed index %h (error beat %0d cycles after the read)",
+                               round, q, status, ring_index(12, 31), plan.latency));
+        check_queue(q);
+      end
+      check_counters();
+    endtask
+
+    // A queue stopped on an error beat meets an Invalidate Request of its ring page. It must not
+    // be rewound or woken: no read of it after the request, and its fetch index kept. First with
+    // reads 0 to 31 still at the link at offsets after the beat, then with the queue drained.
+    task automatic test_error_inval();
+      int q;
+      int offsets[5] = '{0, 20, 60, 150, 300};
+      link_plan plan;
+      dpe_ring ring;
+      bit [63:0] status_before;
+      bit [63:0] status_after;
+      bit known;
+      longint beat;
+      longint taken;
+      int completed;
+
+      start_bench();
+      make_buffer_pool(64'h230_0000, 8, 1);
+      q = 130;
+      foreach (offsets[round]) begin
+        latency_min = 900;
+        latency_max = 900;
+        setup_queue(q, 256, 0);
+        ring = model.current[q];
+        read_log.delete();
+        log_reads = 1;
+        plan = add_plan(q, 32, 0, 1);
+        plan.latency = 20;
+        void'(post(q, 200));
+        wait_error_beat(plan, 3000, $sformatf("offset %0d: error beat", offsets[round]));
+        beat = plan.matched.error_taken;
+
+        // Q_STATUS just before the request where there is time for it
+        known = 0;
+        if (offsets[round] >= 150) begin
+          while (cycle < beat + offsets[round] - 100)
+            cycles(1);
+          read_queue_status(q, status_before);
+          known = cycle < beat + offsets[round];
+        end
+        while (cycle < beat + offsets[round])
+          cycles(1);
+        completed = invals_completed;
+        invalidate(new_itag(), ring_page(q, 0) << 12, 0);
+        wait_inval_taken(invals_taken, $sformatf("offset %0d: Invalidate Request", offsets[round]));
+        taken = inval_take_cycle;
+        wait_inval_done(completed, $sformatf("offset %0d: Invalidation Completion", offsets[round]));
+        wait_quiet(5000, $sformatf("offset %0d: after the invalidation", offsets[round]));
+        log_reads = 0;
+
+        check_reads_after(ring, taken > beat + STOP_SLACK ? taken : beat + STOP_SLACK,
+                          $sformatf("the Invalidate Request taken at cycle %0d, %0d cycles after the error beat",
+                                    taken, taken - beat));
+        read_queue_status(q, status_after);
+        if (!status_after[49])
+          bench_fail($sformatf("offset %0d: Q_STATUS of queue %0d reads %h after the invalidation, not stopped",
+                               offsets[round], q, status_after));
+        if (known && status_after[15:0] != status_before[15:0])
+          bench_fail($sformatf("offset %0d: fetch index of queue %0d moved from %h to %h over the invalidation",
+                               offsets[round], q, status_before[15:0], status_after[15:0]));
+        check_queue(q);
+      end
+
+      // stopped and drained, then its first ring page invalidated
+      latency_min = 300;
+      latency_max = 300;
+      setup_queue(q, 256, 0);
+      ring = model.current[q];
+      plan = add_plan(q, 32, 0, 1);
+      void'(post(q, 200));
+      wait_error_beat(plan, 3000, "drained: error beat");
+      wait_quiet(5000, "drained: queue stopped");
+      read_queue_status(q, status_before);
+      if (!status_before[49] || status_before[31:16] != ring_index(32, 256))
+        bench_fail($sformatf("Q_STATUS of queue %0d reads %h, expected stopped with consumed index %h",
+                             q, status_before, ring_index(32, 256)));
+      read_log.delete();
+      log_reads = 1;
+      completed = invals_completed;
+      invalidate(new_itag(), ring_page(q, 0) << 12, 0);
+      wait_inval_taken(invals_taken, "drained: Invalidate Request");
+      taken = inval_take_cycle;
+      wait_inval_done(completed, "drained: Invalidation Completion");
+      cycles(500);
+      wait_quiet(5000, "drained: after the invalidation");
+      log_reads = 0;
+      check_reads_after(ring, taken, $sformatf("the Invalidate Request taken at cycle %0d", taken));
+      read_queue_status(q, status_after);
+      if (status_after[15:0] != status_before[15:0] || !status_after[49])
+        bench_fail($sformatf("Q_STATUS of queue %0d reads %h after the invalidation, %h before it",
+                             q, status_after, status_before));
+      check_queue(q);
+      check_counters();
+    endtask
+
+    // Queue A waits for a buffer translation that the agent holds back, while queue B is
+    // programmed and its programming waits for A's output. Then 32 Invalidate Requests on ITags
+    // 0 to 31, of pages nothing uses, reach the port ahead of the held answer. ats_ready must
+    // stay high, so that the answer is taken, B's programming ends and 32 completions leave.
+    task automatic test_inval_programming();
+      int first_queue;
+      int second_queue;
+      u64 buffer_page;
+      longint sent_before;
+      int completed;
+      int low_cycles;
+      longint first_low;
+      bit watching;
+      int waited;
+      bit held;
+
+      start_bench();
+      latency_min = 100;
+      latency_max = 100;
+      ats_latency_min = 40;
+      ats_latency_max = 40;
+      make_buffer_pool(64'h240_0000, 2, 1);
+      first_queue = 140;
+      second_queue = 141;
+      buffer_page = 64'h240_0100;
+      map_page(buffer_page, 1, 1);
+      setup_queue(first_queue, 256, 0);
+      setup_queue(second_queue, 256, 0);
+      void'(post(first_queue, 4));
+      void'(post(second_queue, 4));
+      wait_quiet(5000, "windows warm");
+
+      // A's next descriptor misses, and its answer is held back
+      for (int i = 0; i < 8; i++)
+        queue_script[first_queue].push_back(buffer_page);
+      void'(post(first_queue, 1));
+      held = 0;
+      waited = 0;
+      while (!held && waited < 3000) begin
+        foreach (ats_wait[i])
+          if (ats_wait[i].address >> 12 == buffer_page) begin
+            ats_wait[i].due = cycle + 1500;
+            held = 1;
+          end
+        cycles(1);
+        waited++;
+      end
+      if (!held)
+        end_test("buffer translation", $sformatf("no Translation Request for buffer page %h in 3,000 cycles", buffer_page));
+
+      // ats_ready watched from here on
+      low_cycles = 0;
+      first_low = -1;
+      watching = 1;
+      fork
+        while (watching) begin
+          @(negedge clk);
+          if (ats_ready !== 1'b1 && watching) begin
+            if (low_cycles == 0) begin
+              first_low = cycle;
+              bench_fail($sformatf("ats_ready low with %0d Invalidate Requests outstanding", model.invals.size()));
+            end
+            low_cycles++;
+          end
+        end
+      join_none
+
+      // B programmed, and 32 Invalidate Requests while its programming waits
+      completed = invals_completed;
+      sent_before = program_sent_cycle;
+      fork
+        setup_queue(second_queue, 256, 'h40);
+        begin
+          for (waited = 0; waited < 3000 && program_sent_cycle == sent_before; waited++)
+            cycles(1);
+          cycles(100);
+          for (int itag = 0; itag < 32; itag++) begin
+            invalidate(itag, (64'h7700_0000 + 64'(2 * itag)) << 12, 0);
+            cycles(rng.range(0, 4));
+          end
+        end
+      join
+
+      waited = 0;
+      while (invals_completed < completed + 32 && waited < 20000) begin
+        cycles(1);
+        waited++;
+      end
+      watching = 0;
+      if (low_cycles != 0)
+        bench_fail($sformatf("ats_ready was low for %0d cycles, first at cycle %0d", low_cycles, first_low));
+      if (!answer_taken.exists(buffer_page))
+        bench_fail($sformatf("the Translation Completion for buffer page %h was not taken", buffer_page));
+      if (invals_completed < completed + 32)
+        end_test("invalidations", $sformatf("%0d of 32 Invalidation Completions in 20,000 cycles",
+                                            invals_completed - completed));
+      void'(post(second_queue, 8));
+      void'(post(first_queue, 8));
+      wait_quiet(10000, "after the invalidations");
+      check_queue(first_queue);
+      check_queue(second_queue);
+      check_counters();
+    endtask
+
+    // Ten queues each have a read held at the link that ends in an error beat, and the link
+    // returns those beats one a cycle, then 2 or 3 cycles apart, then interleaved at random,
+    // among the beats of four busy queues. Each errored queue must stop at its beat, send no
+    // read after it, deliver its first read alone and ignore later doorbells, while the busy
+    // queues go on.
+    task automatic test_error_burst();
+      int queues[10] = '{170, 171, 172, 173, 174, 176, 179, 181, 186, 187};
+      int busy_queues[4] = '{190, 191, 196, 203};
+      int gaps[4] = '{1, 2, 3, 1};
+      link_plan error_plans[10];
+      dpe_ring rings[10];
+      bit [63:0] status;
+      longint release_cycle;
+      longint first_beat;
+      longint last_beat;
+
+      start_bench();
+      make_buffer_pool(64'h250_0000, 16, 1);
+      foreach (busy_queues[i])
+        setup_queue(busy_queues[i], 1024, 'h10 * i);
+      auto_chunk = 8;
+      auto_depth = 32;
+
+      foreach (gaps[round]) begin
+        latency_min = 100;
+        latency_max = 300;
+        interleave = round == 3;
+        foreach (queues[i]) begin
+          setup_queue(queues[i], 256, 'h10 * i);
+          rings[i] = model.current[queues[i]];
+        end
+        foreach (busy_queues[i])
+          auto_post[busy_queues[i]] = 1;
+        cycles(400);
+
+        // the read of positions 16 to 31 of each queue waits at the link
+        read_log.delete();
+        log_reads = 1;
+        foreach (queues[i]) begin
+          error_plans[i] = add_plan(queues[i], 16, 0, 1, 0, 1);
+          void'(post(queues[i], 48));
+        end
+        foreach (queues[i])
+          wait_plan(error_plans[i], 3000, $sformatf("round %0d: errored read of queue %0d", round, queues[i]));
+
+        // released while the reads around them are still at the link
+        cycles(20);
+        release_cycle = cycle;
+        foreach (queues[i]) begin
+          error_plans[i].matched.hold = 0;
+          if (gaps[round] == 1)
+            error_plans[i].matched.ready = release_cycle - 1000 + i;
+          else
+            error_plans[i].matched.ready = release_cycle + 1 + gaps[round] * i;
+        end
+        foreach (queues[i])
+          wait_error_beat(error_plans[i], 2000, $sformatf("round %0d: error beat of queue %0d", round, queues[i]));
+        first_beat = error_plans[0].matched.error_taken;
+        last_beat = first_beat;
+        foreach (queues[i]) begin
+          if (error_plans[i].matched.error_taken < first_beat)
+            first_beat = error_plans[i].matched.error_taken;
+          if (error_plans[i].matched.error_taken > last_beat)
+            last_beat = error_plans[i].matched.error_taken;
+        end
+        $display("error_burst round %0d: 10 error beats from cycle %0d to %0d", round, first_beat, last_beat);
+
+        // every stop shows at once, and later doorbells are ignored
+        foreach (queues[i]) begin
+          read_queue_status(queues[i], status);
+          if (!status[49])
+            bench_fail($sformatf("round %0d: Q_STATUS of queue %0d reads %h after its error beat at cycle %0d, not stopped",
+                                 round, queues[i], status, error_plans[i].matched.error_taken));
+        end
+        foreach (queues[i])
+          void'(post(queues[i], 32));
+        cycles(1500);
+        auto_post.delete();
+        wait_quiet(20000, $sformatf("round %0d: after the error beats", round));
+        log_reads = 0;
+
+        foreach (queues[i]) begin
+          check_reads_after(rings[i], error_plans[i].matched.error_taken + STOP_SLACK,
+                            $sformatf("round %0d: its error beat at cycle %0d", round, error_plans[i].matched.error_taken));
+          if (rings[i].delivered != 16)
+            bench_fail($sformatf("round %0d: queue %0d delivered %0d descriptors, 16 expected ahead of its errored read",
+                                 round, queues[i], rings[i].delivered));
+          check_queue(queues[i]);
+        end
+        foreach (busy_queues[i])
+          check_queue(busy_queues[i]);
+      end
+      check_counters();
+    endtask
+
+    // Queue 210 has four reads of its old ring held at the link, each to end in an error beat,
+    // and three other queues one such read each. Queue 210 is programmed again, and the seven
+    // beats leave at a sweep of offsets from the Q_CTRL flit, one cycle a round. Queue 210's
+    // beats come one a cycle after the others', two cycles apart between the others', or one a
+    // cycle ahead of them, so that stops are on their way to the context when the programming
+    // starts. After the response the new ring must deliver and not read as stopped, and the
+    // other queues must stop.
+    task automatic test_error_program();
+      int q;
+      int others[3] = '{211, 214, 219};
+      int positions[4] = '{0, 16, 32, 48};
+      int first_offset;
+      int last_offset;
+      int offset;
+      int pattern;
+      int waited;
+      link_plan old_plans[4];
+      link_plan other_plans[3];
+      longint pushed;
+      longint sent_before;
+      longint beats[7];
+      longint earliest;
+      longint latest;
+      dpe_ring ring;
+      bit [63:0] status;
+      bit done;
+      string where;
+
+      start_bench();
+      make_buffer_pool(64'h260_0000, 8, 1);
+      q = 210;
+      first_offset = -20;
+      last_offset = 60;
+      earliest = 0;
+      latest = 0;
+      for (int round = 0; round <= last_offset - first_offset; round++) begin
+        offset = first_offset + round;
+        pattern = round % 3;
+        where = $sformatf("offset %0d", offset);
+        latency_min = 60;
+        latency_max = 60;
+        setup_queue(q, 256, 0);
+        foreach (others[i])
+          setup_queue(others[i], 256, 'h10 * i);
+
+        // every read of the old ring and one read of each other queue wait at the link
+        foreach (positions[i])
+          old_plans[i] = add_plan(q, positions[i], 0, 1, 0, 1);
+        foreach (others[i])
+          other_plans[i] = add_plan(others[i], 0, 0, 1, 0, 1);
+        void'(post(q, 64));
+        foreach (others[i])
+          void'(post(others[i], 16));
+        foreach (old_plans[i])
+          wait_plan(old_plans[i], 3000, {where, ": old read held"});
+        foreach (other_plans[i])
+          wait_plan(other_plans[i], 3000, {where, ": other read held"});
+
+        // The Q_CTRL flit is kept back for ten ring cycles once queued, so that beats can be
+        // timed ahead of it as well as after it.
+        sent_before = program_sent_cycle;
+        fork
+          program_queue(q, 256, 'h40, 1, done);
+          begin
+            while (!(ring_tx.size() != 0 && ring_tx[0].action == ACTION_PROGRAM) && program_sent_cycle == sent_before)
+              cycles(1);
+            ring_gap = 10;
+            pushed = cycle;
+            for (int i = 0; i < 7; i++) begin
+              link_read read;
+              longint due;
+              case (pattern)
+                0: due = i < 4 ? i : i - 7;
+                1: due = i < 4 ? 2 * i : 2 * i - 7;
+                default: due = i;
+              endcase
+              read = i < 4 ? old_plans[i].matched : other_plans[i - 4].matched;
+              read.hold = 0;
+              read.ready = pushed + 42 + offset + due;
+            end
+          end
+        join
+        if (!done)
+          end_test({where, ": programming"}, "no response to the Q_CTRL write");
+
+        foreach (old_plans[i])
+          wait_error_beat(old_plans[i], 2000, {where, ": old error beat"});
+        foreach (other_plans[i])
+          wait_error_beat(other_plans[i], 2000, {where, ": other error beat"});
+        foreach (old_plans[i])
+          beats[i] = old_plans[i].matched.error_taken - program_sent_cycle;
+        foreach (other_plans[i])
+          beats[4 + i] = other_plans[i].matched.error_taken - program_sent_cycle;
+        if (round == 0 || beats[0] < earliest)
+          earliest = beats[0];
+        if (round == 0 || beats[0] > latest)
+          latest = beats[0];
+        if ($test$plusargs("trace"))
+          $display("error_program: %s pattern %0d, Q_CTRL flit at cycle %0d, beats at %0d %0d %0d %0d, others %0d %0d %0d",
+                   where, pattern, program_sent_cycle, beats[0], beats[1], beats[2], beats[3], beats[4], beats[5], beats[6]);
+
+        // the new ring runs, whatever its old reads returned
+        ring = model.current[q];
+        void'(post(q, 64));
+        waited = 0;
+        while (ring.delivered < 64 && waited < 3000) begin
+          cycles(1);
+          waited++;
+        end
+        read_queue_status(q, status);
+        if (ring.delivered < 64 || status[49]) begin
+          bench_fail($sformatf("%s: queue %0d delivered %0d of 64 descriptors of its new ring, Q_STATUS %h, old error beats at %0d %0d %0d %0d cycles from the Q_CTRL flit",
+                               where, q, ring.delivered, status, beats[0], beats[1], beats[2], beats[3]));
+          setup_queue(q, 256, 0);
+        end
+        wait_quiet(5000, {where, ": after the programming"});
+        check_queue(q);
+        foreach (others[i])
+          check_queue(others[i]);
+      end
+      $display("error_program: the first old error beat came %0d to %0d cycles after the Q_CTRL flit", earliest, latest);
+      check_counters();
+    endtask
