--- a/rtl/top/dsr_ring_node.v
+++ b/rtl/top/dsr_ring_node.v
@@ -21,7 +21,7 @@
     input      [31:0] snap_enc_cycles
 );
 
-    localparam [31:0] ID_VALUE = 32'h44535201;
+    localparam [31:0] ID_VALUE = 32'h44535202;
 
     // Track the byte position in the frame
     reg [2:0] byte_index;
--- a/rtl/top/dsr_status.v
+++ b/rtl/top/dsr_status.v
@@ -24,6 +24,8 @@
 );
 
     // Register events
+    // Misses and overruns of a carrier count only while its sensing bit is
+    // set in the core's copy of CONTROL, in the cycle that brings the event.
     reg [3:0] miss_event;
     reg [3:0] overrun_event;
     reg       drop_event;
@@ -38,8 +40,8 @@
             word_event <= 1'b0;
             busy_event <= 1'b0;
         end else begin
-            miss_event <= re_miss;
-            overrun_event <= re_overrun;
+            miss_event <= re_miss & sensing_on;
+            overrun_event <= re_overrun & sensing_on;
             drop_event <= drop_pulse;
             word_event <= coded_word;
             busy_event <= enc_job_busy;
