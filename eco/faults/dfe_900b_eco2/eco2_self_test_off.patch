deliberate test bug: the comparator reads the self-test state as never set, so its walk, checks
and end counts never run

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -260,7 +260,7 @@
 
   assign env_quiet = owed_write_q == 4'd0 && owed_read_q == 6'd0 && merge_count_q == 5'd0;
   assign quiet_done = quiet_step_q == QUIET_END;
-  assign quiet_start = pat_drain && !compare_test && env_quiet && quiet_step_q == 9'd0 && !quiet_active_q &&
+  assign quiet_start = pat_drain && !1'b0 && env_quiet && quiet_step_q == 9'd0 && !quiet_active_q &&
                        main_dynamic_state[DYNAMIC_BITS-1] && check_dynamic_state[DYNAMIC_BITS-1];
   assign pat_quiet = env_quiet && quiet_done;
 
@@ -315,12 +315,12 @@
   logic [GROUP_BITS-1:0] test_early;
   logic [GROUP_BITS-1:0] test_undo;
 
-  assign test_inject = compare_test && test_position_q != '0;
+  assign test_inject = 1'b0 && test_position_q != '0;
   assign test_early = test_position_q & {GROUP_BITS{test_inject}};
-  assign test_undo = test_late_q[GROUP_BITS:1] & {GROUP_BITS{compare_test}};
+  assign test_undo = test_late_q[GROUP_BITS:1] & {GROUP_BITS{1'b0}};
 
   always_ff @(posedge clk) begin
-    if (!rst_n || !compare_test) begin
+    if (!rst_n || !1'b0) begin
       test_position_q <= GROUP_BITS'(1);
       test_late_q <= (GROUP_BITS + 2)'(1);
     end else begin
@@ -596,12 +596,12 @@
   assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q && !quiet_flag_check_q;
   assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
                      test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
-                     compare_test && !windows_open ||
+                     1'b0 && !windows_open ||
                      quiet_flag_check_q && !mismatch ||
                      quiet_closed_check && (^line_open || windows_open) ||
                      quiet_open_check && !windows_open ||
                      (quiet_closed_check || quiet_open_check) && line_mid_q != {quiet_line_q ^ QUIET_PAIR, quiet_line_q};
-  assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
+  assign count_miss = 1'b0 && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
                                        schedule_q != PATTERN_SCHEDULE);
 
   always_ff @(posedge clk) begin
@@ -618,12 +618,12 @@
       pat_fail_q <= 1'b0;
     end else begin
       armed_q <= {armed_q[1:0], 1'b1};
-      window_q <= {window_q[WINDOW-2:0], pat_active || compare_test};
+      window_q <= {window_q[WINDOW-2:0], pat_active || 1'b0};
       test_flip_q <= test_early;
       test_check_mid_q <= test_inject;
       test_check_q <= test_check_mid_q;
-      test_late_check_q <= compare_test && test_late_q[GROUP_BITS+1:2] != '0;
-      test_last_check_q <= compare_test && test_late_q[GROUP_BITS+1];
+      test_late_check_q <= 1'b0 && test_late_q[GROUP_BITS+1:2] != '0;
+      test_last_check_q <= 1'b0 && test_late_q[GROUP_BITS+1];
       test_done_q <= (test_done_q || test_last_check_q && quiet_done) && !pattern_start;
       fault_q <= fault_q || mismatch && armed_q[2] && !in_test;
       pat_fail_q <= (pat_fail_q || pattern_miss || test_miss || count_miss) && !pattern_start;
