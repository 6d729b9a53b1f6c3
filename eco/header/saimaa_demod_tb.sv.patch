--- a/tb/saimaa_demod_tb.sv
+++ b/tb/saimaa_demod_tb.sv
@@ -227,6 +227,7 @@
     reg [15:0] header_hop [0:MAX_HEADERS-1];
     integer hops_complete = 0;
     real    hop_end_time = 0.0;
+    integer headers_as_data = 0;
 
     integer request_count = 0;
     integer requests_done = 0;
@@ -279,6 +280,7 @@
             last_hop = 16'd0;
             header_count = 0;
             hops_complete = 0;
+            headers_as_data = 0;
             request_count = 0;
             requests_done = 0;
             requests_skipped = 0;
@@ -290,15 +292,31 @@
         end
     endtask
 
+    function automatic reserved_set(input [31:0] data);
+        begin
+            case (data[31:28])
+                4'd1: reserved_set = |data[20:16];
+                4'd2: reserved_set = |data[27:22] || |data[15:12];
+                4'd3: reserved_set = |data[27:16];
+                default: reserved_set = |data[27:0];
+            endcase
+        end
+    endfunction
+
+    // Inside an open hop a header word with a reserved bit set is a data word.
     task automatic parse_word(input [32:0] word);
         real    now;
         integer waiting;
         integer span;
+        reg     as_data;
         begin
             now = core_time();
             words_accepted = words_accepted + 1;
             words_since_first = words_since_first + 1;
-            if (word[32]) begin
+            as_data = word[32] && hop_open && reserved_set(word[31:0]);
+            if (as_data)
+                headers_as_data = headers_as_data + 1;
+            if (word[32] && !as_data) begin
                 case (word[31:28])
                     4'd1: begin
                         if (hop_open) begin
@@ -1079,8 +1097,8 @@
                     count_error;
                 end
             end
-            $display("case %0s: %0d frames checked, %0d skipped by overrun, %0d status packets", case_name,
-                     frames_received, frames_skipped, status_received);
+            $display("case %0s: %0d frames checked, %0d skipped by overrun, %0d status packets, %0d header words taken as data",
+                     case_name, frames_received, frames_skipped, status_received, headers_as_data);
         end
     endtask
 
@@ -1391,7 +1409,7 @@
                 end
             end
 
-            "malformed", "config", "ties", "repeat_hops": begin
+            "malformed", "config", "ties", "repeat_hops", "header_between", "header_inside": begin
                 load_case(test_name);
                 deadline_cycle = core_cycle + 2 * case_words + 20000;
                 power_up(1'b1);
