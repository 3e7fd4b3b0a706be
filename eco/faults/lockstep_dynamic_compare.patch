deliberate test bug: the lockstep comparator drops the dynamic state, the main copy's
delayed dynamic state against the checker's, so an upset there raises no alarm

--- a/build/eco1/src/rtl/dfe_lockstep.sv
+++ b/build/eco1/src/rtl/dfe_lockstep.sv
@@ -488,7 +488,7 @@ module dfe_lockstep #(
   end
 
   assign difference = (GROUPS*GROUP_BITS)'({(main_static_state ^ check_static_state) & static_open,
-                                            dynamic_late_q ^ check_dynamic_state})
+                                            {DYNAMIC_BITS{1'b0}}})
                       ^ injection;
 
   always_ff @(posedge clk) begin
