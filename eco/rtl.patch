--- a/rtl/part_in.v
+++ b/rtl/part_in.v
@@ -10,6 +10,7 @@
     output reg          reset,
     output reg  [4:0]   prb_count,
     output reg  [5:0]   thr_mult,
+    output reg  [4:0]   delay_limit,
     output reg          pilot_write,
     output reg  [7:0]   pilot_address,
     output reg  [31:0]  pilot_data,
@@ -75,6 +76,7 @@
     // packet capture, latched into the active copy at the first pilot of a symbol
     reg [4:0] packet_prb_count;
     reg [5:0] packet_thr_mult;
+    reg [4:0] packet_delay_limit;
 
     wire symbol_start = word_pilot && position == 2'd0 && index == 7'd0;
 
@@ -82,16 +84,22 @@
         if (reset) begin
             packet_prb_count <= 5'd1;
             packet_thr_mult <= 6'd0;
+            packet_delay_limit <= 5'd0;
             prb_count <= 5'd1;
             thr_mult <= 6'd0;
+            delay_limit <= 5'd0;
         end else begin
             if (word_packet && position == 2'd0)
                 packet_prb_count <= {1'b0, word_data[3:0]} + 5'd1;
             if (word_packet && position == 2'd2)
                 packet_thr_mult <= word_data[21:16];
+            // a maximum delay of 32 or more removes no tap, so it is kept as 0
+            if (word_packet && position == 2'd3)
+                packet_delay_limit <= word_data[23:21] == 3'd0 ? word_data[20:16] : 5'd0;
             if (symbol_start) begin
                 prb_count <= packet_prb_count;
                 thr_mult <= packet_thr_mult;
+                delay_limit <= packet_delay_limit;
             end
         end
     end
--- a/rtl/part_thr.v
+++ b/rtl/part_thr.v
@@ -4,6 +4,7 @@
     input  wire         scan_en,
     input  wire [4:0]   prb_count,
     input  wire [5:0]   thr_mult,
+    input  wire [4:0]   delay_limit,
     input  wire         pilot_write,
     input  wire [7:0]   pilot_address,
     input  wire [31:0]  pilot_data,
@@ -166,6 +167,8 @@
     end
 
     // window decision
+    wire beyond_limit = delay_limit != 5'd0 && !stage_index[3][5] && stage_index[3][4:0] > delay_limit;
+
     always @(posedge gated_clk) begin
         if (reset)
             window_valid <= 1'b0;
@@ -173,7 +176,7 @@
             window_valid <= stage_valid[3] && stage_pass[3] == PASS_WINDOW;
         window_stream <= stage_stream[3];
         window_index <= stage_index[3];
-        window_data <= noise ? 32'd0 : stage_data[3];
+        window_data <= (noise || beyond_limit) ? 32'd0 : stage_data[3];
     end
 
     // floor engine and per-stream results
--- a/rtl/pud_part.v
+++ b/rtl/pud_part.v
@@ -23,6 +23,7 @@
     wire         reset;
     wire [4:0]   prb_count;
     wire [5:0]   thr_mult;
+    wire [4:0]   delay_limit;
     wire         pilot_write;
     wire [7:0]   pilot_address;
     wire [31:0]  pilot_data;
@@ -46,6 +47,7 @@
         .reset          (reset),
         .prb_count      (prb_count),
         .thr_mult       (thr_mult),
+        .delay_limit    (delay_limit),
         .pilot_write    (pilot_write),
         .pilot_address  (pilot_address),
         .pilot_data     (pilot_data),
@@ -173,6 +175,7 @@
         .scan_en        (scan_en),
         .prb_count      (prb_count),
         .thr_mult       (thr_mult),
+        .delay_limit    (delay_limit),
         .pilot_write    (pilot_write),
         .pilot_address  (pilot_address),
         .pilot_data     (pilot_data),
