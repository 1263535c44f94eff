--- a/rtl/csr_extractor.v
+++ b/rtl/csr_extractor.v
@@ -90,7 +90,10 @@
     // The Doppler reader is always waited for. The output reader and the
     // sending of the previous path list are waited for only until the latest
     // start, so that a stall that ends late in a period costs no path beat.
-    wire        go             = loaded & ~running & dop_ok & ((rdr_ok & ~path_valid) | latest_start);
+    // The wait is on list_busy, since path_valid drops for one cycle while a
+    // waiting list is promoted.
+    wire        list_busy;
+    wire        go             = loaded & ~running & dop_ok & ((rdr_ok & ~list_busy) | latest_start);
 
     assign ext_half    = ext_snap[0];
     assign trk_snap    = ext_snap;
@@ -795,7 +798,8 @@
         .path_data      (path_data),
         .path_last      (path_last),
         .path_take      (path_take),
-        .cut_event      (list_cut)
+        .cut_event      (list_cut),
+        .list_busy      (list_busy)
     );
 
     reg extract_cut;
--- a/rtl/csr_path_list.v
+++ b/rtl/csr_path_list.v
@@ -24,7 +24,8 @@
     output wire [63:0] path_data,
     output wire        path_last,
     input  wire        path_take,
-    output reg         cut_event
+    output reg         cut_event,
+    output wire        list_busy
 );
 
     // ------------------------------------------------------------------------
@@ -206,6 +207,7 @@
     wire        beat_used  = used & ~cut_pending;
 
     assign path_valid = busy;
+    assign list_busy  = busy | queued;
     assign path_last  = cut_pending | last_beat;
     assign path_data  = {beat_value, beat_bin, index, beat_used, ext_cut, cut_pending, beat_power};
 
--- a/rtl/csr_snap_reader.v
+++ b/rtl/csr_snap_reader.v
@@ -167,10 +167,21 @@
 
     // A record is overdue once extraction has started on its snapshot. It
     // then ends with one status beat, and every queued beat is dropped.
+    // After a stall of four periods or more its context holds a newer
+    // snapshot, and the status is rebuilt. The mark error is sticky from
+    // reset, so it is set for every record from the first one that ends
+    // with it, clean is 0 only for the first record after reset, and q is
+    // n modulo 16.
+    reg         mark_seen;
+    reg  [15:0] mark_number;
+    reg         out_marked;
+    reg         out_first;
+
     wire [1:0]  out_slot   = out_number[1:0];
     wire        out_known  = ctx_valid[out_slot] & (ctx_number[16*out_slot +: 16] == out_number);
-    wire [31:0] cut_status = {out_number, 1'b1, out_known & ctx_mark[out_slot], out_known & ctx_clean[out_slot],
-                              9'd0, out_known ? ctx_q[4*out_slot +: 4] : 4'd0};
+    wire        out_mark   = out_marked | (mark_seen & (out_number == mark_number));
+    wire [31:0] cut_status = out_known ? {out_number, 1'b1, ctx_mark[out_slot], ctx_clean[out_slot], 9'd0, ctx_q[4*out_slot +: 4]} :
+                                         {out_number, 1'b1, out_mark, ~out_first, 9'd0, out_number[3:0]};
     wire [15:0] overdue_by = deadline_number - out_number;
 
     assign cut_mode = out_on & deadline_any & (overdue_by < 16'h8000);
@@ -244,6 +255,10 @@
             rdr_done        <= 1'b0;
             rdr_done_snap   <= 16'd0;
             cut_event       <= 1'b0;
+            mark_seen       <= 1'b0;
+            mark_number     <= 16'd0;
+            out_marked      <= 1'b0;
+            out_first       <= 1'b1;
         end else begin
             rdr_done  <= 1'b0;
             cut_event <= cut_start;
@@ -294,7 +309,15 @@
                 rdr_done      <= 1'b1;
                 rdr_done_snap <= out_number;
                 out_number    <= out_number + 16'd1;
+                out_first     <= 1'b0;
+            end
+
+            // first record that ends with a mark error
+            if (wr_done && wr_mark_err && !mark_seen) begin
+                mark_seen   <= 1'b1;
+                mark_number <= wr_period;
             end
+            out_marked <= out_mark;
         end
     end
 
