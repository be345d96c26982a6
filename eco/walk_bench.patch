--- a/tb/README.rst
+++ b/tb/README.rst
@@ -244,7 +244,7 @@
        cycles apart (S4), measured over 16,384 cycles and printed as
        ``FIGURE bunched_descriptors_per_cycle``. Then random latency with
        interleaved beats.
-   * - ``+test=inval,unaffected,unaffected_held,window_kept,walk_fill``
+   * - ``+test=inval,unaffected,unaffected_held,window_kept,walk_fill,walk_upper``
      - Invalidation of page 0 after the fetch crossed into page 1 with a read of
        page 0 held in flight (R2), of a queue whose block is half delivered (R3),
        a window fill and a cache fill each followed at once by its invalidation
@@ -281,7 +281,12 @@
        second sweep answers page 2 before the take and times the fill of queue
        12's page 1 instead, which lies in another word but in the bank of queue
        8's page 1. That fill must survive too, and page 1 must still be asked
-       for again.
+       for again. Then ``walk_upper`` pairs queues 6 and 262, and 255 and 511,
+       whose context addresses differ only in the top bit. Both queues of a pair
+       read their ring page 0, and an Invalidate Request moves the upper queue's
+       page 0 and then the lower queue's. The moved queue must ask for its page
+       again once and read it through the new translation, and the other queue
+       may ask for neither of its pages again.
    * - ``+test=invq,window_stale,inval_programming``
      - 32 Invalidate Requests outstanding while the first waits for a held stale
        read, checking that all are taken, ``STATUS``, and the order of the 32
--- a/tb/dpe_tb_tests.svh
+++ b/tb/dpe_tb_tests.svh
@@ -2083,6 +2083,72 @@
       check_counters();
     endtask
 
+    // ------------------------------------------------ the walk over the upper queues
+
+    // Queues 6 and 262 share the low eight bits of their context address, as do 255 and 511.
+    // Both queues of a pair read their first ring page, and then an Invalidate Request moves
+    // one queue's page 0, first the upper queue's and then the lower one's. The moved queue
+    // must ask for its page again and read through the new translation, and the other queue
+    // must keep both its windows.
+    task automatic test_walk_upper();
+      int lower[2] = '{6, 255};
+      int upper[2] = '{262, 511};
+
+      start_bench();
+      latency_min = 40;
+      latency_max = 40;
+      ats_latency_min = 20;
+      ats_latency_max = 20;
+      make_buffer_pool(64'h280_0000, 4, 1);
+      foreach (lower[i]) begin
+        int queues[2];
+        queues = '{upper[i], lower[i]};
+        setup_queue(lower[i], 1024, 0);
+        setup_queue(upper[i], 1024, 0);
+        void'(post(lower[i], 64));
+        void'(post(upper[i], 64));
+        wait_quiet(5000, $sformatf("queues %0d and %0d", lower[i], upper[i]));
+
+        foreach (queues[j]) begin
+          string step;
+          int moved;
+          int kept;
+          u64 pages[4];
+          int counts[4];
+          int taken_before;
+          longint take;
+          moved = queues[j];
+          kept = queues[1 - j];
+          step = $sformatf("queue %0d moved beside queue %0d", moved, kept);
+          pages = '{ring_page(moved, 0), ring_page(moved, 256), ring_page(kept, 0), ring_page(kept, 256)};
+          foreach (pages[k])
+            counts[k] = requests_of(pages[k]);
+
+          taken_before = invals_taken;
+          invalidate(nonzero_itag(), pages[0] << 12, 0, 1);
+          wait_inval_taken(taken_before, step);
+          take = inval_take_cycle;
+          wait_invals(5000, step);
+          void'(post(moved, 64));
+          void'(post(kept, 64));
+          wait_quiet(8000, step);
+
+          if (requests_of(pages[0]) != counts[0] + 1)
+            bench_fail($sformatf("%s: its page 0, in the range, was asked for %0d more times, expected 1",
+                                 step, requests_of(pages[0]) - counts[0]));
+          for (int k = 1; k < 4; k++)
+            if (requests_of(pages[k]) != counts[k])
+              bench_fail($sformatf("%s: page %h of queue %0d, outside the range, was asked for %0d more times",
+                                   step, pages[k], k == 1 ? moved : kept, requests_of(pages[k]) - counts[k]));
+          if (!phys_read_last.exists(pt_phys[pages[0]]) || phys_read_last[pt_phys[pages[0]]] < take)
+            bench_fail($sformatf("%s: page 0 was not read through its new translation", step));
+        end
+        check_queue(lower[i]);
+        check_queue(upper[i]);
+      end
+      check_counters();
+    endtask
+
     `include "dpe_tb_tests_stop.svh"
     `include "dpe_tb_tests_pick.svh"
 
@@ -2133,6 +2199,7 @@
         "pick_order": test_pick_order();
         "pick_table_full": test_pick_table_full();
         "pick_output_full": test_pick_output_full();
+        "walk_upper": test_walk_upper();
         default: bench_fail($sformatf("no test named %s", name));
       endcase
     endtask
