--- a/model/amla_rre.py
+++ b/model/amla_rre.py
@@ -241,7 +241,7 @@
     else:
         reliability = 3
     if flip_count > 1:
-        reliability = 0
+        reliability = 1
     return hard, reliability
 
 
