deliberate test bug: the merge no longer poisons the check bits of a word whose source
was uncorrectable, so the written-back word reads as good data

--- a/build/dfe_900b_eco2/src/rtl/dfe_merge.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_merge.sv
@@ -233,7 +233,7 @@
     );
 
     // poisoned check bits decode as a double error
-    assign merged_check[j] = check ^ {6'd0, poison[j], poison[j]};
+    assign merged_check[j] = check;
   end
 
   always_ff @(posedge clk) begin
