--- a/tb/mpatx_tb.sv
+++ b/tb/mpatx_tb.sv
@@ -30,6 +30,15 @@
     int gap;
   } command_t;
 
+  // Resend outcomes seen at the output and the error counters
+  typedef struct {
+    int resent;
+    int disabled;
+    int unmatched;
+    logic [31:0] drops;
+    logic [31:0] rtx_errors;
+  } tally_t;
+
   // Clocks
   real period_ns = 0.64;
   real guard_ns = 0.01;
@@ -101,6 +110,7 @@
   // Bench state
   string test_name = "";
   int errors = 0;
+  int max_errors = 10;
   int watchdog_cycles = 200000;
   bit checks_on = 1'b0;
   logic reset_seen_1 = 1'b0;
@@ -154,6 +164,9 @@
   logic [29:0] seen_fpdu_users[$];
   int fpdus_checked = 0;
   int responses_checked = 0;
+  int resent_fpdus_seen = 0;
+  int disabled_responses_seen = 0;
+  int unmatched_responses_seen = 0;
 
   // Workload window
   bit window_open = 1'b0;
@@ -189,7 +202,7 @@
   function automatic void fail(string message);
     errors++;
     $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
-    if (errors >= 10) begin
+    if (errors >= max_errors) begin
       $display("BENCH FAIL %s: too many errors", test_name);
       $fatal(1, "too many errors");
     end
@@ -584,6 +597,8 @@
     expected_packet expected;
     int first_bad;
 
+    if (output_user[OU_RTX_BIT])
+      resent_fpdus_seen++;
     if (expected_fpdus.size() == 0) begin
       fail($sformatf("unexpected FPDU: tuser %h, %0d bytes, first bytes %s", output_user, output_bytes.size(),
                      hex_bytes(output_bytes, 0, 16)));
@@ -622,6 +637,10 @@
       fail($sformatf("response of %0d beats", output_beats_in_packet));
     if (output_first_keep !== 32'h0000_FFFF)
       fail($sformatf("response tkeep %h", output_first_keep));
+    if (data[7:0] === EV_SEGMENT_DROPPED && data[15:8] === ST_DISABLED)
+      disabled_responses_seen++;
+    if (data[7:0] === EV_RESEND_UNMATCHED && data[15:8] === ST_NO_RECORD)
+      unmatched_responses_seen++;
 
     found = -1;
     foreach (expected_rsps[i])
@@ -632,9 +651,12 @@
       foreach (expected_rsps[i])
         if (found < 0 && expected_rsps[i].user === output_user && data[31:0] === expected_rsps[i].rsp_data[31:0])
           found = i;
+      // Keep the reply that came, so that a register read returns what the block sent
       if (found >= 0) begin
         fail($sformatf("%s: reply %h, expected %h", expected_rsps[found].label, data[127:64],
                        expected_rsps[found].rsp_data[127:64]));
+        expected_rsps[found].matched = 1'b1;
+        expected_rsps[found].seen_data = data;
         expected_rsps.delete(found);
         return;
       end
@@ -803,6 +825,32 @@
     drain();
   endtask
 
+  // Resend outcomes: the output tallies, then both error counters read once the output is idle
+  task automatic take_tally(output tally_t tally);
+    read_register(REG_DROP_COUNT, tally.drops);
+    read_register(REG_RTX_ERROR_COUNT, tally.rtx_errors);
+    tally.resent = resent_fpdus_seen;
+    tally.disabled = disabled_responses_seen;
+    tally.unmatched = unmatched_responses_seen;
+  endtask
+
+  task automatic check_tally(string what, tally_t baseline, int resent, int disabled, int unmatched, int drops,
+                             int rtx_errors);
+    tally_t after;
+    take_tally(after);
+    if (after.resent - baseline.resent != resent || after.disabled - baseline.disabled != disabled ||
+        after.unmatched - baseline.unmatched != unmatched || after.drops - baseline.drops !== 32'(drops) ||
+        after.rtx_errors - baseline.rtx_errors !== 32'(rtx_errors))
+      fail({$sformatf("%s: %0d resent FPDUs, %0d ST_DISABLED drops, %0d unmatched, DROP_COUNT +%0d, ", what,
+                      after.resent - baseline.resent, after.disabled - baseline.disabled,
+                      after.unmatched - baseline.unmatched, after.drops - baseline.drops),
+            $sformatf("RTX_ERROR_COUNT +%0d; expected %0d, %0d, %0d, +%0d, +%0d",
+                      after.rtx_errors - baseline.rtx_errors, resent, disabled, unmatched, drops, rtx_errors)});
+    else
+      $display("  [%s] %s: %0d resent, %0d ST_DISABLED, %0d unmatched, DROP_COUNT +%0d, RTX_ERROR_COUNT +%0d",
+               test_name, what, resent, disabled, unmatched, drops, rtx_errors);
+  endtask
+
   // Reset of the clk domain, asserted at a fraction of a cycle after a rising edge. The
   // specification's Core reset section asks for rst_n low for at least four clk cycles.
   task automatic pulse_reset(real assert_fraction, int hold_cycles, real release_fraction);
@@ -1151,6 +1199,23 @@
     end
     $display("  [%s] A,R,A sequences done", test_name);
 
+    // R,A: a matched and an unmatched resend, each followed 1 to 6 cycles later by a segment of its
+    // connection. A resend writes no context back, so the segment must not take its context from it.
+    for (int gap = 0; gap < 6; gap++) begin
+      void'(queue_segment(set[1], 12));
+      drain();
+      user = seen_fpdu_users[$];
+      command_from_user(user);
+      wait_inputs_idle();
+      wait_cycles(12);
+      resend_from_user(user);
+      void'(queue_segment(set[1], 9, gap));
+      resend_from_user(user);
+      void'(queue_segment(set[1], 5, gap));
+      drain();
+    end
+    $display("  [%s] R,A sequences done", test_name);
+
     // Setup, teardown and MSS changes right behind a segment of the same connection
     for (int round = 0; round < 3; round++) begin
       void'(queue_segment(10'd5, 20));
@@ -1209,6 +1274,7 @@
     logic [9:0] first_conn;
     logic [9:0] second_conn;
     logic [9:0] third_conn;
+    tally_t baseline;
     int start;
 
     start_clean();
@@ -1251,7 +1317,9 @@
     queue_command(10'd999, 2'd1, 16'h0);
     drain();
 
-    // Unmatched resends: no command, unknown connection, wrong length
+    // Resends without an entry are unmatched (no command, wrong length), and one on a connection
+    // never set up is dropped as disabled
+    take_tally(baseline);
     resend_from_user(users[4]);
     void'(queue_resend(10'd998, 2'd0, 16'h0, 20));
     command_from_user(users[3]);
@@ -1260,6 +1328,7 @@
     void'(queue_resend(conns[1], users[3][OU_SLOT_LSB +: 2], users[3][OU_TAG_LSB +: 16], 200));
     resend_from_user(users[3]);
     drain();
+    check_tally("resends without an entry", baseline, 1, 1, 2, 3, 2);
     $display("  [%s] refusals and unmatched resends done", test_name);
 
     // Repeated command reuses its entry, so the second resend is unmatched
@@ -1275,7 +1344,8 @@
     drain();
     $display("  [%s] repeated command done", test_name);
 
-    // Discard, teardown and setup free the entries of their connection
+    // Discard, teardown and setup free the entries of their connection. The resend after the
+    // teardown is dropped as disabled, the other two are unmatched.
     void'(queue_segment(conns[2], 51));
     void'(queue_segment(conns[3], 52));
     void'(queue_segment(conns[4], 53));
@@ -1291,9 +1361,11 @@
     setup_connection(conns[4], 16'd0, 16'd1460, 16'd0);
     drain();
     wait_cycles(12);
+    take_tally(baseline);
     foreach (users[i])
       resend_from_user(users[i]);
     drain();
+    check_tally("resends after discard, teardown and setup", baseline, 1, 1, 2, 3, 2);
     setup_connection(conns[3], 16'd64, 16'd1460, 16'd77);
     drain();
     $display("  [%s] discard, teardown and setup freeing done", test_name);
@@ -1467,12 +1539,15 @@
 
   task automatic test_config();
     logic [31:0] value;
+    tally_t baseline;
 
     start_clean();
 
-    // Registers after reset
+    // Registers after reset, and the revision of release 1.1
     read_register(REG_CONTROL, value);
     read_register(REG_VERSION, value);
+    if (value !== {16'h4D50, 8'h02, 8'(insert_slots)})
+      fail($sformatf("VERSION %h, expected %h", value, {16'h4D50, 8'h02, 8'(insert_slots)}));
     read_register(REG_FPDU_COUNT, value);
     read_register(REG_DROP_COUNT, value);
     read_register(REG_RTX_ERROR_COUNT, value);
@@ -1550,15 +1625,19 @@
     for (int lead = 18; lead < 22; lead++)
       refusal_in_drop_stream(lead);
 
-    // Error counters past their low byte: unmatched resends count in both, refused commands in one
+    // Error counters past their low byte: unmatched resends count in both, refused commands in
+    // RTX_ERROR_COUNT and resends on a connection never set up in DROP_COUNT
+    setup_connection(10'd901, 16'h0, 16'd1460, 16'h0);
+    take_tally(baseline);
     for (int i = 0; i < 270; i++) begin
       void'(queue_resend(10'd901, 2'(i), 16'(16'h9000 + i), 1 + i % 20));
       if (i % 9 == 0)
         queue_command(10'd902, 2'(i), 16'(i));
+      if (i % 10 == 0)
+        void'(queue_resend(10'd903, 2'(i), 16'(i), 8));
     end
     drain(4000);
-    read_register(REG_DROP_COUNT, value);
-    read_register(REG_RTX_ERROR_COUNT, value);
+    check_tally("error counters past their low byte", baseline, 0, 27, 270, 297, 300);
 
     // Counters
     read_register(REG_FPDU_COUNT, value);
@@ -2105,7 +2184,6 @@
     logic [29:0] helper_users [3];
     logic [29:0] users[$];
     logic [29:0] user;
-    logic [31:0] value;
     input_packet packet;
     input_packet resend_packet;
     string name;
@@ -2114,6 +2192,7 @@
     int accepted_before;
     int taken;
     int errors_before;
+    tally_t baseline;
 
     name = (opcode == OP_SETUP) ? "OP_SETUP" : (opcode == OP_TEARDOWN) ? "OP_TEARDOWN" : "OP_DISCARD";
     bystander = conn ^ 10'h100;
@@ -2133,6 +2212,7 @@
     bystander_user = users[0];
     foreach (helper_users[i])
       helper_users[i] = users[i + 1];
+    take_tally(baseline);
 
     for (int gap = 0; gap <= 8; gap++) begin
       errors_before = errors;
@@ -2174,7 +2254,8 @@
                        taken, name, conn, gap));
       wait_cycles(12);
 
-      // Resend the FPDU, which must be unmatched, then free the other entries
+      // Resend the FPDU, which must find no entry, then free the other entries. After a teardown
+      // it is dropped as disabled, otherwise it is unmatched.
       resend_packet = queue_resend(user[OU_CONN_LSB +: 10], user[OU_SLOT_LSB +: 2], user[OU_TAG_LSB +: 16]);
       resend_from_user(bystander_user);
       for (int i = 0; i < taken; i++)
@@ -2192,12 +2273,562 @@
                  conn, gap);
     end
 
-    // Unmatched resends count in both counters
-    read_register(REG_DROP_COUNT, value);
-    read_register(REG_RTX_ERROR_COUNT, value);
+    // Unmatched resends count in both counters, disabled ones in DROP_COUNT only
+    if (opcode == OP_TEARDOWN)
+      check_tally({"resends after ", name}, baseline, 36, 9, 0, 9, 0);
+    else
+      check_tally({"resends after ", name}, baseline, 36, 0, 9, 9, 9);
     $display("  [%s] %s of conn %0d after its command, cycles apart:%s", test_name, name, conn, gaps);
   endtask
 
+  // Resends while transmission is disabled. Each case starts from a core reset, so that a failure
+  // in one case leaves the counters and the queue of the next one alone.
+  task automatic test_resend_disabled();
+    resend_after_teardown(10'h0C1);
+    command_after_teardown(10'h0C1, 10'h2D6);
+    resend_while_tx_disabled(10'h0C1);
+    resend_over_mss(10'h0C1);
+    enables_right_ahead(10'h0C1);
+    resend_after_reset_and_bist(10'h0C1);
+    resends_after_buffer_burst(2'd1);
+    resends_at_bist_start(10'h0C1);
+  endtask
+
+  // A command ahead of the teardown of its connection, and its resend behind it
+  task automatic resend_after_teardown(logic [9:0] conn);
+    logic [29:0] users[$];
+    tally_t baseline;
+
+    start_clean();
+    setup_connection(conn, 16'h0040, 16'd1460, 16'h3100);
+    void'(queue_segment(conn, 40));
+    void'(queue_segment(conn, 41));
+    drain();
+    users = seen_fpdu_users[$-1:$];
+    take_tally(baseline);
+
+    // The teardown frees the entry, and both resends are dropped as disabled
+    command_from_user(users[0]);
+    wait_inputs_idle();
+    wait_cycles(12);
+    void'(queue_config(conn, OP_TEARDOWN, 8'h21, 16'h0, 32'h0));
+    drain();
+    resend_from_user(users[0]);
+    resend_from_user(users[1]);
+    drain();
+    check_tally("command before the teardown, resends after it", baseline, 0, 2, 0, 2, 0);
+
+    // Drop silently with error responses off
+    write_register(REG_CONTROL, 32'h1);
+    take_tally(baseline);
+    resend_from_user(users[0]);
+    drain();
+    check_tally("resend after the teardown with err_rsp_enable 0", baseline, 0, 0, 0, 1, 0);
+    write_register(REG_CONTROL, 32'h3);
+  endtask
+
+  // Records survive a teardown, so commands after it still queue entries. Each resend of the closed
+  // connection is dropped as disabled and frees its entry, which a full queue shows.
+  task automatic command_after_teardown(logic [9:0] conn, logic [9:0] other);
+    logic [29:0] closed[$];
+    logic [29:0] open[$];
+    tally_t baseline;
+    int start;
+
+    start_clean();
+    setup_connection(conn, 16'h0100, 16'd1460, 16'h3200);
+    setup_connection(other, 16'h0200, 16'd1460, 16'h4200);
+    void'(queue_segment(conn, 30));
+    void'(queue_segment(conn, 31));
+    for (int i = 0; i < 3; i++)
+      void'(queue_segment(other, 20 + i));
+    drain();
+    closed = seen_fpdu_users[$-4:$-3];
+    open = seen_fpdu_users[$-2:$];
+    void'(queue_config(conn, OP_TEARDOWN, 8'h31, 16'h0, 32'h0));
+    drain();
+    wait_cycles(12);
+    take_tally(baseline);
+
+    // Resend ahead of its command
+    resend_from_user(closed[1]);
+    drain();
+
+    // Fill the queue with two entries of each connection
+    command_from_user(closed[0]);
+    command_from_user(closed[1]);
+    command_from_user(open[0]);
+    command_from_user(open[1]);
+    wait_inputs_idle();
+    wait_cycles(12);
+
+    // Hold a fifth command until a dropped resend frees an entry
+    start = commands_accepted;
+    command_from_user(open[2]);
+    wait_cycles(40);
+    if (commands_accepted != start || rtx_ready !== 1'b0)
+      fail("fifth command taken while two entries of a closed and two of an open connection were queued");
+    resend_from_user(closed[0]);
+    start = cycle;
+    while (commands_pending != 0 && cycle - start < 100)
+      @(posedge strobe);
+    if (commands_pending != 0) begin
+      fail("fifth command still waits 100 cycles after a dropped resend that must free its entry");
+      start_clean();
+      return;
+    end
+    wait_inputs_idle();
+    wait_cycles(12);
+
+    // Drop the other entry, then the first FPDU once more with no entry left
+    resend_from_user(closed[1]);
+    resend_from_user(closed[0]);
+    drain();
+
+    // Drop silently with error responses off
+    write_register(REG_CONTROL, 32'h1);
+    resend_from_user(closed[1]);
+    drain();
+    write_register(REG_CONTROL, 32'h3);
+
+    // Send the open connection's FPDUs again
+    foreach (open[i])
+      resend_from_user(open[i]);
+    drain();
+    check_tally("commands after the teardown", baseline, 3, 4, 0, 5, 0);
+  endtask
+
+  // CONTROL.tx_enable cleared between commands and their resends. The dropped resends free their
+  // entries, so the same resends are unmatched once transmission is enabled again.
+  task automatic resend_while_tx_disabled(logic [9:0] conn);
+    logic [29:0] users[$];
+    tally_t baseline;
+
+    start_clean();
+    setup_connection(conn, 16'h0300, 16'd1460, 16'h3300);
+    void'(queue_segment(conn, 25));
+    void'(queue_segment(conn, 26));
+    drain();
+    users = seen_fpdu_users[$-1:$];
+    take_tally(baseline);
+    command_from_user(users[0]);
+    command_from_user(users[1]);
+    wait_inputs_idle();
+    wait_cycles(12);
+
+    // Drop with error responses on, beside a new segment, then with them off
+    write_register(REG_CONTROL, 32'h2);
+    resend_from_user(users[0]);
+    void'(queue_segment(conn, 10));
+    drain();
+    write_register(REG_CONTROL, 32'h0);
+    resend_from_user(users[1]);
+    drain();
+
+    // Enable transmission and resend both with their entries gone
+    write_register(REG_CONTROL, 32'h3);
+    resend_from_user(users[0]);
+    resend_from_user(users[1]);
+    drain();
+    check_tally("resends with tx_enable 0, then again with it 1", baseline, 0, 2, 2, 5, 2);
+
+    // Give the command again, then check that an unmatched resend is answered with responses off
+    take_tally(baseline);
+    command_from_user(users[0]);
+    wait_inputs_idle();
+    wait_cycles(12);
+    resend_from_user(users[0]);
+    drain();
+    write_register(REG_CONTROL, 32'h1);
+    resend_from_user(users[0]);
+    drain();
+    write_register(REG_CONTROL, 32'h3);
+    check_tally("command given again once tx_enable is 1", baseline, 1, 0, 1, 1, 1);
+  endtask
+
+  // A resend is framed under the MSS of its first framing, even where a new segment of its size is
+  // now oversize
+  task automatic resend_over_mss(logic [9:0] conn);
+    logic [29:0] user;
+    tally_t baseline;
+
+    start_clean();
+    setup_connection(conn, 16'h0400, 16'd1460, 16'h3380);
+    void'(queue_segment(conn, 26));
+    drain();
+    user = seen_fpdu_users[$];
+    void'(queue_config(conn, OP_SET_MSS, 8'h41, 16'd20, 32'h0));
+    drain();
+    take_tally(baseline);
+    command_from_user(user);
+    wait_inputs_idle();
+    wait_cycles(12);
+    resend_from_user(user);
+    void'(queue_segment(conn, 26));
+    drain();
+    check_tally("resend above the MSS", baseline, 1, 0, 0, 1, 0);
+  endtask
+
+  // A packet that changes an enable, 1 to 4 cycles ahead of a resend. The resend must see the value
+  // that the packet left, however close behind it comes.
+  task automatic enables_right_ahead(logic [9:0] conn);
+    logic [29:0] users[$];
+    tally_t baseline;
+
+    start_clean();
+    for (int gap = 0; gap < 4; gap++) begin
+      setup_connection(conn, 16'(256 * gap + 4), 16'd1460, 16'h3400 + 16'(16 * gap));
+      for (int i = 0; i < 4; i++)
+        void'(queue_segment(conn, 12 + i));
+      drain();
+      users = seen_fpdu_users[$-3:$];
+      take_tally(baseline);
+      foreach (users[i])
+        command_from_user(users[i]);
+      wait_inputs_idle();
+      wait_cycles(12);
+
+      // Resends right behind CONTROL writes
+      void'(queue_config(10'(random_word()), OP_WRITE_REG, 8'(gap + 32), {8'h00, REG_CONTROL}, 32'h2));
+      resend_from_user(users[2], gap);
+      void'(queue_config(10'(random_word()), OP_WRITE_REG, 8'(gap + 48), {8'h00, REG_CONTROL}, 32'h3));
+      resend_from_user(users[3], gap);
+
+      // Resends right ahead of the teardown and right behind it
+      resend_from_user(users[0]);
+      void'(queue_config(conn, OP_TEARDOWN, 8'(gap), 16'h0, 32'h0));
+      resend_from_user(users[1], gap);
+      drain();
+
+      // Resend right behind a new setup, which enables the connection and leaves no entry
+      void'(queue_config(conn, OP_SETUP, 8'(gap + 16), 16'd1460, {16'h3480 + 16'(16 * gap), 16'(256 * gap + 128)}));
+      resend_from_user(users[0], gap);
+      drain();
+      check_tally($sformatf("resends %0d idle cycles behind enable changes", gap), baseline, 2, 2, 1, 3, 1);
+    end
+  endtask
+
+  // A core reset and the sweep after a BIST run clear contexts and entries, so a resend that
+  // follows is dropped as disabled
+  task automatic resend_after_reset_and_bist(logic [9:0] conn);
+    logic [29:0] user;
+    logic [191:0] status;
+    tally_t baseline;
+
+    start_clean();
+    tap_reset();
+    for (int round = 0; round < 2; round++) begin
+      setup_connection(conn, 16'h0500, 16'd1460, 16'h3500 + 16'(16 * round));
+      void'(queue_segment(conn, 33));
+      drain();
+      user = seen_fpdu_users[$];
+      command_from_user(user);
+      wait_inputs_idle();
+      wait_cycles(12);
+      if (round == 0) begin
+        start_clean();
+      end else begin
+        timed_bist_run(4'b0001, 22, status);
+        if (status[1:0] !== 2'b11)
+          fail($sformatf("BIST run ahead of the resend: done %b pass %b", status[0], status[1]));
+      end
+      take_tally(baseline);
+      void'(queue_resend(conn, user[OU_SLOT_LSB +: 2], user[OU_TAG_LSB +: 16], 33));
+      drain();
+      check_tally((round == 0) ? "resend after a core reset" : "resend after a BIST run", baseline, 0, 1, 0, 1, 0);
+    end
+  endtask
+
+  // Shift BIST_CTRL with start 1 and the solid background alone, and stop in Update-DR, so that the
+  // next rising edge of tck loads the start bit
+  task automatic arm_bist_start();
+    logic [3:0] captured;
+    bit unused;
+    tap_instruction(4'b0010, captured);
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    for (int i = 0; i < 5; i++)
+      tap_step(i == 4, (i == 0) || (i == 1), unused);
+    tap_step(1'b1, 1'b0, unused);
+  endtask
+
+  // Design review R5-4: a resend at the start of a BIST run. The interface asks for both inputs idle
+  // when BIST starts, and its row on transfers at the edges of a run gives the outcome of a segment
+  // accepted in the cycle before bist_active rises, in the first two cycles of the run, or held in
+  // the input stage when the run starts: it is handled with a cleared context and dropped with
+  // ST_DISABLED, and it frees the entry it matches. A one-beat resend taken in the cycle before
+  // bist_active rises leaves both inputs idle from the run's first cycle, so it keeps to the rule,
+  // and it is the case R5-4 names. lead is the number of cycles from the resend's first beat to the
+  // cycle in which bist_active rises: 1 is that case, 0 and -1 are the first two cycles of the run,
+  // which the row also covers. From lead 2 on, the first beat reaches the context banks before the
+  // run, so the resend is judged as any other and framed; a multi-beat resend whose last beat is
+  // taken in the cycle before bist_active rises is of this kind. After the run, a second resend of
+  // the FPDU, a command for it after a new setup and a third resend show that neither the entry nor
+  // the record is left, and a new FPDU of the connection is framed and resent.
+  task automatic resend_at_bist_start(logic [9:0] conn, int lead, int len, bit err_rsp);
+    logic [29:0] user;
+    logic [29:0] fresh;
+    logic [191:0] data_out;
+    tally_t baseline;
+    input_packet resend_packet;
+    int push_cycle;
+    int update_cycle;
+    int closed_cycle;
+    bit dropped;
+
+    dropped = (lead <= 1);
+    start_clean();
+    if (!err_rsp)
+      write_register(REG_CONTROL, 32'h1);
+    setup_connection(conn, 16'(64 * (lead + 4)), 16'd1460, 16'h3600 + 16'(16 * (lead + 4)));
+    void'(queue_segment(conn, len));
+    drain();
+    user = seen_fpdu_users[$];
+    take_tally(baseline);
+    command_from_user(user);
+    wait_inputs_idle();
+    wait_cycles(12);
+    arm_bist_start();
+    wait_cycles(2);
+
+    // The start bit rises in cycle push_cycle + 6, so bist_active rises in push_cycle + 9 (two
+    // cycles in the start synchronizer and one to bist_active), and the resend's first beat is
+    // offered from cycle push_cycle + 9 - lead. The model sees a dropped resend with the context
+    // that the sweep leaves.
+    push_cycle = cycle;
+    if (dropped)
+      sweep_memories();
+    resend_packet = queue_resend(user[OU_CONN_LSB +: 10], user[OU_SLOT_LSB +: 2], user[OU_TAG_LSB +: 16], -1,
+                                 8 - lead);
+    repeat (6) @(negedge clk);
+    tms = 1'b0;
+    tck = 1'b1;
+    update_cycle = cycle;
+    while (s_axis_tready !== 1'b0 && cycle - update_cycle < 40)
+      @(posedge strobe);
+    closed_cycle = cycle;
+    tck = 1'b0;
+    if (!resend_packet.started || resend_packet.first_cycle != push_cycle + 9 - lead ||
+        update_cycle != push_cycle + 6 || closed_cycle != update_cycle + 5)
+      fail({$sformatf("resend at lead %0d: first beat in cycle %0d, start bit in %0d, inputs closed in %0d; ", lead,
+                      resend_packet.first_cycle, update_cycle, closed_cycle),
+            $sformatf("expected %0d, %0d, %0d", push_cycle + 9 - lead, push_cycle + 6, update_cycle + 5)});
+
+    // The run and its sweep, then the model's sweep
+    wait_ready(4000);
+    write_control(4'b0001, 1'b0, data_out);
+    sweep_memories();
+    drain();
+
+    // No context: dropped as disabled. A new setup, then no record and no entry.
+    resend_from_user(user);
+    drain();
+    setup_connection(conn, 16'h0100, 16'd1460, 16'h3700 + 16'(16 * (lead + 4)));
+    command_from_user(user);
+    wait_inputs_idle();
+    wait_cycles(12);
+    resend_from_user(user);
+    drain();
+
+    // The block frames and resends again
+    void'(queue_segment(conn, len));
+    drain();
+    fresh = seen_fpdu_users[$];
+    command_from_user(fresh);
+    wait_inputs_idle();
+    wait_cycles(12);
+    resend_from_user(fresh);
+    drain();
+    check_tally($sformatf("%0d-byte resend %0d cycles ahead of bist_active, err_rsp_enable %0d, %s", len, lead,
+                          err_rsp, "then again after the run"), baseline, dropped ? 1 : 2,
+                err_rsp ? (dropped ? 2 : 1) : 0, 1, dropped ? 3 : 2, 2);
+    if (!err_rsp)
+      write_register(REG_CONTROL, 32'h3);
+  endtask
+
+  // Design review R5-4, the held beat: with m_axis_tready low the datapath runs out of credit, and a
+  // resend then waits in the input stage with a new segment behind it when bist_active rises. The
+  // interface's row on transfers at the edges of a run has both handled with a cleared context, so
+  // both are dropped with ST_DISABLED once the sweep ends. A first pass counts the one-beat segments
+  // that pass before the input stage holds one, and the second pass puts the resend in that place.
+  task automatic resend_held_at_bist_start(logic [9:0] conn, logic [9:0] filler);
+    logic [29:0] user;
+    logic [29:0] fresh;
+    logic [191:0] data_out;
+    tally_t baseline;
+    input_packet packet;
+    int held;
+
+    // First pass: the index of the segment that finds the head register busy and fills the skid
+    start_clean();
+    setup_connection(filler, 16'h0, 16'd1460, 16'h4400);
+    drain();
+    ready_mode = 3;
+    held = -1;
+    for (int i = 0; i < 100 && held < 0; i++) begin
+      packet = queue_segment(filler, 20, 6);
+      wait_sent(packet);
+      wait_cycles(1);
+      if (s_axis_tready !== 1'b1)
+        held = i;
+    end
+    ready_mode = 0;
+    drain();
+    if (held < 1) begin
+      fail("no input hold-off with m_axis_tready low");
+      return;
+    end
+
+    // Second pass, with the resend in place of the segment that waits in the head register
+    start_clean();
+    setup_connection(filler, 16'h0, 16'd1460, 16'h4400);
+    setup_connection(conn, 16'h0200, 16'd1460, 16'h3800);
+    void'(queue_segment(conn, 20));
+    drain();
+    user = seen_fpdu_users[$];
+    take_tally(baseline);
+    command_from_user(user);
+    wait_inputs_idle();
+    wait_cycles(12);
+    arm_bist_start();
+    ready_mode = 3;
+    for (int i = 0; i <= held; i++) begin
+      if (i == held - 1) begin
+        sweep_memories();
+        packet = queue_resend(user[OU_CONN_LSB +: 10], user[OU_SLOT_LSB +: 2], user[OU_TAG_LSB +: 16], -1, 6);
+      end else begin
+        packet = queue_segment(filler, 20, 6);
+      end
+      wait_sent(packet);
+      wait_cycles(1);
+      if ((s_axis_tready !== 1'b1) != (i == held))
+        fail($sformatf("segment %0d of %0d with m_axis_tready low: s_axis_tready %b", i, held, s_axis_tready));
+    end
+
+    $display("  [%s] %0d one-beat segments pass with m_axis_tready low, the next one waits in the input stage",
+             test_name, held - 1);
+
+    // Start the run with both held, and let the output go during it
+    @(negedge clk);
+    tms = 1'b0;
+    tck = 1'b1;
+    wait_cycles(20);
+    tck = 1'b0;
+    ready_mode = 0;
+    wait_ready(4000);
+    write_control(4'b0001, 1'b0, data_out);
+    drain();
+
+    // No entry, no record, and the block frames and resends again
+    setup_connection(conn, 16'h0300, 16'd1460, 16'h3900);
+    command_from_user(user);
+    wait_inputs_idle();
+    wait_cycles(12);
+    resend_from_user(user);
+    void'(queue_segment(conn, 20));
+    drain();
+    fresh = seen_fpdu_users[$];
+    command_from_user(fresh);
+    wait_inputs_idle();
+    wait_cycles(12);
+    resend_from_user(fresh);
+    drain();
+    check_tally("resend held in the input stage when bist_active rises, then again after the run", baseline, 1, 2,
+                1, 3, 2);
+  endtask
+
+  task automatic resends_at_bist_start(logic [9:0] conn);
+    tap_reset();
+    for (int lead = -1; lead <= 4; lead++)
+      resend_at_bist_start(conn, lead, 20 + lead, 1'b1);
+    resend_at_bist_start(conn, 1, 24, 1'b0);
+    resend_at_bist_start(conn, 2, 40, 1'b1);
+    resend_at_bist_start(conn, 3, 90, 1'b1);
+    resend_held_at_bist_start(conn, 10'h2D6);
+  endtask
+
+  // Design review R5-3: single-beat new segments to 20 connections of one bank, back to back, fill
+  // the context write buffer, and a run of resends to two connections of that bank follows right
+  // behind, so that each resend reads the bank while the buffer is full. Round 0 has both
+  // connections enabled, rounds 1 and 2 tear the second down inside the burst, rounds 3 and 4
+  // clear CONTROL.tx_enable between the burst and the resends and set it again after the second
+  // resend; rounds 2 and 4 have err_rsp_enable 0. The model checks every FPDU and response, and the
+  // tally the counters. A resend dropped while tx_enable is 0 must free its entry, so the same
+  // resend later in the run is unmatched.
+  task automatic resends_after_buffer_burst(logic [1:0] bank);
+    logic [9:0] burst [20];
+    logic [9:0] first;
+    logic [9:0] second;
+    logic [29:0] users[$];
+    tally_t baseline;
+    bit err_rsp;
+    bit torn;
+    bit tx_off;
+    int stalls;
+
+    start_clean();
+    first = {8'h21, bank};
+    second = {8'h62, bank};
+    foreach (burst[i]) begin
+      burst[i] = {8'(8'h80 + 5 * i), bank};
+      setup_connection(burst[i], 16'(36 * i), 16'd1460, 16'h5000 + 16'(256 * i));
+    end
+    drain();
+
+    for (int round = 0; round < 5; round++) begin
+      err_rsp = (round != 2 && round != 4);
+      torn = (round == 1 || round == 2);
+      tx_off = (round >= 3);
+      setup_connection(first, 16'(128 * round + 8), 16'd1460, 16'h7000 + 16'(16 * round));
+      setup_connection(second, 16'(128 * round + 40), 16'd1460, 16'h7800 + 16'(16 * round));
+      void'(queue_segment(first, 10 + round));
+      void'(queue_segment(second, 14 + round));
+      void'(queue_segment(first, 18 + round));
+      void'(queue_segment(second, 22 + round));
+      drain();
+      users = seen_fpdu_users[$-3:$];
+      write_register(REG_CONTROL, {30'h0, err_rsp, 1'b1});
+      take_tally(baseline);
+      foreach (users[i])
+        command_from_user(users[i]);
+      wait_inputs_idle();
+      wait_cycles(12);
+      stalls = input_stall_cycles;
+
+      foreach (burst[i]) begin
+        void'(queue_segment(burst[i], random_range(1, 20)));
+        if (i == 9 && torn)
+          void'(queue_config(second, OP_TEARDOWN, 8'(round), 16'h0, 32'h0));
+      end
+      if (tx_off)
+        void'(queue_config(10'(random_word()), OP_WRITE_REG, 8'(round), {8'h00, REG_CONTROL},
+                           {30'h0, err_rsp, 1'b0}));
+      resend_from_user(users[0]);
+      resend_from_user(users[1]);
+      if (tx_off)
+        void'(queue_config(10'(random_word()), OP_WRITE_REG, 8'(round + 16), {8'h00, REG_CONTROL},
+                           {30'h0, err_rsp, 1'b1}));
+      resend_from_user(users[2]);
+      void'(queue_segment(first, 7));
+      resend_from_user(users[3]);
+      resend_from_user(users[0]);
+      resend_from_user(users[3]);
+      drain();
+      $display("  [%s] burst of 20 segments to bank %0d, then 6 resends: %0d input stall cycles", test_name, bank,
+               input_stall_cycles - stalls);
+      if (round == 0)
+        check_tally("resends after a burst, both enabled", baseline, 4, 0, 2, 2, 2);
+      else if (torn)
+        check_tally($sformatf("resends after a burst with a teardown in it, err_rsp_enable %0d", err_rsp), baseline, 2,
+                    err_rsp ? 3 : 0, 1, 4, 1);
+      else
+        check_tally($sformatf("resends after a burst and tx_enable 0, err_rsp_enable %0d", err_rsp), baseline, 2,
+                    err_rsp ? 2 : 0, 2, 4, 2);
+    end
+    write_register(REG_CONTROL, 32'h3);
+  endtask
+
   // Responses of both sources held at once leave alternately while both still hold one
   task automatic response_alternation(int drops, int commands, bit commands_first, int low_percent);
     int start;
@@ -2497,6 +3128,7 @@
     if (random_state == 0)
       random_state = 32'h1;
     trace = $test$plusargs("trace");
+    void'($value$plusargs("max_errors=%d", max_errors));
     if (!$value$plusargs("test=%s", requested))
       requested = "workload";
     test_name = requested;
@@ -2516,12 +3148,13 @@
       "framing": selected_test = 2;
       "pipeline": selected_test = 3;
       "retransmit": selected_test = 4;
-      "backpressure": selected_test = 5;
-      "reset": selected_test = 6;
-      "config": selected_test = 7;
-      "bist": selected_test = 8;
-      "bist_macros": selected_test = 9;
-      "random": selected_test = 10;
+      "resend_disabled": selected_test = 5;
+      "backpressure": selected_test = 6;
+      "reset": selected_test = 7;
+      "config": selected_test = 8;
+      "bist": selected_test = 9;
+      "bist_macros": selected_test = 10;
+      "random": selected_test = 11;
       default: begin
         fail($sformatf("unknown test %s", requested));
         test_finished = 1'b1;
@@ -2566,36 +3199,42 @@
 
   initial begin
     wait (selected_test == 5);
-    test_backpressure();
+    test_resend_disabled();
     test_finished = 1'b1;
   end
 
   initial begin
     wait (selected_test == 6);
-    test_reset();
+    test_backpressure();
     test_finished = 1'b1;
   end
 
   initial begin
     wait (selected_test == 7);
-    test_config();
+    test_reset();
     test_finished = 1'b1;
   end
 
   initial begin
     wait (selected_test == 8);
-    test_bist();
+    test_config();
     test_finished = 1'b1;
   end
 
   initial begin
     wait (selected_test == 9);
-    test_bist_macros();
+    test_bist();
     test_finished = 1'b1;
   end
 
   initial begin
     wait (selected_test == 10);
+    test_bist_macros();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (selected_test == 11);
     test_random();
     test_finished = 1'b1;
   end
