diff --git a/model/murphi/README.rst b/model/murphi/README.rst
index 2177668..43710e8 100644
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -11,14 +11,17 @@ Message model (``mpatx_messages.m``)
 ------------------------------------
 
 The block is a set of transactions: packets on the segment port (segments,
-resent segments, OP_SETUP, OP_TEARDOWN, OP_DISCARD), commands on the
-retransmit port, a command being processed, record writes waiting in the
+resent segments, OP_SETUP, OP_TEARDOWN, OP_DISCARD and writes of
+CONTROL.tx_enable), commands on the retransmit port, a command being processed, record writes waiting in the
 record buffer and draining per address, the retransmit queue, and a core
 reset followed by the sweep. The two ports are independent, so every
 interleaving of their messages is explored. The engine side checks every
 output against what it sent: each resent FPDU must repeat the slot, tag and
-stream position of an FPDU of the current setup, each drop, refusal and
-reply must carry the right status, and any other message is an error. A
+stream position of an FPDU of the current setup, no FPDU, new or resent,
+may leave while the engine has its connection or transmission disabled, a
+drop must come only then, an unmatched resend only while both are enabled,
+each drop, refusal and reply must carry the right status, and any other
+message is an error. A
 block handler that meets a packet kind it does not expect is an error too.
 
 =========================================  ===================
@@ -40,8 +43,9 @@ resends repeat the original position, and no state but the quiet one is
 stuck (deadlock detection ``stuck``).
 
 Left out: the output port and its back-pressure (outputs reach the engine
-at once), MSS and oversize drops, the CONTROL register and register
-operations, the segment length in the resend match, and the 8-cycle window
+at once), MSS and oversize drops, register operations other than the write
+of CONTROL.tx_enable, CONTROL.err_rsp_enable (every drop is answered), the
+segment length in the resend match, and the 8-cycle window
 between a command and its resend, which becomes "the command has completed
 before the resend is taken".
 
@@ -50,7 +54,9 @@ Pipeline model (``mpatx_context_pipeline.m``)
 
 One rule is one clock cycle. An input op (segment, resent segment, OP_SETUP,
 OP_TEARDOWN or none) enters stage A, and a retransmit command may be offered
-in the same cycle.
+in the same cycle. A resent segment reads its context like the other ops,
+passes it on unchanged and writes nothing back, as in the RTL, so stage A
+counts an op in W as a hit only if that op writes back.
 
 =====  =====  =========================================================================================================================
 Stage  Cycle  Work
@@ -67,7 +73,8 @@ leaves free. The command read takes its record bank unless the record buffer
 is nearly full (at least one entry below full) with a write for that bank
 pending, and it forwards the newest buffered write of its address. Every op
 carries the context that acceptance order gives it, and stage U asserts
-that it sees exactly that. When the pipeline and buffers are empty the SRAM
+that it sees exactly that. For a resent segment this is the enable that
+its check reads. When the pipeline and buffers are empty the SRAM
 words must equal the acceptance-order contexts and records.
 
 ===============  ==================================================
@@ -87,7 +94,8 @@ at its 200 s limit after 4.86 million states, without error. Record contents are
 commands name connection 0 only; connection 1 still fills the record buffer
 and its banks. Resent segments use connection 0 at one fixed position,
 OP_SETUP always sets S to 0, and the retransmit queue is left to the message
-model. Liveness (every command completes, the buffers always drain) was
+model. CONTROL.tx_enable is left out, because it is a register that stage U
+reads in acceptance order without any forwarding. Liveness (every command completes, the buffers always drain) was
 dropped, because rumur's liveness pass took longer than the limit; a
 retransmit read that waits behind writes of its bank under endless traffic
 is therefore not checked.
@@ -97,7 +105,12 @@ Decisions
 
 The models fix the following rules, which the specification takes over.
 
-- Every context op writes back, a dropped segment with its unchanged word.
+- Every context op but a resent segment writes back, a dropped segment with
+  its unchanged word. A resent segment writes nothing back.
+- A resent segment is checked against enable and CONTROL.tx_enable ahead of
+  the queue match, and a dropped resend still frees the entry it matches.
+- An op in stage A counts an op in W as a hit only if that op writes back,
+  because a resend in W leaves no buffer entry for the op behind it.
 - An op in stage A holds its context bank for that cycle even when a hit
   lets it skip the SRAM read.
 - The input stalls when the connections that hold or will hold a
@@ -117,17 +130,18 @@ The models fix the following rules, which the specification takes over.
 Results
 -------
 
-Figures are from ``make model`` with rumur 2025.02.02 at 4 threads.
+Figures are from ``make model`` with rumur 2025.02.02 at 4 threads, on a
+machine shared with layout runs, so the times vary.
 
 ======================  ==========  ===========  =====
 Model                   States      Rules fired  Time
 ======================  ==========  ===========  =====
-mpatx_messages          13,898,774  63,442,990   60 s
-mpatx_context_pipeline  4,090,404   30,554,736   131 s
+mpatx_messages          19,512,284  88,333,568   100 s
+mpatx_context_pipeline  5,578,340   41,614,048   190 s
 ======================  ==========  ===========  =====
 
 With ``RB_SIZE: 1`` and every rule in place the pipeline model also passes,
-with the same 4,090,404 states (137 s), because while writes win the record
+with the same 5,578,340 states (209 s), because while writes win the record
 buffer never holds more than one entry at these sizes.
 
 Rule switches
@@ -147,8 +161,11 @@ messages  V_KEEP_PENDING_COMMAND   configuration cancels the command in processi
 messages  V_NO_REUSE               a repeated command reuses its entry               two equal entries
 messages  V_FORWARD_OLDEST_RECORD  forwarding of the newest buffered record          command reads the older of two pending writes
 messages  V_RESET_KEEPS_RECORDS    reset invalidates records                         command after reset matches a record of before it
+messages  V_RESEND_IGNORES_ENABLE  resends checked against the enables               command after OP_TEARDOWN, then its resend: FPDU of the closed connection
 pipeline  V_FORWARD_OLDER          newest-first select                               segment, OP_SETUP, segment back to back: the third sees the first's result
-pipeline  V_RESEND_MATCH           resent segments excluded from matching            segment, resend, segment: the second segment takes the resend's position
+pipeline  V_RESEND_MATCH           a resend forwards only the context it read        segment, resend, segment: the second segment takes the resend's position
+pipeline  V_RESEND_SRAM_ONLY       a resend takes the newest context                 OP_SETUP and a resend back to back: the resend sees the enable of before
+pipeline  V_HIT_READER_IN_W        an op in W that writes nothing is no hit          resend, then a segment 3 cycles later: the segment has no context at U
 pipeline  V_CONFIG_DIRECT          configuration through the pipeline                buffered write-back of an earlier segment undoes OP_SETUP
 pipeline  V_DRAIN_ON_HIT           stage A holds its bank on a hit                   entry drains in the cycle its reader skips the SRAM, no context at U
 pipeline  V_STALL_BUFFER_ONLY      stall counts write-backs in flight                write buffer overflow
diff --git a/model/murphi/mpatx_context_pipeline.m b/model/murphi/mpatx_context_pipeline.m
index 8d8684b..93712e8 100644
--- a/model/murphi/mpatx_context_pipeline.m
+++ b/model/murphi/mpatx_context_pipeline.m
@@ -19,6 +19,8 @@ const
   V_READ_WINS: 0;
   V_FORWARD_OLDEST_RECORD: 0;
   V_RESET_KEEPS_BUFFERS: 0;
+  V_RESEND_SRAM_ONLY: 0;
+  V_HIT_READER_IN_W: 0;
 
 type
   conn_t: 0..NCONN-1;
@@ -108,14 +110,27 @@ begin
   return op.valid & (op.kind = K_SEGMENT | op.kind = K_SETUP | op.kind = K_TEARDOWN);
 end;
 
+-- A resend reads its context for the enable check and writes nothing back
+function reads(op: op_t): boolean;
+begin
+  return updates(op) | (op.valid & op.kind = K_RESEND);
+end;
+
 function forwards(op: op_t; c: conn_t): boolean;
 begin
-  if V_RESEND_MATCH = 1 then
-    return op.valid & op.kind != K_NONE & op.conn = c;
-  end;
+  return reads(op) & op.conn = c;
+end;
+
+function writes_back(op: op_t; c: conn_t): boolean;
+begin
   return updates(op) & op.conn = c;
 end;
 
+function resend_blind(op: op_t): boolean;
+begin
+  return V_RESEND_SRAM_ONLY = 1 & op.kind = K_RESEND;
+end;
+
 function apply(kind: kind_t; old: context_t): context_t;
 var next: context_t;
 begin
@@ -128,6 +143,7 @@ begin
     next.enable := true;
   case K_TEARDOWN:
     next.enable := false;
+  case K_RESEND:
   else
     error "context update for an op that updates nothing";
   end;
@@ -171,8 +187,8 @@ begin
   for k: conn_t do
     if k = c | wb_holds(k)
        | (V_STALL_BUFFER_ONLY = 0
-          & (forwards(stage_b, k) | forwards(stage_u, k)
-             | forwards(stage_w1, k))) then
+          & (writes_back(stage_b, k) | writes_back(stage_u, k)
+             | writes_back(stage_w1, k))) then
       n := n + 1;
     end;
   end;
@@ -263,30 +279,33 @@ begin
     a.conn := c;
     if kind = K_RESEND then
       a.resend_s := RESEND_S;
-    else
-      a.expect := ghost_context[c];
-      ghost_context[c] := apply(kind, ghost_context[c]);
-      a.read := !(forwards(stage_b, c) | forwards(stage_u, c) | forwards(stage_w1, c)
-                  | wb_holds(c));
-      if a.read then
-        a.sram_data := context_sram[c];
-      end;
-      if a.read | V_DRAIN_ON_HIT = 0 then
-        reserved[bank(c)] := true;
-      end;
-      if V_CONFIG_DIRECT = 1 & kind != K_SEGMENT then
-        context_sram[c] := apply(kind, context_sram[c]);
-        reserved[bank(c)] := true;
-        idle(a);
-      end;
+    end;
+    a.expect := ghost_context[c];
+    ghost_context[c] := apply(kind, ghost_context[c]);
+    -- An op in W that writes nothing back leaves no buffer entry to hit
+    a.read := resend_blind(a)
+              | !(forwards(stage_b, c) | forwards(stage_u, c) | writes_back(stage_w1, c)
+                  | (V_HIT_READER_IN_W = 1 & forwards(stage_w1, c)) | wb_holds(c));
+    if a.read then
+      a.sram_data := context_sram[c];
+    end;
+    if a.read | V_DRAIN_ON_HIT = 0 then
+      reserved[bank(c)] := true;
+    end;
+    if V_CONFIG_DIRECT = 1 & kind != K_SEGMENT & kind != K_RESEND then
+      context_sram[c] := apply(kind, context_sram[c]);
+      reserved[bank(c)] := true;
+      idle(a);
     end;
   end;
 
   -- Register match bits at stage B, one cycle ahead of the update
   next_u := stage_b;
-  if updates(stage_b) then
-    next_u.hit_w1 := forwards(stage_u, stage_b.conn);
-    if forwards(stage_w1, stage_b.conn) then
+  if reads(stage_b) then
+    next_u.hit_w1 := forwards(stage_u, stage_b.conn) & !resend_blind(stage_b);
+    if resend_blind(stage_b) then
+      next_u.hit_buffer := false;
+    elsif forwards(stage_w1, stage_b.conn) then
       next_u.hit_buffer := true;
       next_u.buffer_data := stage_w1.result;
     elsif wb_holds(stage_b.conn) then
@@ -299,7 +318,7 @@ begin
 
   -- Update at stage U: select the newest context, then merge
   next_w1 := stage_u;
-  if updates(stage_u) then
+  if reads(stage_u) then
     if V_FORWARD_OLDER = 1 & stage_u.hit_buffer then
       base := stage_u.buffer_data;
     elsif stage_u.hit_w1 then
@@ -313,15 +332,17 @@ begin
     end;
     assert base = stage_u.expect "context seen out of acceptance order";
     next_w1.result := apply(stage_u.kind, base);
+    if V_RESEND_MATCH = 1 & stage_u.kind = K_RESEND then
+      next_w1.result.s := (stage_u.resend_s + 1) % SPOS;
+      next_w1.result.enable := true;
+    end;
     undefine next_w1.expect;
     undefine next_w1.sram_data;
     undefine next_w1.buffer_data;
     undefine next_w1.hit_w1;
     undefine next_w1.hit_buffer;
     undefine next_w1.read;
-  elsif stage_u.valid & stage_u.kind = K_RESEND then
-    next_w1.result.s := (stage_u.resend_s + 1) % SPOS;
-    next_w1.result.enable := true;
+    undefine next_w1.resend_s;
   end;
 
   -- Drain the write buffer in banks that stage A leaves free
diff --git a/model/murphi/mpatx_messages.m b/model/murphi/mpatx_messages.m
index ae5eda1..f84705d 100644
--- a/model/murphi/mpatx_messages.m
+++ b/model/murphi/mpatx_messages.m
@@ -16,6 +16,7 @@ const
   V_NO_REUSE: 0;
   V_FORWARD_OLDEST_RECORD: 0;
   V_RESET_KEEPS_RECORDS: 0;
+  V_RESEND_IGNORES_ENABLE: 0;
 
 type
   conn_t: 0..NCONN-1;
@@ -26,7 +27,7 @@ type
   rb_index_t: 0..RB_SIZE-1;
   budget_t: 0..BUDGET;
 
-  in_kind_t: enum {IN_SEGMENT, IN_RESEND, IN_SETUP, IN_TEARDOWN, IN_DISCARD};
+  in_kind_t: enum {IN_SEGMENT, IN_RESEND, IN_SETUP, IN_TEARDOWN, IN_DISCARD, IN_CONTROL};
   out_kind_t: enum {OUT_FPDU, OUT_REPLY, OUT_DROPPED, OUT_REFUSED, OUT_UNMATCHED};
   status_t: enum {ST_OK, ST_DISABLED, ST_TAG_MISMATCH, ST_NO_RECORD};
 
@@ -57,6 +58,7 @@ type
     conn: conn_t;
     slot: slot_t;
     tag: tag_t;
+    tx_enable: boolean;
   end;
 
   command_t: record
@@ -76,6 +78,7 @@ type
 var
   -- block
   sweeping: boolean;
+  tx_enable: boolean;
   context: array [conn_t] of context_t;
   record_sram: array [conn_t] of array [slot_t] of record_t;
   record_buffer: array [rb_index_t] of entry_t;
@@ -90,6 +93,7 @@ var
   budget: budget_t;
   fresh: array [conn_t] of boolean;
   enabled: array [conn_t] of boolean;
+  transmitting: boolean;
   sent: array [conn_t] of array [tag_t] of sent_t;
   spec_record: array [conn_t] of array [slot_t] of record_t;
 
@@ -100,12 +104,12 @@ procedure receive(kind: out_kind_t; c: conn_t; slot: slot_t; tag: tag_t; s: pos_
 begin
   switch kind
   case OUT_FPDU:
+    assert enabled[c] & transmitting "FPDU while the engine has transmission disabled";
     if rtx then
       assert sent[c][tag].valid "resent FPDU that this setup never sent";
       assert sent[c][tag].slot = slot "resent FPDU with the wrong slot";
       assert sent[c][tag].s = s "resent FPDU framed at the wrong stream position";
     else
-      assert enabled[c] "FPDU on a connection the engine disabled";
       sent[c][tag].valid := true;
       sent[c][tag].slot := slot;
       sent[c][tag].s := s;
@@ -113,11 +117,14 @@ begin
   case OUT_REPLY:
     assert status = ST_OK "configuration reply with an error status";
   case OUT_DROPPED:
-    assert !enabled[c] & status = ST_DISABLED "segment dropped on an enabled connection";
+    assert !(enabled[c] & transmitting) & status = ST_DISABLED "segment dropped while transmission is enabled";
   case OUT_REFUSED:
     assert status = ST_TAG_MISMATCH | status = ST_NO_RECORD "refusal without a reason";
   case OUT_UNMATCHED:
     assert status = ST_NO_RECORD "unmatched resend with the wrong status";
+    if V_RESEND_IGNORES_ENABLE = 0 then
+      assert enabled[c] & transmitting "unmatched resend while transmission is disabled";
+    end;
   else
     error "engine received a message it does not expect";
   end;
@@ -208,7 +215,15 @@ begin
       end;
     end;
   end;
-  if hit = QUEUE_SIZE then
+  -- Judge the enables ahead of the match, and free a matched entry all the same
+  if V_RESEND_IGNORES_ENABLE = 0 & !(context[m.conn].enable & tx_enable) then
+    if hit < QUEUE_SIZE then
+      undefine queue[hit];
+      queue[hit].valid := false;
+      sort_queue();
+    end;
+    receive(OUT_DROPPED, m.conn, 0, 0, 0, false, ST_DISABLED);
+  elsif hit = QUEUE_SIZE then
     receive(OUT_UNMATCHED, m.conn, m.slot, m.tag, 0, false, ST_NO_RECORD);
   else
     receive(OUT_FPDU, m.conn, queue[hit].slot, queue[hit].tag, queue[hit].s, true, ST_OK);
@@ -221,6 +236,8 @@ end;
 procedure reset_block();
 begin
   sweeping := true;
+  tx_enable := true;
+  transmitting := true;
   for c: conn_t do
     context[c].s := 0;
     context[c].next_tag := 0;
@@ -281,6 +298,20 @@ ruleset c: conn_t do
   end;
 end;
 
+ruleset v: boolean do
+  rule "send control write"
+    budget > 0 & !segment_port.valid
+  ==>
+  begin
+    budget := budget - 1;
+    undefine segment_port;
+    segment_port.valid := true;
+    segment_port.kind := IN_CONTROL;
+    segment_port.conn := 0;
+    segment_port.tx_enable := v;
+  end;
+end;
+
 -- Hold a setup while a command of its connection waits on the command port
 ruleset c: conn_t; t: tag_t do
   rule "send setup"
@@ -365,7 +396,7 @@ begin
   segment_port.valid := false;
   switch m.kind
   case IN_SEGMENT:
-    if context[c].enable then
+    if context[c].enable & tx_enable then
       frame_segment(c);
     else
       receive(OUT_DROPPED, c, 0, 0, 0, false, ST_DISABLED);
@@ -388,6 +419,10 @@ begin
   case IN_DISCARD:
     free_entries(c);
     receive(OUT_REPLY, c, 0, 0, 0, false, ST_OK);
+  case IN_CONTROL:
+    tx_enable := m.tx_enable;
+    transmitting := m.tx_enable;
+    receive(OUT_REPLY, c, 0, 0, 0, false, ST_OK);
   else
     error "block received a packet it does not expect";
   end;
