diff --git a/model/mpatx_model_pkg.sv b/model/mpatx_model_pkg.sv
index 284cca5..c0aff8a 100644
--- a/model/mpatx_model_pkg.sv
+++ b/model/mpatx_model_pkg.sv
@@ -173,7 +173,7 @@ package mpatx_model_pkg;
   endfunction
 
   function automatic logic [31:0] version_word();
-    return {16'h4D50, 8'h01, 8'(insert_slots)};
+    return {16'h4D50, 8'h02, 8'(insert_slots)};
   endfunction
 
   // Reset of the clk domain
@@ -291,6 +291,7 @@ package mpatx_model_pkg;
   function automatic expected_packet resend(logic [9:0] conn, int len, logic [1:0] slot, logic [15:0] tag,
                                             int cycle);
     expected_packet packet;
+    context_t c;
     int found;
 
     found = -1;
@@ -303,6 +304,18 @@ package mpatx_model_pkg;
           ambiguous_count++;
       end
 
+    // Drop a resend while transmission is disabled, ahead of the match, and free the entry it matches
+    c = contexts[conn];
+    if (!c.enable || !reg_control[0]) begin
+      if (found >= 0)
+        rtx_queue.delete(found);
+      drop_count++;
+      if (reg_control[1])
+        void'(add_response(EV_SEGMENT_DROPPED, ST_DISABLED, 8'h00, 64'h0, conn, 2'h0, 16'h0, CLASS_CONTEXT,
+                           cycle, $sformatf("disabled resend conn %0d slot %0d tag %0d", conn, slot, tag)));
+      return null;
+    end
+
     if (found < 0) begin
       drop_count++;
       rtx_error_count++;
