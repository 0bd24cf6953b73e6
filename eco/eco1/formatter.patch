--- a/rtl/rre_formatter.sv
+++ b/rtl/rre_formatter.sv
@@ -155,7 +155,7 @@
     end
 
     assign word[3*lane] = above ? low1 : high1;
-    assign word[3*lane + 1 +: 2] = none1 ? 2'd3 : (several1 ? 2'd0 : band);
+    assign word[3*lane + 1 +: 2] = none1 ? 2'd3 : (several1 ? 2'd1 : band);
   end
 
   assign word[384 +: 8] = beat1;
