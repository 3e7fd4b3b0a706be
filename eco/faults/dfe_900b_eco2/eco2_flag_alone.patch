deliberate test bug: the quiet phase raises no comparator flag alone, so an input of the alarm's
reduction stuck at 0 is never seen

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -407,7 +407,7 @@
   always_ff @(posedge clk) begin
     parity_mid_q <= parity_in ^ {PARITY_GROUPS{|test_early}};
     parity_out_q <= parity_mid_q;
-    parity_group_q <= parity_checker ^ parity_out_q | quiet_alone[FLAGS-1:GROUPS];
+    parity_group_q <= parity_checker ^ parity_out_q;
   end
 
   // dynamic state, two cycles late
@@ -550,7 +550,7 @@
 
   always_ff @(posedge clk) begin
     for (int g = 0; g < GROUPS; g++) begin
-      group_q[g] <= |difference[g * GROUP_BITS +: GROUP_BITS] || quiet_alone[g];
+      group_q[g] <= |difference[g * GROUP_BITS +: GROUP_BITS];
     end
   end
 
