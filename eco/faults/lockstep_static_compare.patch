deliberate test bug: the lockstep comparator drops the static state (entries, age and
conflict pairs, sector masks), so a difference there is seen only once it reaches a grant

--- a/build/eco1/src/rtl/dfe_lockstep.sv
+++ b/build/eco1/src/rtl/dfe_lockstep.sv
@@ -487,7 +487,7 @@ module dfe_lockstep #(
     end
   end
 
-  assign difference = (GROUPS*GROUP_BITS)'({(main_static_state ^ check_static_state) & static_open,
+  assign difference = (GROUPS*GROUP_BITS)'({{STATIC_BITS{1'b0}},
                                             dynamic_late_q ^ check_dynamic_state})
                       ^ injection;
 
