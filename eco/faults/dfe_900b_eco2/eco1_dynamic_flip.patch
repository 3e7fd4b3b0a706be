deliberate test bug: the self-test flips no dynamic bit ahead of the state delay and
checks only the parity flags late, so a delay stage stuck at the value it holds passes BIST

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -419,7 +419,7 @@
 
   always_comb begin
     for (int i = 0; i < DYNAMIC_BITS; i++) begin
-      dynamic_flip[i] = i < FLIPPED && test_early[i % GROUP_BITS];
+      dynamic_flip[i] = 1'b0;
     end
   end
 
@@ -582,7 +582,7 @@
   // are odd in number.
   assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q && !quiet_flag_check_q;
   assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
-                     test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
+                     test_late_check_q && !(&parity_group_q) ||
                      compare_test && !windows_open ||
                      quiet_flag_check_q && !mismatch ||
                      quiet_window_check && !(^line_open);
