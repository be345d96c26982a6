--- a/tb/README.rst
+++ b/tb/README.rst
@@ -214,7 +214,7 @@
    * - ``+test=rings``
      - Rings of 600 and 1,000 entries, page aligned and at page offset 0xF80,
        for two and a half laps (R4).
-   * - ``+test=neighbours,sweep,pick_share,pick_staging_full,pick_order``
+   * - ``+test=neighbours,sweep,pick_share,pick_staging_full,pick_order,pick_table_full,pick_output_full``
      - Doorbells to the four queues of one shadow word in consecutive cycles, and
        two doorbells for one queue back to back (R12, P1), then traffic with a
        stray beat. Then ``sweep`` programs four queues in each 32-queue word of
@@ -230,7 +230,15 @@
        pick, so each read must also be of the next of these queues after the
        previous read's queue, wrapping at the highest. ``pick_order`` checks
        that order with all 512 queues kept full in the same way, and then with
-       lanes 0, 1, 2 and 31 and four others of every 32-queue word.
+       lanes 0, 1, 2 and 31 and four others of every 32-queue word. Then
+       ``pick_table_full`` holds eight window translations at the link, so the
+       request table is full when a cold queue is picked, and then rings six
+       more cold queues above and below it. As the held answers are released one
+       at a time, the freed entries must go to that queue's window request first
+       and then to the others in queue order after it, in four rounds.
+       ``pick_output_full`` keeps eight queues with valid windows full while
+       ``req_ready`` rises for one cycle in 20 or in 33, or in 4% of cycles at
+       random, and their reads must still leave in queue order.
    * - ``+test=bunched``
      - Latencies falling from 500 to 368 cycles so that first beats arrive four
        cycles apart (S4), measured over 16,384 cycles and printed as
--- a/tb/dpe_tb_tests.svh
+++ b/tb/dpe_tb_tests.svh
@@ -2131,6 +2131,8 @@
         "pick_share": test_pick_share();
         "pick_staging_full": test_pick_staging_full();
         "pick_order": test_pick_order();
+        "pick_table_full": test_pick_table_full();
+        "pick_output_full": test_pick_output_full();
         default: bench_fail($sformatf("no test named %s", name));
       endcase
     endtask
--- a/tb/dpe_tb_tests_pick.svh
+++ b/tb/dpe_tb_tests_pick.svh
@@ -363,3 +363,182 @@
       check_register(16'(REG_STATUS));
       check_counters();
     endtask
+
+    // --------------------------------------------------------- picks that find no room
+
+    // The first Translation Request that reaches the link for a page not waiting there before
+    task automatic next_translation(input bit known[u64], input string step, output u64 page);
+      bit found;
+      found = 0;
+      for (int waited = 0; waited < 2000 && !found; waited++) begin
+        cycles(1);
+        foreach (ats_wait[i])
+          if (!found && !known.exists(ats_wait[i].address >> 12)) begin
+            page = ats_wait[i].address >> 12;
+            found = 1;
+          end
+      end
+      if (!found)
+        end_test(step, "no Translation Request in 2,000 cycles after a table entry was freed");
+    endtask
+
+    // Eight window translations are held at the link, so the table is full when the target's
+    // pick misses. The other cold queues are rung only after that pick, and then the held answers
+    // are released one at a time. Each freed entry must go to the oldest pick that waits for one,
+    // the target first and then the others in queue order after it.
+    task automatic table_full_round(input int holders[8], input int target, input int others[], input string step);
+      int owner[u64];
+      int expected[$];
+      int sorted[$];
+      bit known[u64];
+      u64 page;
+
+      foreach (holders[i])
+        setup_queue(holders[i], 256, 0);
+      setup_queue(target, 256, 0);
+      foreach (others[i])
+        setup_queue(others[i], 256, 0);
+      owner[ring_page(target, 0)] = target;
+      foreach (others[i])
+        owner[ring_page(others[i], 0)] = others[i];
+
+      // the table full, then the target alone, then the others
+      ats_latency_min = 100000;
+      ats_latency_max = 100000;
+      foreach (holders[i])
+        void'(post(holders[i], 4));
+      wait_translations(8, {step, ": table full"});
+      void'(post(target, 4));
+      cycles(100);
+      foreach (others[i])
+        void'(post(others[i], 4));
+      cycles(100);
+      if (ats_wait.size() != 8)
+        bench_fail($sformatf("%s: %0d Translation Requests at the link with the table full, expected 8", step,
+                             ats_wait.size()));
+
+      // the target, then the others in queue order after it
+      foreach (others[i])
+        sorted.push_back(others[i]);
+      sorted.sort();
+      expected.push_back(target);
+      foreach (sorted[i])
+        if (sorted[i] > target)
+          expected.push_back(sorted[i]);
+      foreach (sorted[i])
+        if (sorted[i] < target)
+          expected.push_back(sorted[i]);
+
+      for (int i = 0; i < 3; i++) begin
+        known.delete();
+        foreach (ats_wait[k])
+          known[ats_wait[k].address >> 12] = 1;
+        release_answer(ring_page(holders[i], 0), cycle + 1);
+        next_translation(known, $sformatf("%s: entry %0d freed", step, i), page);
+        if (!owner.exists(page))
+          bench_fail($sformatf("%s: Translation Request for page %h, which is no ring page of a waiting queue",
+                               step, page));
+        else if (owner[page] != expected[i])
+          bench_fail($sformatf("%s: table entry %0d freed went to queue %0d, expected queue %0d, the oldest pick waiting for one",
+                               step, i + 1, owner[page], expected[i]));
+      end
+
+      ats_latency_min = 20;
+      ats_latency_max = 20;
+      release_answers(cycle + 1);
+      wait_quiet(5000, {step, " drain"});
+      check_queue(target);
+    endtask
+
+    task automatic test_pick_table_full();
+      int warm[1] = '{12};
+      int holders[8];
+      int first[6] = '{150, 170, 190, 210, 230, 250};
+      int second[6] = '{33, 35, 39, 41, 300, 400};
+      int third[6] = '{5, 6, 470, 490, 510, 511};
+      int fourth[6] = '{1, 2, 4, 64, 65, 508};
+
+      start_bench();
+      latency_min = 40;
+      latency_max = 40;
+      make_buffer_pool(64'h1f0_0000, 2, 1);
+      setup_queue(12, 256, 0);
+      warm_cache(warm, 8);
+
+      foreach (holders[i])
+        holders[i] = 16 + i;
+      table_full_round(holders, 200, first, "target_200");
+      foreach (holders[i])
+        holders[i] = 24 + i;
+      table_full_round(holders, 37, second, "target_37");
+      foreach (holders[i])
+        holders[i] = 260 + 2 * i;
+      table_full_round(holders, 480, third, "target_480");
+      foreach (holders[i])
+        holders[i] = 261 + 2 * i;
+      table_full_round(holders, 3, fourth, "target_3");
+      check_queue(12);
+      check_register(16'(REG_STATUS));
+      check_counters();
+    endtask
+
+    // One request taken every period cycles
+    task automatic pulse_requests(input int length, input int period);
+      for (int waited = 0; waited < length; waited += period) begin
+        req_hold = 0;
+        cycles(1);
+        req_hold = 1;
+        cycles(period - 1);
+      end
+      req_hold = 0;
+    endtask
+
+    // Queues with valid windows kept full while the request port takes a read now and then.
+    // Picks that find both request slots taken must keep their turn, so the reads still leave
+    // in queue order.
+    task automatic output_full_round(input int queues[], input int period, input int drop_percent,
+                                     input string step);
+      int dry_mark[int];
+      int dry_count;
+      feed_queues(queues, 192);
+      cycles(500);
+
+      // port held with both slots taken, then let through in pulses or random cycles
+      req_hold = 1;
+      cycles(200);
+      if (period > 0) begin
+        fork
+          log_picks(queues, 2000, dry_mark, dry_count);
+          pulse_requests(2000, period);
+        join
+      end else begin
+        req_hold = 0;
+        req_drop_percent = drop_percent;
+        log_picks(queues, 2000, dry_mark, dry_count);
+        req_drop_percent = 0;
+      end
+      check_order(queues, step);
+      if (dry_count != 0)
+        bench_fail($sformatf("%s: a queue had nothing to fetch in %0d queue-cycles, so the order is not measured",
+                             step, dry_count));
+      stop_traffic(20000, {step, " drain"});
+      foreach (queues[i])
+        check_queue(queues[i]);
+    endtask
+
+    task automatic test_pick_output_full();
+      int queues[8] = '{9, 10, 77, 78, 200, 333, 334, 500};
+
+      start_bench();
+      latency_min = 100;
+      latency_max = 100;
+      make_buffer_pool(64'he0_0000, 16, 1);
+      foreach (queues[i])
+        setup_queue(queues[i], 256, 0);
+      warm_cache(queues, 16);
+      output_full_round(queues, 20, 0, "pulse_20");
+      output_full_round(queues, 33, 0, "pulse_33");
+      output_full_round(queues, 0, 96, "random_ready");
+      check_register(16'(REG_STATUS));
+      check_counters();
+    endtask
