Release 1.2.1: the reference model reads REVISION at word address 0x0A.

diff --git a/model/svh_model.py b/model/svh_model.py
index ebc064c..a7a142f 100644
--- a/model/svh_model.py
+++ b/model/svh_model.py
@@ -20,9 +20,11 @@ REG_PARITY = 0x018
 REG_CORRECTED = 0x01C
 REG_UNCORRECTED = 0x020
 REG_FRAMING = 0x024
+REG_REVISION = 0x028
 REG_MANUAL = 0x040
 REG_GAIN = 0x080
 ID_VALUE = 0x4B535648
+REVISION_VALUE = 0x00001201
 
 # memory states as read in STATUS
 FREE, OPEN, CLOSING, SOLVING = 0, 1, 2, 3
@@ -509,6 +511,8 @@ class Harmonizer:
             return self.status()
         if address == REG_INJECT:
             return self.inject
+        if address == REG_REVISION:
+            return REVISION_VALUE
         if address in self.counters:
             return self.counters[address]
         if REG_MANUAL <= address < REG_MANUAL + 48 and address % 4 == 0:
