diff -ru a/rtl/top/dsr_ring_node.v b/rtl/top/dsr_ring_node.v
--- a/rtl/top/dsr_ring_node.v
+++ b/rtl/top/dsr_ring_node.v
@@ -13,6 +13,7 @@
 
     output reg        ring_req,
     output reg [3:0]  ring_control,
+    output reg [10:0] ring_clear,
     input             core_ack,
     input      [31:0] snap_miss,
     input      [31:0] snap_overrun,
@@ -21,7 +22,7 @@
     input      [31:0] snap_enc_cycles
 );
 
-    localparam [31:0] ID_VALUE = 32'h44535202;
+    localparam [31:0] ID_VALUE = 32'h44535203;
 
     // Track the byte position in the frame
     reg [2:0] byte_index;
@@ -58,16 +59,37 @@
     // Write CONTROL
     reg  [3:0] control;
     wire       data_byte;
+    wire       last_write_byte;
 
     assign data_byte = ring_in_frame && byte_index >= 3'd2;
+    assign last_write_byte = data_byte && node_hit && write_frame && byte_index == 3'd5;
 
     always @(posedge clk) begin
         if (!rst_n)
             control <= 4'hf;
-        else if (data_byte && node_hit && write_frame && byte_index == 3'd5 && register_address == 8'h01)
+        else if (last_write_byte && register_address == 8'h01)
             control <= ring_in_data[3:0];
     end
 
+    // Decode counter clears
+    // Bits [3:0] clear MISS_COUNT of carriers 0 to 3, [7:4] OVERRUN_COUNT,
+    // then DROP_COUNT, ENC_BITS and ENC_CYCLES.
+    reg [10:0] clear_written;
+
+    always @(*) begin
+        clear_written = 11'b0;
+        if (last_write_byte) begin
+            case (register_address)
+                8'h02:   clear_written[3:0] = ring_in_data[3:0];
+                8'h03:   clear_written[7:4] = ring_in_data[3:0];
+                8'h04:   clear_written[8] = 1'b1;
+                8'h05:   clear_written[9] = 1'b1;
+                8'h06:   clear_written[10] = 1'b1;
+                default: clear_written = 11'b0;
+            endcase
+        end
+    end
+
     // Select the read value
     reg  [31:0] miss_copy;
     reg  [31:0] overrun_copy;
@@ -148,6 +170,24 @@
             ring_control <= control;
     end
 
+    // Hold clears until a round starts, and send each in one round only
+    // A clear written in the cycle that starts a round waits for the next.
+    reg [10:0] clear_pending;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            clear_pending <= 11'b0;
+        else if (round_start)
+            clear_pending <= clear_written;
+        else
+            clear_pending <= clear_pending | clear_written;
+    end
+
+    always @(posedge clk) begin
+        if (round_start)
+            ring_clear <= clear_pending;
+    end
+
     // Copy the counter snapshot
     dsr_clock_gate u_copy_gate (
         .clk         (clk),
diff -ru a/rtl/top/dsr_sat_counter.v b/rtl/top/dsr_sat_counter.v
--- a/rtl/top/dsr_sat_counter.v
+++ b/rtl/top/dsr_sat_counter.v
@@ -4,6 +4,7 @@
 ) (
     input                  clk,
     input                  rst_n,
+    input                  clear,
     input                  count_enable,
     output reg [WIDTH-1:0] count
 );
@@ -15,9 +16,12 @@
             assign full = &count;
 
             // Count up and hold at all ones
+            // A clear keeps the event of its own cycle.
             always @(posedge clk) begin
                 if (!rst_n)
                     count <= {WIDTH{1'b0}};
+                else if (clear)
+                    count <= {{(WIDTH-1){1'b0}}, count_enable};
                 else if (count_enable && !full)
                     count <= count + 1'b1;
             end
@@ -38,6 +42,10 @@
                     count <= {WIDTH{1'b0}};
                     low_ones <= 1'b0;
                     high_ones <= 1'b0;
+                end else if (clear) begin
+                    count <= {{(WIDTH-1){1'b0}}, count_enable};
+                    low_ones <= 1'b0;
+                    high_ones <= 1'b0;
                 end else begin
                     if (step)
                         count[7:0] <= count[7:0] + 1'b1;
diff -ru a/rtl/top/dsr_status.v b/rtl/top/dsr_status.v
--- a/rtl/top/dsr_status.v
+++ b/rtl/top/dsr_status.v
@@ -13,6 +13,7 @@
 
     input             ring_req,
     input      [3:0]  ring_control,
+    input      [10:0] ring_clear,
     output reg        core_ack,
     output reg [3:0]  sensing_on,
 
@@ -48,6 +49,12 @@
         end
     end
 
+    // Clear the counters that the round names, at the snapshot's edge
+    wire        capture;
+    wire [10:0] clear;
+
+    assign clear = ring_clear & {11{capture}};
+
     // Count per carrier
     wire [31:0] miss_count;
     wire [31:0] overrun_count;
@@ -58,6 +65,7 @@
             dsr_sat_counter #(.WIDTH(8)) u_miss (
                 .clk          (clk),
                 .rst_n        (rst_n),
+                .clear        (clear[lane]),
                 .count_enable (miss_event[lane]),
                 .count        (miss_count[8*lane+7:8*lane])
             );
@@ -65,6 +73,7 @@
             dsr_sat_counter #(.WIDTH(8)) u_overrun (
                 .clk          (clk),
                 .rst_n        (rst_n),
+                .clear        (clear[lane + 4]),
                 .count_enable (overrun_event[lane]),
                 .count        (overrun_count[8*lane+7:8*lane])
             );
@@ -80,6 +89,7 @@
     dsr_sat_counter #(.WIDTH(32)) u_drop (
         .clk          (clk),
         .rst_n        (rst_n),
+        .clear        (clear[8]),
         .count_enable (drop_event),
         .count        (drop_count)
     );
@@ -87,6 +97,7 @@
     dsr_sat_counter #(.WIDTH(25)) u_enc_words (
         .clk          (clk),
         .rst_n        (rst_n),
+        .clear        (clear[9]),
         .count_enable (word_event),
         .count        (enc_words)
     );
@@ -94,6 +105,7 @@
     dsr_sat_counter #(.WIDTH(32)) u_enc_cycles (
         .clk          (clk),
         .rst_n        (rst_n),
+        .clear        (clear[10]),
         .count_enable (busy_event),
         .count        (enc_cycles)
     );
@@ -103,7 +115,6 @@
     // snapshot load on its rising edge only. A core reset leaves the snapshot
     // as it is, so a ring copy already under way still sees stable data.
     wire req_seen;
-    wire capture;
     wire snap_clk;
 
     dsr_sync_bit u_req_sync (
diff -ru a/rtl/top/dsr_top.v b/rtl/top/dsr_top.v
--- a/rtl/top/dsr_top.v
+++ b/rtl/top/dsr_top.v
@@ -385,6 +385,7 @@
     // Count status events
     wire        ring_req;
     wire [3:0]  ring_control;
+    wire [10:0] ring_clear;
     wire        core_ack;
     wire [31:0] snap_miss;
     wire [31:0] snap_overrun;
@@ -404,6 +405,7 @@
         .enc_job_busy    (enc_job_busy),
         .ring_req        (ring_req),
         .ring_control    (ring_control),
+        .ring_clear      (ring_clear),
         .core_ack        (core_ack),
         .sensing_on      (sensing_on),
         .snap_miss       (snap_miss),
@@ -426,6 +428,7 @@
         .ring_out_frame  (ring_out_frame),
         .ring_req        (ring_req),
         .ring_control    (ring_control),
+        .ring_clear      (ring_clear),
         .core_ack        (core_ack),
         .snap_miss       (snap_miss),
         .snap_overrun    (snap_overrun),
