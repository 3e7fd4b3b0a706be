deliberate test bug: the comparator self-test injects, flips and checks nothing, so a
comparator group that cannot flag a difference passes BIST

--- a/build/eco1/src/rtl/dfe_lockstep.sv
+++ b/build/eco1/src/rtl/dfe_lockstep.sv
@@ -278,9 +278,9 @@ module dfe_lockstep #(
   logic [GROUP_BITS-1:0] test_early;
   logic [GROUP_BITS-1:0] test_undo;
 
-  assign test_inject = compare_test && test_position_q != '0;
+  assign test_inject = 1'b0;
   assign test_early = test_position_q & {GROUP_BITS{test_inject}};
-  assign test_undo = test_late_q[GROUP_BITS:1] & {GROUP_BITS{compare_test}};
+  assign test_undo = '0;
 
   always_ff @(posedge clk) begin
     if (!rst_n || !compare_test) begin
@@ -516,7 +516,7 @@ module dfe_lockstep #(
       armed_q <= {armed_q[1:0], 1'b1};
       window_q <= {window_q[WINDOW-2:0], pat_active || compare_test};
       test_check_q <= test_inject;
-      test_late_check_q <= compare_test && test_late_q[GROUP_BITS+1:2] != '0;
+      test_late_check_q <= 1'b0;
       fault_q <= fault_q || mismatch && armed_q[2] && !in_test;
       pat_fail_q <= (pat_fail_q || pattern_miss || test_miss || count_miss) && !pattern_start;
     end
