deliberate test bug: the lockstep comparator drops the static state (entries, age and
conflict pairs, sector masks), so a difference there is seen only once it reaches a grant

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -546,7 +546,7 @@
   assign static_operand = main_static_state ^ static_flip;
   assign static_difference = static_operand ^ check_static_state;
   assign dynamic_difference = (dynamic_late_q ^ dynamic_late_flip) ^ (check_dynamic_state ^ dynamic_check_flip);
-  assign difference = (GROUPS*GROUP_BITS)'({static_difference & static_open, dynamic_difference}) ^ injection;
+  assign difference = (GROUPS*GROUP_BITS)'({{STATIC_BITS{1'b0}}, dynamic_difference}) ^ injection;
 
   always_ff @(posedge clk) begin
     for (int g = 0; g < GROUPS; g++) begin
