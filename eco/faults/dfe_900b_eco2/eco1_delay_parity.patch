deliberate test bug: the delay line's parity flags reach neither the alarm nor the
self-test's pattern and late checks, only the quiet phase's check that each flag can
rise, so a checker input stuck at a value that changes no schedule passes BIST

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -558,7 +558,7 @@
   // a mismatch from pattern work that drains after pat_active falls is still a pattern fail
   assign pattern_start = pat_active && !window_q[0];
   assign in_test = |window_q;
-  assign mismatch = |group_q || |parity_group_q;
+  assign mismatch = |group_q;
   assign windows_open = &entry_open && &line_open;
 
   // quiet phase steps
@@ -595,9 +595,9 @@
   // in number and not all open, and once the flags are clear every window is open.
   assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q && !quiet_flag_check_q;
   assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
-                     test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
+                     test_late_check_q && !(&group_q[LATE_GROUPS-1:0]) ||
                      compare_test && !windows_open ||
-                     quiet_flag_check_q && !mismatch ||
+                     quiet_flag_check_q && !(mismatch || |parity_group_q) ||
                      quiet_closed_check && (^line_open || windows_open) ||
                      quiet_open_check && !windows_open ||
                      (quiet_closed_check || quiet_open_check) && line_mid_q != {quiet_line_q ^ QUIET_PAIR, quiet_line_q};
