deliberate test bug: the quiet phase sets no insert flag, so no window closes while the windows
are checked

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -449,7 +449,7 @@
     end else begin
       entry_write_mid_q <= main_entry_writes;
       entry_write_late_q <= entry_write_mid_q;
-      insert_mid_q <= quiet_active_q ? {2{!quiet_step_q[7]}} : {main_rmw_done_valid, main_mask_insert};
+      insert_mid_q <= quiet_active_q ? 2'b00 : {main_rmw_done_valid, main_mask_insert};
       insert_late_q <= insert_mid_q;
     end
   end
