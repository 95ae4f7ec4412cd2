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
@@ -2192,12 +2273,270 @@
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
   // Responses of both sources held at once leave alternately while both still hold one
   task automatic response_alternation(int drops, int commands, bit commands_first, int low_percent);
     int start;
@@ -2497,6 +2836,7 @@
     if (random_state == 0)
       random_state = 32'h1;
     trace = $test$plusargs("trace");
+    void'($value$plusargs("max_errors=%d", max_errors));
     if (!$value$plusargs("test=%s", requested))
       requested = "workload";
     test_name = requested;
@@ -2516,12 +2856,13 @@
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
@@ -2566,36 +2907,42 @@
 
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
