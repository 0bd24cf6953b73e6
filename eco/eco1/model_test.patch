--- a/model/test_amla_rre.py
+++ b/model/test_amla_rre.py
@@ -189,8 +189,9 @@
 def test_formatter_stable_and_multiple_flips():
     assert format_cell(senses("1111111"), 48) == (1, 3)
     assert format_cell(senses("0000000"), 8) == (0, 3)
-    assert format_cell(senses("0010000"), 48) == (0, 0)
-    assert format_cell(senses("0101010"), 8) == (0, 0)
+    assert format_cell(senses("0010000"), 48) == (0, 1)
+    assert format_cell(senses("0101010"), 8) == (0, 1)
+    assert format_cell(senses("0110000"), 88) == (0, 1)
 
 
 def test_formatter_reliability_steps():
