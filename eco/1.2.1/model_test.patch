Release 1.2.1: model tests of REVISION (value, write ignored, 0x02C and 0x03C read zero).

diff --git a/tests/test_model.py b/tests/test_model.py
index a00c282..e533e12 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -187,6 +187,18 @@ def test_framing_counter_saturates():
     assert harmonizer.read(model.REG_FRAMING) == 0
 
 
+def test_revision_is_read_only():
+    harmonizer = model.Harmonizer()
+    assert harmonizer.read(model.REG_REVISION) == 0x00001201
+    for data in (0xFFFFFFFF, 0):
+        harmonizer.write(model.REG_REVISION, data)
+        assert harmonizer.read(model.REG_REVISION) == 0x00001201
+    assert harmonizer.read(model.REG_REVISION + 4) == 0
+    assert harmonizer.read(model.REG_MANUAL - 4) == 0
+    assert harmonizer.read(model.REG_FRAMING) == 0
+    assert harmonizer.read(model.REG_CONTROL) == 0b110
+
+
 def test_statistics_word_order():
     harmonizer = model.Harmonizer()
     harmonizer.memories[0][5] = model.secded_encode(model.pack_statistics([1, 2, 3, 4, 5, 6], True))
