--- a/rtl/csr_path_list.v
+++ b/rtl/csr_path_list.v
@@ -66,70 +66,119 @@
     // ------------------------------------------------------------------------
     reg       sending;
     reg       cut_pending;
+    reg       armed;
     reg [5:0] index;
     reg [5:0] paths;
     reg [5:0] count;
     reg       ext_cut;
 
-    // A record that finishes while a cut beat still waits is queued behind it
+    // A record that finishes while another is still being sent is queued
     reg       queued;
     reg       queued_cut;
+    reg       queued_armed;
     reg [5:0] queued_paths;
     reg [5:0] queued_count;
     reg       queued_ext_cut;
 
-    wire        busy      = sending | cut_pending;
-    wire        start_new = record_start & ~busy;
-    wire        start_old = queued & ~busy;
-    wire        last_beat = (index == paths - 6'd1);
-    wire [54:0] entry     = padded[55*index[4:0] +: 55];
-    wire        used      = index < count;
+    // Waiting records that a newer one replaced, each still owed a cut beat.
+    // A record always waits while this count is above zero, so start_new
+    // needs no term for it.
+    reg [1:0] replaced;
+
+    wire        busy           = sending | cut_pending;
+    wire        replaced_any   = |replaced;
+    wire        start_replaced = ~busy & replaced_any;
+    wire        start_new      = record_start & ~busy & ~queued;
+    wire        start_old      = queued & ~busy & ~replaced_any;
+    wire        replace        = record_start & queued & ~start_old;
+    wire        last_beat      = (index == paths - 6'd1);
+    wire [54:0] entry          = padded[55*index[4:0] +: 55];
+    wire        used           = index < count;
+
+    // The next extraction's start only arms a record, which is then cut by
+    // the first write of an entry that holds one of its paths and has not
+    // gone out. The value write of an entry always follows that write, and
+    // a beat taken in the same cycle still carries the old entry.
+    wire [5:0]  write_index      = {1'b0, meta_index};
+    wire [5:0]  unsent           = path_take ? index + 6'd1 : index;
+    wire        overwrite        = sending & armed & meta_write & (write_index >= unsent) & (write_index < count);
+    wire        queued_overwrite = queued & queued_armed & meta_write & (write_index < queued_count);
+    wire        queued_lost      = queued_cut | queued_overwrite;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sending        <= 1'b0;
             cut_pending    <= 1'b0;
+            armed          <= 1'b0;
             index          <= 6'd0;
             paths          <= 6'd0;
             count          <= 6'd0;
             ext_cut        <= 1'b0;
             queued         <= 1'b0;
             queued_cut     <= 1'b0;
+            queued_armed   <= 1'b0;
             queued_paths   <= 6'd0;
             queued_count   <= 6'd0;
             queued_ext_cut <= 1'b0;
+            replaced       <= 2'd0;
             cut_event      <= 1'b0;
         end else begin
             cut_event <= 1'b0;
 
-            // queue a record behind a waiting beat
-            if (record_start && busy) begin
+            // queue a record behind a busy sender or a waiting record
+            if (record_start && (busy || queued)) begin
                 queued         <= 1'b1;
                 queued_cut     <= 1'b0;
+                queued_armed   <= 1'b0;
                 queued_paths   <= record_paths;
                 queued_count   <= record_count;
                 queued_ext_cut <= record_ext_cut;
             end else if (start_old) begin
                 queued <= 1'b0;
-            end else if (deadline && queued) begin
+            end else if (queued_overwrite) begin
                 queued_cut <= 1'b1;
+            end else if (deadline && queued) begin
+                queued_armed <= 1'b1;
+            end
+
+            // count replaced records
+            // The count saturates at three, so a fourth replacement before
+            // the sender is free loses its record without a beat.
+            if (replace && !start_replaced && replaced != 2'd3) begin
+                replaced <= replaced + 2'd1;
+            end else if (start_replaced && !replace) begin
+                replaced <= replaced - 2'd1;
             end
 
+            // arm at the next extraction's start
             if (start_new) begin
+                armed <= 1'b0;
+            end else if (start_old) begin
+                armed <= queued_armed | deadline;
+            end else if (deadline) begin
+                armed <= 1'b1;
+            end
+
+            if (start_replaced) begin
+                cut_pending <= 1'b1;
+                index       <= 6'd0;
+                ext_cut     <= 1'b0;
+                cut_event   <= 1'b1;
+            end else if (start_new) begin
                 sending <= 1'b1;
                 index   <= 6'd0;
                 paths   <= record_paths;
                 count   <= record_count;
                 ext_cut <= record_ext_cut;
             end else if (start_old) begin
-                sending     <= ~queued_cut;
-                cut_pending <= queued_cut;
+                sending     <= ~queued_lost;
+                cut_pending <= queued_lost;
                 index       <= 6'd0;
                 paths       <= queued_paths;
                 count       <= queued_count;
                 ext_cut     <= queued_ext_cut;
-                cut_event   <= queued_cut;
-            end else if (sending && deadline && !(path_take && last_beat)) begin
+                cut_event   <= queued_lost;
+            end else if (overwrite) begin
                 sending     <= 1'b0;
                 cut_pending <= 1'b1;
                 cut_event   <= 1'b1;
