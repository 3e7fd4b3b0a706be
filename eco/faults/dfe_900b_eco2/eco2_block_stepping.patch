deliberate test bug: the quiet phase holds both line registers in block 0, so window terms of
the other blocks are never selected in the self-test

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -455,7 +455,7 @@
   end
 
   always_ff @(posedge clk) begin
-    line_mid_q <= quiet_active_q ? {quiet_step_q[6:0] ^ QUIET_PAIR, quiet_step_q[6:0]} : {main_rmw_done_buf, main_ins_buf};
+    line_mid_q <= quiet_active_q ? {3'd0, quiet_step_q[3:0] ^ QUIET_PAIR[3:0], 3'd0, quiet_step_q[3:0]} : {main_rmw_done_buf, main_ins_buf};
     line_late_q <= line_mid_q;
   end
 
@@ -600,7 +600,7 @@
                      quiet_flag_check_q && !mismatch ||
                      quiet_closed_check && (^line_open || windows_open) ||
                      quiet_open_check && !windows_open ||
-                     (quiet_closed_check || quiet_open_check) && line_mid_q != {quiet_line_q ^ QUIET_PAIR, quiet_line_q};
+                     (quiet_closed_check || quiet_open_check) && line_mid_q != {3'd0, quiet_line_q[3:0] ^ QUIET_PAIR[3:0], 3'd0, quiet_line_q[3:0]};
   assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
                                        schedule_q != PATTERN_SCHEDULE);
 
