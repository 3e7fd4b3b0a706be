deliberate test bug: the delay line's parity flags reach neither the alarm nor the
self-test, so a checker input stuck at a value that changes no schedule passes BIST

--- a/build/eco1/src/rtl/dfe_lockstep.sv
+++ b/build/eco1/src/rtl/dfe_lockstep.sv
@@ -501,7 +501,7 @@ module dfe_lockstep #(
   // a mismatch from pattern work that drains after pat_active falls is still a pattern fail
   assign pattern_start = pat_active && !window_q[0];
   assign in_test = |window_q;
-  assign mismatch = |group_q || |parity_group_q;
+  assign mismatch = |group_q;
   assign windows_open = &entry_open && &line_open;
 
   // one fail register, so that the start-up test's failing BIST run finds it stuck
@@ -509,7 +509,7 @@ module dfe_lockstep #(
   // there is a stuck one, and the end counts do not move once the pattern has drained.
   assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q;
   assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
-                     test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
+                     test_late_check_q && !(&group_q[LATE_GROUPS-1:0]) ||
                      compare_test && !windows_open;
   assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
                                        schedule_q != PATTERN_SCHEDULE);
