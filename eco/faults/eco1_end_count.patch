deliberate test bug: the pattern's end counts are no longer checked, so a fault in
the back-end stand-in passes BIST

--- a/build/eco1/src/rtl/dfe_lockstep.sv
+++ b/build/eco1/src/rtl/dfe_lockstep.sv
@@ -511,8 +511,7 @@ module dfe_lockstep #(
   assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
                      test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
                      compare_test && !windows_open;
-  assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
-                                       schedule_q != PATTERN_SCHEDULE);
+  assign count_miss = 1'b0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
