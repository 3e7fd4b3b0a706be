deliberate test bug: the quiet phase flips grant valid and grant write in neither polarity

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -528,10 +528,6 @@
       dynamic_late_flip[i] = i >= FLIPPED && test_flip_q[i % GROUP_BITS];
       dynamic_check_flip[i] = 1'b0;
     end
-    dynamic_check_flip[GRANT_VALID_BIT] = quiet_polarity[0];
-    dynamic_check_flip[GRANT_VALID_BIT + 1] = quiet_polarity[1];
-    dynamic_late_flip[GRANT_VALID_BIT] = quiet_polarity[2];
-    dynamic_late_flip[GRANT_VALID_BIT + 1] = quiet_polarity[3];
     for (int i = 0; i < STATIC_BITS; i++) begin
       static_flip[i] = test_flip_q[(DYNAMIC_BITS + i) % GROUP_BITS];
     end
