--- a/model/test_model.py
+++ b/model/test_model.py
@@ -340,6 +340,47 @@
     return model.symbol_pairs(count + 1)
 
 
+# HEADER CHECK (R14, R15)
+
+# The least reserved bit of each type
+def upset_word(kind):
+    reserved = model.RESERVED_BITS.get(kind, model.OTHER_RESERVED_BITS)
+    return (1 << 32) | (kind << 28) | (reserved & -reserved)
+
+
+def check_header_check(framer):
+    data = model.data_word([(1, 2), (3, 4)])
+    upsets = [upset_word(kind) for kind in range(16)]
+    words = [model.hop_header(1, 2, 21) | (1 << 17)]                         # no hop open
+    words += [data] * 100 + upsets
+    words += [model.config_word(9, 55), model.status_word(0x1234), 1 << 32]  # reserved bits at 0
+    words += [data] * (512 - 100 - len(upsets))
+    words += [model.config_word(14, -9) | (1 << 27), model.status_word(0x4321) | (1 << 20), upset_word(9)]
+    words += [model.hop_header(1, 3, 22) | (0x1F << 16)]                      # left open
+    hops, status = framer(words)
+    failures = []
+    if [hop.number for hop in hops] != [21, 22]:
+        failures.append(f"hops {[hop.number for hop in hops]}")
+    elif not hops[0].complete or hops[0].cut or hops[0].subband != 1:
+        failures.append("the hop with the upset words is not complete, or was cut")
+    elif hops[0].samples[200:232] != [sample for word in upsets for sample in model.unpack_samples(word)]:
+        failures.append("the upset words are not the hop's samples 200 to 231")
+    elif hops[1].frequency[1] != 55 or hops[1].frequency[6] != -9:
+        failures.append("configuration words not taken")
+    got = (status.hops_cut, status.words_dropped, status.config_writes, status.hop_number, status.requests)
+    if got != (0, 2, 2, 22, [0x1234, 0x4321]):
+        failures.append(f"status {got}")
+    return failures
+
+
+def framing_without_check(words):
+    return model.frame_hops(words, header_check=False)
+
+
+def framing_checked_everywhere(words):
+    return model.frame_hops([word & 0xFFFFFFFF if model.reserved_set(word & 0xFFFFFFFF) else word for word in words])
+
+
 # FRAME POINTERS
 
 def check_pointers(deinterleaver_class):
@@ -432,6 +473,10 @@
      "banks read with alpha 0x40"),
     ("ranks and bit metrics", check_ranks, model.ranks, ranks_ties_low, "ties to the lower index"),
     ("hop framing and status counters", check_framing, model.frame_hops, framing_missing_cut, "a lost cut count"),
+    ("header words with reserved bits set inside a hop (R15)", check_header_check, model.frame_hops,
+     framing_without_check, "no header check"),
+    ("header words with reserved bits set between hops (R14)", check_header_check, model.frame_hops,
+     framing_checked_everywhere, "the check outside a hop too"),
     ("metric words of cut hops", check_cut_words, model.symbol_pairs, pairs_one_block_early,
      "a two-symbol block one block early"),
     ("frame pointers", check_pointers, model.Deinterleaver, DeinterleaverAlwaysWhole, "the flag never cleared"),
