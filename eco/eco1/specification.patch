--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -457,7 +457,7 @@
   P16 = 16f + 8, and V is its bin's compare valley. The hard bit is s0 when
   P16 > V and s6 otherwise. With d = abs(P16 - V), rel is 0 for d < 8, 1 for
   d < 24, 2 for d < 40 and 3 beyond. A cell that flips more than once
-  (nf > 1) gets rel = 0.
+  (nf > 1) gets rel = 1.
 
 Cell i goes out as ``decoder_data[3i+2:3i]`` = {rel[1:0], hard}. The hard bit
 is what a read at the valley would have returned. A cell that flips above the
