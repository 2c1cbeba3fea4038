--- a/rtl/alkes_ingress.sv
+++ b/rtl/alkes_ingress.sv
@@ -42,6 +42,8 @@
   logic [255:0] skid_data;
   logic         skid_last;
   logic [2:0]   skid_tid;
+  logic         skid_first;
+  logic [47:0]  skid_serial;
   logic         skid_enable;
   logic         skid_clk;
   logic         head_clk;
@@ -49,6 +51,8 @@
   logic [2:0]   head_tid;
   logic [7:0]   head_tid_onehot;
   logic [2:0]   next_tid;
+  logic         head_first;
+  logic [47:0]  head_serial;
 
   logic [7:0]   active;
   logic [7:0]   full;
@@ -60,11 +64,22 @@
   logic         head_short;
   logic         head_lost;
   logic         new_block;
-  logic [47:0]  serial_written;
-  logic         serial_write;
+
+  logic [7:0]   port_open;
+  logic [7:0]   port_full;
+  logic [8:0]   port_count [8];
+  logic [7:0]   in_tid_onehot;
+  logic         port_first;
+  logic         port_end;
+  logic         first_beat;
+  logic [47:0]  serial_count;
+  logic         serial_pending;
   logic         serial_carry;
-  logic [23:0]  serial_low_next;
-  logic [23:0]  serial_high_next;
+  logic [3:0]   serial_write_lo_q;
+  logic [1:0]   serial_write_hi_q;
+  logic [31:0]  serial_wdata_q;
+  logic         serial_write_q;
+  logic [47:0]  serial_taken;
 
   // skid buffer with a registered ready
   assign accept = in_tvalid && in_tready;
@@ -97,6 +112,8 @@
     skid_data <= in_tdata;
     skid_last <= in_tlast;
     skid_tid <= in_tid;
+    skid_first <= port_first;
+    skid_serial <= serial_taken;
   end
 
   // head register
@@ -114,6 +131,8 @@
     head_last <= skid_valid ? skid_last : in_tlast;
     head_tid <= next_tid;
     head_tid_onehot <= 8'b1 << next_tid;
+    head_first <= skid_valid ? skid_first : port_first;
+    head_serial <= skid_valid ? skid_serial : serial_taken;
   end
 
   // look up the head beat's stream
@@ -165,40 +184,91 @@
     end
   end
 
-  // serial counter, a register write wins over the advance
-  // The counter advances in two halves, with the carry between them kept
-  // as a flag, so that no 48-bit carry chain sits behind the beat decision.
+  // Port-side stream table: the same block boundaries as the stream table above,
+  // kept for the beats as the port accepts them, so that a first beat is known on
+  // acceptance. The beat in the skid register and the beat in the head register
+  // are accepted but not yet counted in the stream table above.
+  assign in_tid_onehot = 8'b1 << in_tid;
+
+  always_comb begin
+    port_first = 1'b1;
+    port_end = in_tlast;
+    for (int t = 0; t < 8; t++) begin
+      if (in_tid_onehot[t]) begin
+        port_first = !port_open[t];
+        port_end = in_tlast || port_full[t];
+      end
+    end
+  end
+
+  assign first_beat = accept && port_first;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port_open <= 8'b0;
+      port_full <= 8'b0;
+      for (int t = 0; t < 8; t++) begin
+        port_count[t] <= 9'd0;
+      end
+    end else begin
+      for (int t = 0; t < 8; t++) begin
+        if (accept && in_tid_onehot[t]) begin
+          port_open[t] <= !port_end;
+          port_full[t] <= !port_end && (port_count[t] == 9'd510);
+          port_count[t] <= port_end ? 9'd0 : port_count[t] + 9'd1;
+        end
+      end
+    end
+  end
+
+  // Serial counter. A block takes the counter's value in the cycle in which the port
+  // accepts its first beat, and the value travels with the beat through the skid and
+  // head registers. The advance follows one cycle later from a register, and so does a
+  // register write, so that no carry chain sits behind the port. The block accepted in
+  // the cycle in which a write is applied takes the written value, and the bits that a
+  // write leaves go on counting.
+  // The counter advances in two halves, with the carry between them kept as a flag.
+  assign serial_value[23:0] = serial_count[23:0] + {23'd0, serial_pending};
+  assign serial_value[47:24] = serial_count[47:24] + {23'd0, serial_pending && serial_carry};
+  assign serial_write_q = (serial_write_lo_q != 4'b0) || (serial_write_hi_q != 2'b0);
+
   always_comb begin
-    serial_written = serial_value;
+    serial_taken = serial_value;
     for (int b = 0; b < 4; b++) begin
-      if (serial_write_lo[b]) begin
-        serial_written[8*b +: 8] = serial_wdata[8*b +: 8];
+      if (serial_write_lo_q[b]) begin
+        serial_taken[8*b +: 8] = serial_wdata_q[8*b +: 8];
       end
     end
     for (int b = 0; b < 2; b++) begin
-      if (serial_write_hi[b]) begin
-        serial_written[32 + 8*b +: 8] = serial_wdata[8*b +: 8];
+      if (serial_write_hi_q[b]) begin
+        serial_taken[32 + 8*b +: 8] = serial_wdata_q[8*b +: 8];
       end
     end
   end
 
-  assign serial_write = (serial_write_lo != 4'b0) || (serial_write_hi != 2'b0);
-  assign serial_low_next = serial_value[23:0] + 24'd1;
-  assign serial_high_next = serial_value[47:24] + 24'd1;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      serial_value <= 48'd0;
+      serial_count <= 48'd0;
       serial_carry <= 1'b0;
-    end else if (serial_write) begin
-      serial_value <= serial_written;
-      serial_carry <= serial_written[23:0] == 24'hffffff;
-    end else if (new_block) begin
-      serial_value[23:0] <= serial_low_next;
-      if (serial_carry) begin
-        serial_value[47:24] <= serial_high_next;
+      serial_pending <= 1'b0;
+      serial_write_lo_q <= 4'b0;
+      serial_write_hi_q <= 2'b0;
+    end else begin
+      if (serial_pending || serial_write_q) begin
+        serial_count <= serial_taken;
+        serial_carry <= serial_taken[23:0] == 24'hffffff;
       end
-      serial_carry <= serial_value[23:0] == 24'hfffffe;
+      serial_pending <= first_beat;
+      serial_write_lo_q <= serial_write_lo;
+      serial_write_hi_q <= serial_write_hi;
+    end
+  end
+
+  // The written data is taken with the write strobes, so that it is loaded only while the
+  // APB unit holds the access after the synchronized request.
+  always_ff @(posedge clk) begin
+    if ((serial_write_lo != 4'b0) || (serial_write_hi != 2'b0)) begin
+      serial_wdata_q <= serial_wdata;
     end
   end
 
@@ -214,7 +284,7 @@
   end
 
   always_ff @(posedge clk) begin
-    desc_open_data <= {serial_value, head_tid};
+    desc_open_data <= {head_serial, head_tid};
     desc_close_data <= {head_lost, head_short, head_count};
   end
 
@@ -224,4 +294,8 @@
   assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) go |-> (head_count != 9'd511) || head_end)
     else $error("block passed 512 beats");
 
+  // the port-side stream table and the stream table agree on where each block begins
+  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) head_valid |-> head_first == !head_active)
+    else $error("port and head disagree on a first beat");
+
 endmodule
