--- a/rtl/dpe_inval.v
+++ b/rtl/dpe_inval.v
@@ -221,9 +221,15 @@
     end
   end
 
+  // Window fills go on during the walk and win their bank, so a clear that meets a fill in the
+  // same pair of banks may be lost. The walk then goes back and reads that address again.
+  wire clear_lost = fill_valid & (fill_bank ? (walk_clear[2] | walk_clear[3]) : (walk_clear[0] | walk_clear[1]));
+
   always @(posedge clk) begin
     if (state == SETTLE)
       walk_address <= 9'd0;
+    else if (clear_lost)
+      walk_address <= {1'b0, window_clear_address};
     else if (walk_issue)
       walk_address <= walk_address + 9'd1;
     address1   <= walk_address[7:0];
--- a/rtl/dpe_req_arb.v
+++ b/rtl/dpe_req_arb.v
@@ -173,6 +173,9 @@
       np_out <= np_in;
     if (~np_load & np_push)
       np_skid <= np_in;
+    // Kind and tag read 0 from reset on; the address and count keep no reset.
+    if (rst)
+      np_out[74:68] <= 7'd0;
   end
 
   assign req_valid = np_out_valid;
@@ -210,6 +213,8 @@
       p_out <= completion_itag;
     if (~p_load & completion_push)
       p_skid <= completion_itag;
+    if (rst)
+      p_out <= 5'd0;
   end
 
   assign invc_valid = p_out_valid;
@@ -249,9 +254,8 @@
         end else if (purge & ~cache[k] & (queue[k] == purge_queue) & (state[k] == OUT)) begin
           drop[k] <= 1'b1;
         end else if (compare & (state[k] == OUT)) begin
-          // Every window request in flight is asked again, and window requests wait while the
-          // invalidation holds, so no window fill can meet the walk.
-          if (~cache[k] | (((iova[k] ^ compare_page) & ~compare_mask) == 52'd0))
+          // Only a request whose page lies in the range is asked again.
+          if (((iova[k] ^ compare_page) & ~compare_mask) == 52'd0)
             retry[k] <= 1'b1;
         end
       end
