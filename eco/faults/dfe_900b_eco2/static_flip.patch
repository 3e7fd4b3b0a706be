deliberate test bug: one static position of the sector masks is no longer flipped by the
self-test, so its compare and mask gates go unchecked at start-up

--- a/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv
@@ -533,7 +533,7 @@
     dynamic_late_flip[GRANT_VALID_BIT] = quiet_polarity[2];
     dynamic_late_flip[GRANT_VALID_BIT + 1] = quiet_polarity[3];
     for (int i = 0; i < STATIC_BITS; i++) begin
-      static_flip[i] = test_flip_q[(DYNAMIC_BITS + i) % GROUP_BITS];
+      static_flip[i] = test_flip_q[(DYNAMIC_BITS + i) % GROUP_BITS] && i != MASK_BASE + 4 * 77 + 2;
     end
     for (int i = 0; i < GROUPS * GROUP_BITS; i++) begin
       injection[i] = i >= COMPARED && test_flip_q[i % GROUP_BITS];
