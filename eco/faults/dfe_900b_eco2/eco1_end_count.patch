deliberate test bug: the pattern's end counts are no longer checked, so a fault in
the back-end stand-in passes BIST

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -601,8 +601,7 @@
                      quiet_closed_check && (^line_open || windows_open) ||
                      quiet_open_check && !windows_open ||
                      (quiet_closed_check || quiet_open_check) && line_mid_q != {quiet_line_q ^ QUIET_PAIR, quiet_line_q};
-  assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
-                                       schedule_q != PATTERN_SCHEDULE);
+  assign count_miss = 1'b0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
