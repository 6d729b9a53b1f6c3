--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -112,7 +112,7 @@
 signed 8 bits. Sample 0 is the earlier one.
 
 A header word (``in_hdr`` = 1) has its type in ``in_data[31:28]``. Bits not
-listed are reserved and should be 0; they are ignored.
+listed are reserved and should be 0.
 
 .. list-table::
    :header-rows: 1
@@ -120,26 +120,41 @@
    * - type
      - word
      - fields
+     - reserved bits
    * - 1
      - hop header
      - ``[27:25]`` sub-band, ``[24:21]`` frame epoch, ``[15:0]`` hop number
+     - ``[20:16]``
    * - 2
      - configuration
      - ``[21:16]`` channel, ``[11:0]`` frequency word (signed)
+     - ``[27:22]``, ``[15:12]``
    * - 3
      - status request
      - ``[15:0]`` tag
+     - ``[27:16]``
    * - others
      - ignored
      - dropped and counted in ``words_dropped``
+     - ``[27:0]``
+
+While no hop is open, reserved bits are ignored. Inside an open hop (see Hop
+framing), a header word with any reserved bit set is taken as a data word: its
+32 bits are the hop's next two samples, and it counts toward the hop's 512 data
+words. Such a word is most likely a data word whose header bit was upset in
+the FIFO, so this keeps the hop aligned. No counter counts it.
 
 Hop framing
 ~~~~~~~~~~~
 
 A hop header opens a hop of its sub-band. The next 512 data words are the hop's
-samples (1024 samples, 16 FSK symbols for every channel of the sub-band).
-Configuration words, status requests and ignored headers may stand anywhere,
-inside a hop too, and are not counted as data words.
+samples (1024 samples, 16 FSK symbols for every channel of the sub-band), and
+the hop is open from its header until its 512th data word or until a hop header
+cuts it. Configuration words, status requests and ignored headers with their
+reserved bits at 0 may stand anywhere, inside a hop too, and are not counted as
+data words. A header word with a reserved bit set is a data word while a hop is
+open (see Ingress words), so a hop header with a reserved bit set opens a hop
+only while none is open, and never cuts one.
 
 - After the 512th data word the hop is complete, and the filter is flushed with
   one block of eight zero samples.
