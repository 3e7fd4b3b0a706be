diff --git a/rtl/dfe_lockstep.sv b/rtl/dfe_lockstep.sv
index d6a7e24..4582b64 100644
--- a/rtl/dfe_lockstep.sv
+++ b/rtl/dfe_lockstep.sv
@@ -116,6 +116,12 @@ module dfe_lockstep #(
   localparam int COMPARED = DYNAMIC_BITS + STATIC_BITS;
   localparam int GROUPS = 64;
   localparam int GROUP_BITS = (COMPARED + GROUPS - 1) / GROUPS;
+  localparam int LATE_GROUPS = DYNAMIC_BITS / GROUP_BITS;
+  localparam int FLIPPED = LATE_GROUPS * GROUP_BITS;
+  localparam int PAYLOAD_BASE = DELAYED - 3 - PAYLOAD;
+  localparam int DONE_BUF_BASE = PAYLOAD_BASE - 8;
+  localparam int FLIP_BIT = DELAYED - 2;
+  localparam int PARITY_GROUPS = (DELAYED + GROUP_BITS - 1) / GROUP_BITS;
 
   // pattern end counts, from the fixed pattern of dfe_mbist_ctrl; the schedule sum adds
   // the pattern cycle of every grant, so any change in when grants come changes it
@@ -260,42 +266,130 @@ module dfe_lockstep #(
 
   assign inj_fired = fired_q;
 
+  // self-test walk
+  // the first register injects each position at the compare, as it always did, and
+  // flips the same position at the first delay stages, which reaches the compare two
+  // cycles later. the second walks on its own, undoes the delay-line flips ahead of
+  // the second stage and times the check of what the flips reach, so that a lost or
+  // doubled one in either register shows.
+  logic [GROUP_BITS-1:0] test_position_q;
+  logic [GROUP_BITS+1:0] test_late_q;
+  logic                  test_inject;
+  logic [GROUP_BITS-1:0] test_early;
+  logic [GROUP_BITS-1:0] test_undo;
+
+  assign test_inject = compare_test && test_position_q != '0;
+  assign test_early = test_position_q & {GROUP_BITS{test_inject}};
+  assign test_undo = test_late_q[GROUP_BITS:1] & {GROUP_BITS{compare_test}};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !compare_test) begin
+      test_position_q <= GROUP_BITS'(1);
+      test_late_q <= (GROUP_BITS + 2)'(1);
+    end else begin
+      test_position_q <= test_position_q << 1;
+      test_late_q <= test_late_q << 1;
+    end
+  end
+
   // checker delay line
   // the reset goes down the delay line too, so the checker leaves reset two
   // cycles after the main copy and sees exactly its inputs. the stages
   // themselves need no reset.
   logic [DELAYED-1:0] delay_in;
+  logic [DELAYED-1:0] delay_flip;
+  logic [DELAYED-1:0] delay_undo;
   logic [DELAYED-1:0] delay_mid_q;
   logic [DELAYED-1:0] delay_out_q;
   logic               flip_payload;
   logic [PAYLOAD-1:0] check_payload;
+  logic [PAYLOAD-1:0] payload_flip;
 
   assign delay_in = {rst_n, fire && !inj_target, main_ins_valid, payload,
                     main_rmw_done_valid, main_rmw_done_buf, main_bank_ready, main_cmd_space,
                     main_wcredit_return, main_rcredit_return, main_cfg_holdoff, main_cfg_bank_hint};
 
+  always_comb begin
+    for (int k = 0; k < DELAYED; k++) begin
+      delay_flip[k] = test_early[k % GROUP_BITS];
+      delay_undo[k] = test_undo[k % GROUP_BITS];
+    end
+  end
+
   always_ff @(posedge clk) begin
-    delay_mid_q <= delay_in;
-    delay_out_q <= delay_mid_q;
+    delay_mid_q <= delay_in ^ delay_flip;
+    delay_out_q <= delay_mid_q ^ delay_undo;
   end
 
   assign {check_rst_n, flip_payload, check_ins_valid, check_payload,
           check_rmw_done_valid, check_rmw_done_buf, check_bank_ready, check_cmd_space,
           check_wcredit_return, check_rcredit_return, check_cfg_holdoff, check_cfg_bank_hint} = delay_out_q;
 
+  assign payload_flip = {PAYLOAD{flip_payload}} & (64'd1 << inj_bit);
+
   assign {check_ins_len, check_ins_illegal, check_ins_mask, check_ins_id, check_ins_buf,
-          check_ins_line, check_ins_partial, check_ins_write} =
-         check_payload ^ ({PAYLOAD{flip_payload}} & (64'd1 << inj_bit));
+          check_ins_line, check_ins_partial, check_ins_write} = check_payload ^ payload_flip;
+
+  // delay line parity
+  // taken at the input and again at the second stage, which drives the checker
+  // straight but for the injection's request flip; every self-test cycle flips the
+  // first parity stage, so a flag rises only for a flip that passed the first stage
+  // and was undone. the request payload and the completion's buffer line count only
+  // with their valid bit, because they hold unknown values from power-up until first
+  // written and the checker reads them only then. the injection's own flag stays
+  // out, so that a lost injection raises no alarm and the start-up test sees it.
+  logic [DELAYED-1:0]       delay_qualified;
+  logic [DELAYED-1:0]       checker_qualified;
+  logic [PARITY_GROUPS-1:0] parity_in;
+  logic [PARITY_GROUPS-1:0] parity_mid_q;
+  logic [PARITY_GROUPS-1:0] parity_out_q;
+  logic [PARITY_GROUPS-1:0] parity_checker;
+  logic [PARITY_GROUPS-1:0] parity_group_q;
+
+  always_comb begin
+    delay_qualified = delay_in;
+    checker_qualified = delay_out_q;
+    delay_qualified[FLIP_BIT] = 1'b0;
+    checker_qualified[FLIP_BIT] = 1'b0;
+    for (int k = 0; k < PAYLOAD; k++) begin
+      delay_qualified[PAYLOAD_BASE + k] = delay_in[PAYLOAD_BASE + k] && main_ins_valid;
+      checker_qualified[PAYLOAD_BASE + k] = delay_out_q[PAYLOAD_BASE + k] && check_ins_valid;
+    end
+    for (int k = 0; k < 7; k++) begin
+      delay_qualified[DONE_BUF_BASE + k] = delay_in[DONE_BUF_BASE + k] && main_rmw_done_valid;
+      checker_qualified[DONE_BUF_BASE + k] = delay_out_q[DONE_BUF_BASE + k] && check_rmw_done_valid;
+    end
+    parity_in = '0;
+    parity_checker = '0;
+    for (int k = 0; k < DELAYED; k++) begin
+      parity_in[k / GROUP_BITS] = parity_in[k / GROUP_BITS] ^ delay_qualified[k];
+      parity_checker[k / GROUP_BITS] = parity_checker[k / GROUP_BITS] ^ checker_qualified[k];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    parity_mid_q <= parity_in ^ {PARITY_GROUPS{|test_early}};
+    parity_out_q <= parity_mid_q;
+    parity_group_q <= parity_checker ^ parity_out_q;
+  end
 
   // dynamic state, two cycles late
+  // the self-test flips all but the last group's bits ahead of the first stage
   logic [DYNAMIC_BITS-1:0] dynamic_mid_q;
   logic [DYNAMIC_BITS-1:0] dynamic_late_q;
+  logic [DYNAMIC_BITS-1:0] dynamic_flip;
   logic [63:0]             state_flip;
 
   assign state_flip = {64{flip_state_q}} & (64'd1 << inj_bit);
 
+  always_comb begin
+    for (int i = 0; i < DYNAMIC_BITS; i++) begin
+      dynamic_flip[i] = i < FLIPPED && test_early[i % GROUP_BITS];
+    end
+  end
+
   always_ff @(posedge clk) begin
-    dynamic_mid_q <= main_dynamic_state ^ DYNAMIC_BITS'(state_flip);
+    dynamic_mid_q <= main_dynamic_state ^ DYNAMIC_BITS'(state_flip) ^ dynamic_flip;
     dynamic_late_q <= dynamic_mid_q;
   end
 
@@ -358,27 +452,34 @@ module dfe_lockstep #(
 
   // comparator
   // one registered flag per group of compared bits; the self-test walks a one
-  // through every bit position of every group at once
+  // through every bit position of every group at once. the groups whose bits it
+  // flipped ahead of the delay rise two cycles after the others.
+  logic [GROUPS*GROUP_BITS-1:0] injection;
   logic [GROUPS*GROUP_BITS-1:0] difference;
-  logic [GROUP_BITS-1:0]        test_position_q;
-  logic                         test_inject;
   logic                         test_check_q;
+  logic                         test_late_check_q;
   logic [GROUPS-1:0]            group_q;
   logic [2:0]                   armed_q;
   logic [WINDOW-1:0]            window_q;
   logic                         pattern_start;
   logic                         in_test;
   logic                         mismatch;
+  logic                         windows_open;
+  logic                         pattern_miss;
+  logic                         test_miss;
+  logic                         count_miss;
   logic                         fault_q;
   logic                         pat_fail_q;
-  logic                         test_fail_q;
-  logic                         env_fail_q;
-  logic                         compare_test_q;
 
-  assign test_inject = compare_test && test_position_q != '0;
+  always_comb begin
+    for (int i = 0; i < GROUPS * GROUP_BITS; i++) begin
+      injection[i] = i >= FLIPPED && test_early[i % GROUP_BITS];
+    end
+  end
+
   assign difference = (GROUPS*GROUP_BITS)'({(main_static_state ^ check_static_state) & static_open,
                                             dynamic_late_q ^ check_dynamic_state})
-                      ^ ({GROUPS{test_position_q & {GROUP_BITS{test_inject}}}});
+                      ^ injection;
 
   always_ff @(posedge clk) begin
     for (int g = 0; g < GROUPS; g++) begin
@@ -386,45 +487,42 @@ module dfe_lockstep #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n || !compare_test) begin
-      test_position_q <= GROUP_BITS'(1);
-    end else begin
-      test_position_q <= test_position_q << 1;
-    end
-  end
-
   // the window lines the pattern and the self-test up with the group flags, so that
   // a mismatch from pattern work that drains after pat_active falls is still a pattern fail
   assign pattern_start = pat_active && !window_q[0];
   assign in_test = |window_q;
-  assign mismatch = |group_q;
+  assign mismatch = |group_q || |parity_group_q;
+  assign windows_open = &entry_open && &line_open;
+
+  // one fail register, so that the start-up test's failing BIST run finds it stuck
+  // at pass. no entry or mask line is written in the self-test, so a closed window
+  // there is a stuck one, and the end counts do not move once the pattern has drained.
+  assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q;
+  assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
+                     test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
+                     compare_test && !windows_open;
+  assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
+                                       schedule_q != PATTERN_SCHEDULE);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       armed_q <= '0;
       window_q <= '0;
       test_check_q <= 1'b0;
-      compare_test_q <= 1'b0;
+      test_late_check_q <= 1'b0;
       fault_q <= 1'b0;
       pat_fail_q <= 1'b0;
-      test_fail_q <= 1'b0;
-      env_fail_q <= 1'b0;
     end else begin
       armed_q <= {armed_q[1:0], 1'b1};
       window_q <= {window_q[WINDOW-2:0], pat_active || compare_test};
       test_check_q <= test_inject;
-      compare_test_q <= compare_test;
+      test_late_check_q <= compare_test && test_late_q[GROUP_BITS+1:2] != '0;
       fault_q <= fault_q || mismatch && armed_q[2] && !in_test;
-      pat_fail_q <= (pat_fail_q || mismatch && in_test && !test_check_q) && !pattern_start;
-      test_fail_q <= (test_fail_q || test_check_q && !(&group_q && mismatch)) && !pattern_start;
-      env_fail_q <= (env_fail_q || compare_test && !compare_test_q &&
-                     (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
-                      schedule_q != PATTERN_SCHEDULE)) && !pattern_start;
+      pat_fail_q <= (pat_fail_q || pattern_miss || test_miss || count_miss) && !pattern_start;
     end
   end
 
   assign fault_lockstep = fault_q;
-  assign pat_fail = pat_fail_q || test_fail_q || env_fail_q;
+  assign pat_fail = pat_fail_q;
 
 endmodule
diff --git a/tests/fault_monitor.svh b/tests/fault_monitor.svh
index 7ad3853..965bcca 100644
--- a/tests/fault_monitor.svh
+++ b/tests/fault_monitor.svh
@@ -24,6 +24,7 @@
   longint refused_edge;
   bit     collected;
   logic [3:0] parts;
+  logic [2:0] seen_parts;
 
   localparam int MAX_SAMPLES = 16384;
   localparam int MAX_OVERRUN = 2000;
@@ -54,6 +55,7 @@
     refused_edge = -1;
     collected = 0;
     parts = '0;
+    seen_parts = '0;
     inject_edge = 0;
     stuck_value = 0;
     golden_samples = 0;
@@ -184,11 +186,18 @@
       end
     end
 
-    // the parts of the pattern result, as the result register takes them
+    // the parts of the pattern result: the terms that the fail register has taken
+    // since the pattern started
+    if (running && mode == "bist" && !collected) begin
+      if (dfe_tb.dut.u_lockstep.pattern_start === 1'b1)
+        seen_parts = '0;
+      else
+        seen_parts = seen_parts | {dfe_tb.dut.u_lockstep.pattern_miss === 1'b1, dfe_tb.dut.u_lockstep.test_miss === 1'b1,
+                                   dfe_tb.dut.u_lockstep.count_miss === 1'b1};
+    end
     if (running && mode == "bist" && !collected && dfe_tb.dut.u_mbist_ctrl.state == dfe_tb.dut.u_mbist_ctrl.COLLECT) begin
       collected = 1;
-      parts = {dfe_tb.dut.u_lockstep.pat_fail_q, dfe_tb.dut.u_lockstep.test_fail_q, dfe_tb.dut.u_lockstep.env_fail_q,
-               dfe_tb.dut.u_mbist_ctrl.timeout};
+      parts = {seen_parts, dfe_tb.dut.u_mbist_ctrl.timeout};
     end
 
     // the copies are compared once the main copy has left reset two edges ago
diff --git a/tests/cases/fault_campaign/safe_faults.toml b/tests/cases/fault_campaign/safe_faults.toml
index ccf283b..8cb635b 100644
--- a/tests/cases/fault_campaign/safe_faults.toml
+++ b/tests/cases/fault_campaign/safe_faults.toml
@@ -1,19 +1,6 @@
 # stuck faults of the comparator and the delay line that no run can show, one [[fault]]
 # table each with sites (a regular expression of whole site names), value and reason
 
-[[fault]]
-sites = 'u_lockstep\.dynamic_(mid|late)_q\[82\]'
-value = 0
-reason = """
-Bit 82 of the main copy's dynamic state is grant_entry_q[4] (valid_q, partial_q,
-merging_q and eligible_q take bits 0 to 63, the credits 64 to 73, the grant flags 74 to
-77 and grant_entry_q 78 to 82). grant_entry_q resets to 0 and loads pick_entry, an OR
-of entry indices below DEPTH, so at QUEUE_DEPTH 16 bit 4 is never 1. The INJECT_LOCK
-state flip reaches bits 0 to 63 only. Both delay stages therefore always hold 0 there,
-in traffic and in the pattern, and holding them at 0 changes nothing. The argument
-fails at a QUEUE_DEPTH above 16.
-"""
-
 [[fault]]
 sites = 'u_lockstep\.dynamic_(mid|late)_q\[180\]'
 value = 0
@@ -63,3 +50,34 @@ delay line, and write_line (0 to 32) in the pattern. Reads carry read-buffer lin
 to 127 in the pattern and set the bit, but they leave it unread. Holding it at 0
 therefore changes nothing.
 """
+
+[[fault]]
+sites = 'u_lockstep\.armed_q\[[0-2]\]'
+value = 1
+reason = """
+armed_q holds fault_q off for the first three cycles after the core reset. Held at 1,
+it lets a group or parity flag set the alarm from the first cycle after the reset.
+rst_n is low for at least four clk cycles (interface document, Clocks and resets), and
+every register of both copies and of the comparator's flags is reset synchronously,
+while the delay line carries the reset to the checker two cycles late. By the last
+cycle of the reset both copies are in their reset state and the delay stages hold the
+reset, so the flags that the first cycles after it take compare equal states. A
+stuck 1 can only let an alarm come earlier. It never hides a difference, because
+fault_q still takes every flag from the third cycle on.
+"""
+
+[[fault]]
+sites = 'u_lockstep\.window_q\[[1-4]\]'
+value = 0
+reason = """
+window_q extends the pattern window for four cycles after pat_active and
+compare_test fall, so that a difference from pattern work that drains late sets the
+BIST fail register instead of the alarm. Held at 0, bit k ends the window k cycles
+after the pattern. A difference in the cycles cut off then sets fault_lockstep, since
+in_test is low, and the alarm is a report of its own: a BIST start is refused while
+fault_lockstep is set, so an alarm during a run is new, and an alarm that rises while
+a run is under way marks a hard fault (interface document, BIST). Nothing in the
+window's tail is a planned difference, because the self-test's last flip is undone
+and checked eight cycles before compare_test falls. The fault therefore moves a report
+from BIST_RESULT to fault_lockstep and never hides one.
+"""
diff --git a/tests/lockstep_selftest_tb.sv b/tests/lockstep_selftest_tb.sv
index 0b24c42..82dfd64 100644
--- a/tests/lockstep_selftest_tb.sv
+++ b/tests/lockstep_selftest_tb.sv
@@ -167,7 +167,29 @@ module lockstep_selftest_tb;
       $display("FAIL pattern end count: every bank ready in the pattern gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
     end
 
-    $display("bench end: 3 items, %0d failed", failed);
+    // the checker believes bank 16 ready, which the pattern's schedule never shows
+    force dut.u_lockstep.delay_out_q[23] = 1'b1;
+    bist_run(result);
+    release dut.u_lockstep.delay_out_q[23];
+    if (result === PATTERN_FAIL)
+      $display("PASS delay-line parity: the checker's bank 16 ready stuck at 1 gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL delay-line parity: the checker's bank 16 ready stuck at 1 gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // the grant's entry bit 4 is 0 in every cycle, so only the self-test's flip can show it
+    force dut.u_lockstep.dynamic_late_q[82] = 1'b0;
+    bist_run(result);
+    release dut.u_lockstep.dynamic_late_q[82];
+    if (result === PATTERN_FAIL)
+      $display("PASS dynamic stage: grant entry bit 4 of the second stage stuck at 0 gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL dynamic stage: grant entry bit 4 of the second stage stuck at 0 gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    $display("bench end: 5 items, %0d failed", failed);
     $finish;
   end
 
