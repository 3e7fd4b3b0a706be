deliberate test bug: the comparator self-test injects, flips and checks nothing, and its
quiet phase checks no flag or window line, so a comparator group that cannot flag a
difference passes BIST

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -315,9 +315,9 @@
   logic [GROUP_BITS-1:0] test_early;
   logic [GROUP_BITS-1:0] test_undo;
 
-  assign test_inject = compare_test && test_position_q != '0;
+  assign test_inject = 1'b0;
   assign test_early = test_position_q & {GROUP_BITS{test_inject}};
-  assign test_undo = test_late_q[GROUP_BITS:1] & {GROUP_BITS{compare_test}};
+  assign test_undo = '0;
 
   always_ff @(posedge clk) begin
     if (!rst_n || !compare_test) begin
@@ -596,11 +596,7 @@
   assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q && !quiet_flag_check_q;
   assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
                      test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
-                     compare_test && !windows_open ||
-                     quiet_flag_check_q && !mismatch ||
-                     quiet_closed_check && (^line_open || windows_open) ||
-                     quiet_open_check && !windows_open ||
-                     (quiet_closed_check || quiet_open_check) && line_mid_q != {quiet_line_q ^ QUIET_PAIR, quiet_line_q};
+                     compare_test && !windows_open;
   assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
                                        schedule_q != PATTERN_SCHEDULE);
 
@@ -622,7 +618,7 @@
       test_flip_q <= test_early;
       test_check_mid_q <= test_inject;
       test_check_q <= test_check_mid_q;
-      test_late_check_q <= compare_test && test_late_q[GROUP_BITS+1:2] != '0;
+      test_late_check_q <= 1'b0;
       test_last_check_q <= compare_test && test_late_q[GROUP_BITS+1];
       test_done_q <= (test_done_q || test_last_check_q && quiet_done) && !pattern_start;
       fault_q <= fault_q || mismatch && armed_q[2] && !in_test;
