--- a/rtl/dpe.v
+++ b/rtl/dpe.v
@@ -630,6 +630,8 @@
     .window_clear_address  (window_clear_address),
     .fill_valid            (fill_valid),
     .fill_bank             (fill_queue[0]),
+    .fill_slot             (fill_slot),
+    .fill_word             (fill_queue[8:1]),
     .inv_qstale_valid0     (inv_qstale_valid0),
     .inv_qstale_queue0     (inv_qstale_queue0),
     .inv_qstale_valid1     (inv_qstale_valid1),
--- a/rtl/dpe_inval.v
+++ b/rtl/dpe_inval.v
@@ -63,6 +63,8 @@
   output reg [7:0]   window_clear_address,
   input              fill_valid,
   input              fill_bank,
+  input              fill_slot,
+  input      [7:0]   fill_word,
 
   // queue effects
   output reg         inv_qstale_valid0,
@@ -270,8 +272,19 @@
   wire      fill_here  = fill_valid & (fill_bank == purge_bank);
   wire      purge_clear = (state == PROGRAM) & purge_left & ~fill_here;
 
-  assign window_clear = walk_clear | {purge_clear & purge_bank, purge_clear & purge_bank,
-                                      purge_clear & ~purge_bank, purge_clear & ~purge_bank};
+  // A fill of the walked word in the two cycles after its read is newer than the data that the
+  // compare saw, so the clear of that one bank is dropped. The other slot is still cleared.
+  wire [3:0] fill_banks = fill_valid ? 4'b0001 << {fill_bank, fill_slot} : 4'b0000;
+  reg  [3:0] fill_seen;
+  reg  [3:0] fill_guard;
+
+  always @(posedge clk) begin
+    fill_seen  <= (valid1 & (fill_word == address1)) ? fill_banks : 4'b0000;
+    fill_guard <= valid2 ? fill_seen | ((fill_word == address2) ? fill_banks : 4'b0000) : 4'b0000;
+  end
+
+  assign window_clear = (walk_clear & ~fill_guard) | {purge_clear & purge_bank, purge_clear & purge_bank,
+                                                      purge_clear & ~purge_bank, purge_clear & ~purge_bank};
 
   // walk writes and their effects, all from registers
   always @(posedge clk) begin
