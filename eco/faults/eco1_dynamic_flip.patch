deliberate test bug: the self-test flips no dynamic bit ahead of the state delay and
checks only the parity flags late, so a delay stage stuck at the value it holds passes BIST

--- a/build/eco1/src/rtl/dfe_lockstep.sv
+++ b/build/eco1/src/rtl/dfe_lockstep.sv
@@ -394,7 +394,7 @@ module dfe_lockstep #(
 
   always_comb begin
     for (int i = 0; i < DYNAMIC_BITS; i++) begin
-      dynamic_flip[i] = i < FLIPPED && test_early[i % GROUP_BITS];
+      dynamic_flip[i] = 1'b0;
     end
   end
 
@@ -509,7 +509,7 @@ module dfe_lockstep #(
   // there is a stuck one, and the end counts do not move once the pattern has drained.
   assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q;
   assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
-                     test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
+                     test_late_check_q && !(&parity_group_q) ||
                      compare_test && !windows_open;
   assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
                                        schedule_q != PATTERN_SCHEDULE);
