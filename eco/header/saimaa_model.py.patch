--- a/model/saimaa_model.py
+++ b/model/saimaa_model.py
@@ -37,6 +37,14 @@
 HEADER_STATUS = 3
 COUNTER_MAX = 0xFFFF
 
+# reserved bits of a header word by type
+RESERVED_BITS = {
+    HEADER_HOP: 0x001F0000,
+    HEADER_CONFIG: 0x0FC0F000,
+    HEADER_STATUS: 0x0FFF0000,
+}
+OTHER_RESERVED_BITS = 0x0FFFFFFF
+
 KEPT_BINS = {
     8: (0, 1, 2, 3, 4, 5, 6, 7),
     7: (0, 1, 2, 3, 5, 6, 7),
@@ -118,6 +126,10 @@
     return (1 << 32) | (HEADER_STATUS << 28) | (tag & 0xFFFF)
 
 
+def reserved_set(data):
+    return bool(data & RESERVED_BITS.get(data >> 28, OTHER_RESERVED_BITS))
+
+
 # HOP FRAMING
 
 @dataclass
@@ -147,7 +159,8 @@
         self.words_dropped = min(self.words_dropped + 1, COUNTER_MAX)
 
 
-def frame_hops(words, bins_per_subband=8):
+# header_check=False gives the framing of the releases before the header check.
+def frame_hops(words, bins_per_subband=8, header_check=True):
     channels = 8 * bins_per_subband
     pending = [0] * channels
     status = Status()
@@ -156,9 +169,14 @@
 
     for word in words:
         data = word & 0xFFFFFFFF
+        header = (word >> 32) & 1
+
+        # Inside an open hop a header word with a reserved bit set is an upset data word.
+        if header and header_check and current is not None and reserved_set(data):
+            header = 0
 
         # data word
-        if not (word >> 32) & 1:
+        if not header:
             if current is None:
                 status.count_drop()
                 continue
@@ -537,8 +555,8 @@
 
 # The overrun rule depends on egress timing and is not modelled. Every whole
 # frame is decoded as soon as it completes, as with out_ready held high.
-def receive(words, bins_per_subband=8, taps=FILTER_TAPS, alpha=ALPHA):
-    hops, status = frame_hops(words, bins_per_subband)
+def receive(words, bins_per_subband=8, taps=FILTER_TAPS, alpha=ALPHA, header_check=True):
+    hops, status = frame_hops(words, bins_per_subband, header_check)
     deinterleaver = Deinterleaver(8 * bins_per_subband, alpha)
     frames = []
     metrics = {}
