deliberate test bug: the merge takes the new data and strobe words from the write
buffer without the decoder's single-error correction

--- a/build/dfe_900b_eco2/src/rtl/dfe_merge.sv
+++ b/build/dfe_900b_eco2/src/rtl/dfe_merge.sv
@@ -171,7 +171,7 @@
       end
     end
     if (step[5] || step[6]) begin
-      new_word <= decode_out;
+      new_word <= decode_data;
       new_ue <= decode_ue;
     end
   end
@@ -195,7 +195,7 @@
 
   always_ff @(posedge clk) begin
     if (step[4]) begin
-      strobe_word <= strobe_out;
+      strobe_word <= read_strobe;
       strobe_ue <= strobe_decode_ue;
     end
   end
