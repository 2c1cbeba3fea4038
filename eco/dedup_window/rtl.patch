--- a/rtl/alkes_apb.sv
+++ b/rtl/alkes_apb.sv
@@ -21,6 +21,7 @@
   output logic [7:0]  cost_literal,
   output logic [7:0]  cost_match,
   output logic [7:0]  cost_long,
+  output logic [23:0] dedup_window,
   output logic [3:0]  serial_write_lo,
   output logic [1:0]  serial_write_hi,
   output logic [31:0] serial_wdata,
@@ -139,6 +140,10 @@
       10'h00b: read_value = lost_tlast;
       10'h00c: read_value = table_drops;
       10'h00d: read_value = verify_skips;
+      10'h00e: begin
+        read_value = {8'd0, dedup_window};
+        address_writable = 1'b1;
+      end
       default: address_valid = 1'b0;
     endcase
   end
@@ -182,6 +187,23 @@
     end
   end
 
+  // window write, byte by byte
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      dedup_window <= 24'hffffff;
+    end else if (perform && hold_write && (hold_address == 10'h00e)) begin
+      if (hold_strobe[0]) begin
+        dedup_window[7:0] <= hold_wdata[7:0];
+      end
+      if (hold_strobe[1]) begin
+        dedup_window[15:8] <= hold_wdata[15:8];
+      end
+      if (hold_strobe[2]) begin
+        dedup_window[23:16] <= hold_wdata[23:16];
+      end
+    end
+  end
+
   assign serial_write_lo = (perform && hold_write && (hold_address == 10'h005)) ? hold_strobe : 4'b0;
   assign serial_write_hi = (perform && hold_write && (hold_address == 10'h006)) ? hold_strobe[1:0] : 2'b0;
   assign serial_wdata = hold_wdata;
--- a/rtl/alkes_decision.sv
+++ b/rtl/alkes_decision.sv
@@ -13,6 +13,7 @@
   input  logic [7:0]  cost_literal,
   input  logic [7:0]  cost_match,
   input  logic [7:0]  cost_long,
+  input  logic [23:0] dedup_window,
 
   // lookup result
   input  logic        result_valid,
@@ -49,6 +50,7 @@
   logic        match_negative;
   logic [7:0]  long_weight;
   logic        long_negative;
+  logic [23:0] held_window;
 
   // cost pipeline
   logic [18:0] partial [4];
@@ -59,6 +61,7 @@
   logic        long_better;
 
   // decision fields
+  logic        hit_stands;
   logic        word_clk;
   logic [1:0]  mode;
   logic [23:0] detail;
@@ -93,6 +96,7 @@
     match_weight <= (cost_match < cost_literal) ? cost_literal - cost_match : cost_match - cost_literal;
     long_negative <= cost_long < cost_literal;
     long_weight <= (cost_long < cost_literal) ? cost_literal - cost_long : cost_long - cost_literal;
+    held_window <= dedup_window;
   end
 
   // stage 1: products split by weight nibble
@@ -120,9 +124,13 @@
     long_better <= $signed(long_term) < $signed(match_term);
   end
 
+  // A hit stands only within the window, with the age read as unsigned, so
+  // a negative age needs a window of 2^23 or more.
+  assign hit_stands = result_hit && (result_age <= held_window);
+
   // decision word
-  assign mode = result_hit ? 2'd2 : (long_better ? 2'd1 : 2'd0);
-  assign detail = result_hit ? result_age : (long_better ? {9'd0, held_cover} : {9'd0, held_match});
+  assign mode = hit_stands ? 2'd2 : (long_better ? 2'd1 : 2'd0);
+  assign detail = hit_stands ? result_age : (long_better ? {9'd0, held_cover} : {9'd0, held_match});
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -143,7 +151,7 @@
 
   always_ff @(posedge word_clk) begin
     decision_word <= {detail, held_serial, held_beats, held_lost, held_short, held_stream, mode};
-    count_dedup <= result_hit;
+    count_dedup <= hit_stands;
     count_short <= held_short;
     count_lost <= held_lost;
     count_drops <= held_drops;
--- a/rtl/alkes_mms.sv
+++ b/rtl/alkes_mms.sv
@@ -123,6 +123,7 @@
   logic [7:0]   cost_literal;
   logic [7:0]   cost_match;
   logic [7:0]   cost_long;
+  logic [23:0]  dedup_window;
   logic [31:0]  blocks;
   logic [31:0]  dedup_hits;
   logic [31:0]  short_blocks;
@@ -633,6 +634,7 @@
     .cost_literal   (cost_literal),
     .cost_match     (cost_match),
     .cost_long      (cost_long),
+    .dedup_window   (dedup_window),
     .result_valid   (result_valid),
     .result_hit     (result_hit),
     .result_age     (result_age),
@@ -679,6 +681,7 @@
     .cost_literal    (cost_literal),
     .cost_match      (cost_match),
     .cost_long       (cost_long),
+    .dedup_window    (dedup_window),
     .serial_write_lo (serial_write_lo),
     .serial_write_hi (serial_write_hi),
     .serial_wdata    (serial_wdata),
