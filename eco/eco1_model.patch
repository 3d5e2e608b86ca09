--- a/model/ctb_reference.py
+++ b/model/ctb_reference.py
@@ -312,6 +312,28 @@
 
 
 # -----------------------------------------------------------------------------
+# Status port
+# -----------------------------------------------------------------------------
+
+STATUS_ADDRESS = 0x1F
+STATUS_MAP_VALID = 0
+STATUS_STREAM_QUEUED = 8
+STATUS_EXPRESS_QUEUED = 16
+
+
+def status_word(map_valid, queued_streams=(), express_queued=False, streams=8):
+    """STATUS from its flags. queued_streams lists the streams that have a
+    frame of which the queue has taken a word and which is not yet sent whole.
+    A stream numbered streams or above is not built and reads zero."""
+    word = int(bool(map_valid)) << STATUS_MAP_VALID
+    for s in queued_streams:
+        if s < streams:
+            word |= 1 << (STATUS_STREAM_QUEUED + s)
+    word |= int(bool(express_queued)) << STATUS_EXPRESS_QUEUED
+    return word
+
+
+# -----------------------------------------------------------------------------
 # Line library for the testbench
 # -----------------------------------------------------------------------------
 
@@ -480,6 +502,9 @@
     packets = fragments(body, [60], 2)
     assert packets[0][7] == SMD_S[2] and packets[1][6:8] == bytes((SMD_C[2], FRAG_COUNT[0]))
     assert packets[1][-4:] == fcs(body)
+    assert status_word(1) == 0x00000001
+    assert status_word(1, range(8), True) == 0x0001FF01
+    assert status_word(0, range(8), streams=4) == 0x00000F00
     return True
 
 
