--- a/rtl/mpatx_context_banks.sv
+++ b/rtl/mpatx_context_banks.sv
@@ -196,7 +196,7 @@
   assign in_discard = in_cfg & (in_opcode == OP_DISCARD);
   assign in_bad = in_cfg & ~(in_setup | in_teardown | in_setmss | in_readctx
                              | in_wreg | in_rreg | in_discard);
-  assign in_ctx = in_seg | in_setup | in_teardown | in_setmss | in_readctx;
+  assign in_ctx = in_seg | in_rtx | in_setup | in_teardown | in_setmss | in_readctx;
   assign in_writer = in_seg | in_setup | in_teardown | in_setmss;
 
   // Pipeline state used below, declared early
@@ -722,11 +722,17 @@
   logic op_drop;
   logic drop_event;
   logic resend_miss_event;
+  logic rtx_disabled;
+  logic rtx_miss;
 
   assign disabled = ~selected.enable | ~tx_enable;
   assign oversize = op3_words >= {1'b0, selected.mss[15:2]};
   assign seg_ok = op3_seg & ~disabled & ~oversize;
-  assign op_drop = (op3_seg & ~seg_ok) | (op3_rtx & ~lk_hit);
+  // A resend is judged against the enables ahead of the queue match, and its
+  // entry is freed by the lookup either way
+  assign rtx_disabled = op3_rtx & disabled;
+  assign rtx_miss = op3_rtx & ~disabled & ~lk_hit;
+  assign op_drop = (op3_seg & ~seg_ok) | rtx_disabled | rtx_miss;
   assign drop_first = op3_cfg | op_drop;
   assign drop_beat = beat3_first ? drop_first : packet_drop;
   assign wrote = seg_ok | op3_setup | op3_teardown | op3_setmss;
@@ -808,13 +814,13 @@
       resend_miss_event <= 1'b0;
     end else begin
       drop_event <= op3_valid & op_drop;
-      resend_miss_event <= op3_valid & op3_rtx & ~lk_hit;
+      resend_miss_event <= op3_valid & rtx_miss;
       op4_valid <= op3_valid;
       fr_valid <= beat3_valid & ~drop_beat;
       credit_drop <= beat3_valid & drop_beat;
       rec_wr_valid <= op3_valid & seg_ok;
       rsp_valid <= op3_valid & (op3_cfg | (op3_seg & ~seg_ok & err_rsp_enable)
-                                | (op3_rtx & ~lk_hit));
+                                | (rtx_disabled & err_rsp_enable) | rtx_miss);
     end
   end
 
@@ -855,20 +861,20 @@
     fr_conn <= op3_conn;
     fr_len <= op3_len;
     fr_end_words <= 15'(({1'b0, op3_len} + 17'd9) >> 2);
-    fr_rtx <= op3_rtx;
+    fr_rtx <= op3_rtx & ~disabled;
     fr_slot <= op3_rtx ? op3_slot : selected.slot;
     fr_tag <= op3_rtx ? op3_tag : selected.tag;
     fr_phase <= op3_rtx ? lk_phase : {selected.position, 2'b00};
 
     if (op3_cfg) begin
       rsp_code <= beat3_data[7:0];
-    end else if (op3_seg) begin
+    end else if (op3_seg | disabled) begin
       rsp_code <= EV_SEGMENT_DROPPED;
     end else begin
       rsp_code <= EV_RESEND_UNMATCHED;
     end
 
-    if (op3_seg) begin
+    if (op3_seg | rtx_disabled) begin
       rsp_status <= disabled ? ST_DISABLED : ST_OVERSIZE;
     end else if (op3_rtx) begin
       rsp_status <= ST_NO_RECORD;
--- a/rtl/mpatx_registers.sv
+++ b/rtl/mpatx_registers.sv
@@ -27,7 +27,7 @@
   output logic        err_rsp_enable
 );
 
-  localparam logic [31:0] VERSION = {16'h4D50, 8'h01, 8'(INSERT_SLOTS)};
+  localparam logic [31:0] VERSION = {16'h4D50, 8'h02, 8'(INSERT_SLOTS)};
 
   logic [31:0] fpdu_count;
   logic [31:0] stall_count;
