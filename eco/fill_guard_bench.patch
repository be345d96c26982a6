--- a/tb/README.rst
+++ b/tb/README.rst
@@ -210,7 +210,7 @@
        cycles apart (S4), measured over 16,384 cycles and printed as
        ``FIGURE bunched_descriptors_per_cycle``. Then random latency with
        interleaved beats.
-   * - ``+test=inval,unaffected,unaffected_held,window_kept``
+   * - ``+test=inval,unaffected,unaffected_held,window_kept,walk_fill``
      - Invalidation of page 0 after the fetch crossed into page 1 with a read of
        page 0 held in flight (R2), of a queue whose block is half delivered (R3),
        a window fill and a cache fill each followed at once by its invalidation
@@ -233,7 +233,21 @@
        from the take, one cycle apart, so that a fill lands on the walk's clear
        of queue 2's windows, then at 64, 160 and 240 cycles, and once after the
        completion. Neither page may be asked for a second time, and queue 2
-       must read page 1 through its answer.
+       must read page 1 through its answer. Then ``walk_fill`` has queue 8 read
+       its ring pages 0 and 1, whose windows take both slots of its word, with
+       its request for page 2 held at the link, while queue 9, which shares the
+       word, holds windows for its pages 1 and 2. A range of 8 KB holds queue
+       8's pages 0 and 1, and the answer for page 2, whose fill goes to the slot
+       of page 0, is taken 2 to 20 cycles after the Invalidate Request, one
+       offset a round. The fill then lands before the walk reaches the word, in
+       its read, between the read and the clear (offsets 13 and 14, where
+       release 1.1 cleared the fill), in the clear and after it. Page 2 may not
+       be asked for a second time and must be read through its answer, page 1
+       must be asked for again, and queue 9 asks for none of its pages again. A
+       second sweep answers page 2 before the take and times the fill of queue
+       12's page 1 instead, which lies in another word but in the bank of queue
+       8's page 1. That fill must survive too, and page 1 must still be asked
+       for again.
    * - ``+test=invq,window_stale``
      - 32 Invalidate Requests outstanding while the first waits for a held stale
        read, checking that all are taken, ``STATUS``, and the order of the 32
--- a/tb/dpe_tb_tests.svh
+++ b/tb/dpe_tb_tests.svh
@@ -1936,6 +1936,153 @@
       check_counters();
     endtask
 
+    // ------------------------------------------- a window fill against the walk's clear
+
+    // Queue 8 reads its ring pages 0 and 1, whose windows then take both slots of its word, while
+    // its request for page 2 waits at the link. An Invalidate Request covers pages 0 and 1, and
+    // the answer for page 2, whose fill goes to the slot of page 0, is taken at each offset from
+    // the take in turn, so that the fill lands before the walk reads the word, in the read,
+    // between the read and the clear, in the clear and after it. The fill must survive and page 1
+    // must be cleared, so page 2 is asked for once and page 1 a second time. Queue 9 shares the
+    // word with windows outside the range and keeps them. A second sweep has page 2 answered
+    // before the take and lands a fill of queue 12, in another word, in the slot of page 1
+    // instead, which must not keep page 1 either.
+    task automatic test_walk_fill();
+      int first_offset = 2;
+      int last_offset = 20;
+      int target;
+      int neighbour;
+      int other;
+      u64 pages[3];
+      u64 neighbour_pages[3];
+      u64 other_pages[2];
+      u64 held;
+      int taken_before;
+      longint take;
+      bit delivered;
+      bit offset_seen[int];
+
+      start_bench();
+      latency_min = 40;
+      latency_max = 40;
+      ats_latency_min = 20;
+      ats_latency_max = 20;
+      make_buffer_pool(64'h220_0000, 4, 1);
+      target = 8;
+      neighbour = 9;
+      other = 12;
+      setup_queue(10, 256, 0);
+      void'(post(10, 64));
+      wait_quiet(3000, "warm buffer pages");
+
+      for (int sweep = 0; sweep < 2; sweep++)
+        for (int offset = first_offset; offset <= last_offset; offset++) begin
+          string step;
+          bit other_word;
+          other_word = sweep == 1;
+          step = $sformatf("%soffset %0d", other_word ? "queue 12, " : "", offset);
+          setup_queue(target, 1024, 0);
+          setup_queue(neighbour, 1024, 0);
+          foreach (pages[page]) begin
+            pages[page] = ring_page(target, 256 * page);
+            neighbour_pages[page] = ring_page(neighbour, 256 * page);
+          end
+          if (other_word) begin
+            setup_queue(other, 1024, 0);
+            foreach (other_pages[page])
+              other_pages[page] = ring_page(other, 256 * page);
+          end
+
+          // queue 9 ends with windows for its pages 1 and 2, queue 8 with pages 0 and 1 and its
+          // request for page 2 held, or with pages 1 and 2 while queue 12's page 1 is held
+          ats_latency_min = 100000;
+          ats_latency_max = 100000;
+          void'(post(neighbour, 260));
+          void'(post(target, 260));
+          if (other_word)
+            void'(post(other, 8));
+          foreach (pages[page]) begin
+            wait_page_request(neighbour_pages[page], 1, $sformatf("%s: queue 9 page %0d", step, page));
+            release_answer(neighbour_pages[page], cycle + 1);
+            wait_page_request(pages[page], 1, $sformatf("%s: queue 8 page %0d", step, page));
+            if (page < 2 || other_word)
+              release_answer(pages[page], cycle + 1);
+          end
+          held = pages[2];
+          if (other_word) begin
+            wait_page_request(other_pages[0], 1, {step, ": queue 12 page 0"});
+            release_answer(other_pages[0], cycle + 1);
+            wait_page_request(other_pages[1], 1, {step, ": queue 12 page 1"});
+            held = other_pages[1];
+          end
+          ats_latency_min = 20;
+          ats_latency_max = 20;
+          delivered = 0;
+          for (int waited = 0; waited < 3000 && !delivered; waited++) begin
+            cycles(1);
+            delivered = model.current[target].delivered == 260 && model.current[neighbour].delivered == 260
+                        && (!other_word || model.current[other].delivered == 8)
+                        && model.reads.size() == 0 && ats_wait.size() == 1;
+          end
+          if (!delivered)
+            end_test({step, ": delivered"}, "the queues did not deliver what was posted in 3,000 cycles");
+          cycles(20);
+
+          // the range holds queue 8's pages 0 and 1
+          taken_before = invals_taken;
+          invalidate(nonzero_itag(), pages[0] << 12, 1, 1);
+          wait_inval_taken(taken_before, step);
+          take = inval_take_cycle;
+          release_answer(held, take + offset);
+          wait_answer(held, step);
+          wait_invals(5000, step);
+
+          // the queues read on into the pages that they hold
+          void'(post(target, 300));
+          void'(post(neighbour, 300));
+          if (other_word)
+            void'(post(other, 260));
+          wait_quiet(8000, step);
+          if ($test$plusargs("trace"))
+            $display("walk_fill: %s, take at cycle %0d, held answer at cycle %0d, requests of pages 0 to 2: %0d %0d %0d",
+                     step, take, answer_taken[held], requests_of(pages[0]), requests_of(pages[1]), requests_of(pages[2]));
+
+          offset_seen[1000 * sweep + int'(answer_taken[held] - take)] = 1;
+          if (!answer_in_inval[held])
+            bench_fail($sformatf("%s: the held answer was taken after the Invalidation Completion", step));
+          if (requests_of(held) != 1)
+            bench_fail($sformatf("%s: the fill of page %h, taken %0d cycles after the Invalidate Request, did not survive the walk: the page was asked for %0d times",
+                                 step, held, answer_taken[held] - take, requests_of(held)));
+          if (!phys_read_last.exists(pt_phys[held]) || phys_read_last[pt_phys[held]] < answer_taken[held])
+            bench_fail($sformatf("%s: page %h was not read through the held answer", step, held));
+          if (requests_of(pages[1]) != 2)
+            bench_fail($sformatf("%s: queue 8's page 1, in the range, was asked for %0d times, expected 2",
+                                 step, requests_of(pages[1])));
+          if (!phys_read_last.exists(pt_phys[pages[1]]) || phys_read_last[pt_phys[pages[1]]] < take)
+            bench_fail($sformatf("%s: queue 8 did not read page 1 through a translation asked for after the take", step));
+          if (requests_of(pages[0]) != 1)
+            bench_fail($sformatf("%s: queue 8's page 0 was asked for %0d times, expected once", step, requests_of(pages[0])));
+          if (other_word && requests_of(pages[2]) != 1)
+            bench_fail($sformatf("%s: queue 8's page 2, outside the range, was asked for %0d times", step, requests_of(pages[2])));
+          foreach (neighbour_pages[page])
+            if (requests_of(neighbour_pages[page]) != 1)
+              bench_fail($sformatf("%s: queue 9's page %0d, outside the range, was asked for %0d times",
+                                   step, page, requests_of(neighbour_pages[page])));
+          if (other_word && requests_of(other_pages[0]) != 1)
+            bench_fail($sformatf("%s: queue 12's page 0 was asked for %0d times", step, requests_of(other_pages[0])));
+        end
+
+      // The test sees the take a cycle late, so an offset that the release missed is reported.
+      for (int sweep = 0; sweep < 2; sweep++)
+        for (int offset = first_offset; offset <= last_offset; offset++)
+          if (!offset_seen.exists(1000 * sweep + offset))
+            bench_fail($sformatf("sweep %0d: no held answer was taken %0d cycles after the Invalidate Request", sweep, offset));
+      check_queue(target);
+      check_queue(neighbour);
+      check_queue(other);
+      check_counters();
+    endtask
+
     // ------------------------------------------------------------------- dispatch
 
     task automatic run_one_test(input string name);
@@ -1968,6 +2115,7 @@
         "reset_fields": test_reset_fields();
         "window_kept": test_window_kept();
         "window_stale": test_window_stale();
+        "walk_fill": test_walk_fill();
         default: bench_fail($sformatf("no test named %s", name));
       endcase
     endtask
