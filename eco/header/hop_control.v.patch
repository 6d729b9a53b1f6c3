--- a/rtl/hop_control.v
+++ b/rtl/hop_control.v
@@ -36,14 +36,22 @@
     wire [3:0] header_type = fifo_data[31:28];
     wire [2:0] subband = fifo_data[27:25];
     wire [5:0] channel = fifo_data[21:16];
+    wire       word_is_header;
 
-    wire hop_header = pop & fifo_hdr & (header_type == 4'd1);
-    wire config_word = pop & fifo_hdr & (header_type == 4'd2);
-    wire status_word = pop & fifo_hdr & (header_type == 4'd3);
-    wire ignored_header = pop & fifo_hdr & (header_type != 4'd1) & (header_type != 4'd2) & (header_type != 4'd3);
+    header_check u_header_check (
+        .fifo_hdr       (fifo_hdr),
+        .hop_open       (hop_open_q),
+        .fifo_data      (fifo_data),
+        .word_is_header (word_is_header)
+    );
+
+    wire hop_header = pop & word_is_header & (header_type == 4'd1);
+    wire config_word = pop & word_is_header & (header_type == 4'd2);
+    wire status_word = pop & word_is_header & (header_type == 4'd3);
+    wire ignored_header = pop & word_is_header & (header_type != 4'd1) & (header_type != 4'd2) & (header_type != 4'd3);
     wire channel_kept = ({1'b0, channel} < CHANNELS);
     wire config_write = config_word & channel_kept;
-    wire data_word = pop & ~fifo_hdr;
+    wire data_word = pop & ~word_is_header;
     wire sample_word = data_word & hop_open_q;
     wire last_sample = sample_word & (word_count_q == 9'd511);
 
