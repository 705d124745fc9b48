Release 1.2.1: the ring case as the patched case generator writes it (python3 model/gen_cases.py).

diff --git a/tests/cases/ring/ring.txt b/tests/cases/ring/ring.txt
index 5bde5f3..2f491bd 100644
--- a/tests/cases/ring/ring.txt
+++ b/tests/cases/ring/ring.txt
@@ -58,8 +58,35 @@ w 024 0000ffff
 r 024 00000000 ffffffff
 w 0b0 deadbeef
 r 0b0 00000000 ffffffff
-r 028 00000000 ffffffff
+r 028 00001201 ffffffff
 r 3fc 00000000 ffffffff
+w 028 ffffffff
+r 028 00001201 ffffffff
+w 028 00000000
+r 028 00001201 ffffffff
+r 02c 00000000 ffffffff
+r 03c 00000000 ffffffff
+r 000 4b535648 ffffffff
+r 004 00000005 ffffffff
+r 008 00000001 ffffffff
+r 00c 00ffc040 ffffffff
+r 014 00000000 ffffffff
+r 018 00000000 ffffffff
+r 01c 00000000 ffffffff
+r 020 00000000 ffffffff
+r 024 00000000 ffffffff
+r 040 00005fff ffffffff
+r 044 00002574 ffffffff
+r 048 000053f2 ffffffff
+r 04c 000045ff ffffffff
+r 050 00005bff ffffffff
+r 054 00002ff8 ffffffff
+r 058 00005efc ffffffff
+r 05c 00005fff ffffffff
+r 060 000020ff ffffffff
+r 064 00006fff ffffffff
+r 068 0000200a ffffffff
+r 06c 000057ff ffffffff
 w 004 00000004
 S 2
 W 3
