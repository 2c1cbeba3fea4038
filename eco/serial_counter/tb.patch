--- a/tb/alkes_mms_tb.sv
+++ b/tb/alkes_mms_tb.sv
@@ -14,6 +14,9 @@
   localparam longint STALL_CYCLES = 30000;
   localparam longint MAX_ERRORS = 200;
   localparam int MAX_STEPS = 256;
+  localparam int SERIAL_BLOCKS = 48;
+  localparam int SERIAL_HELD = 44;
+  localparam int SERIAL_LIMIT = 42;
 
   // register map
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -162,6 +165,12 @@
   bit decided_valid [MAX_BLOCKS];
   logic [167:0] step_mem [MAX_STEPS];
 
+  // serial runs hold the decisions back until the place of the serial write is known
+  bit serial_defer = 1'b0;
+  longint serial_start = 0;
+  int serial_keys [$];
+  logic [63:0] deferred [$];
+
   longint serial_next = 0;
   int cost_literal = 8;
   int cost_match = 2;
@@ -344,6 +353,7 @@
       entry.first = cycle;
       entry.last = -1;
       pending[key] = entry;
+      if (serial_defer) serial_keys.push_back(key);
       serial_next = (serial_next + 1) & MASK48;
       open_valid[stream] = 1'b1;
       open_key[stream] = key;
@@ -586,7 +596,12 @@
       // outputs are not judged before the first reset has acted
     end else if (out_valid && out_ready) begin
       if (cycle == release_at) release_cycle = cycle;
-      check_decision(out_decision);
+      if (serial_defer) begin
+        deferred.push_back(out_decision);
+        last_progress = cycle;
+      end else begin
+        check_decision(out_decision);
+      end
     end else if (out_valid) begin
       out_hold_check = 1'b1;
       out_hold_value = out_decision;
@@ -1674,6 +1689,223 @@
     check_idle();
   endtask
 
+  // take the first 48 blocks of the wrap case, one beat each on streams 0 to 7 in turn, a beat every cycle
+  task automatic serial_blocks();
+    load_case("wrap");
+    for (int i = 0; i < SERIAL_BLOCKS; i++) begin
+      if (beat_mem[i][260:259] != 2'b11 || int'(beat_mem[i][258:256]) != i % 8 || int'(beat_mem[i][303:288]) != i) begin
+        fail($sformatf("bench: beat %0d of the wrap case is no one-beat block of stream %0d", i, i % 8));
+      end
+      beat_mem[i][280:262] = '0;
+    end
+    feed_stop = 0;
+    feed_pos = 0;
+    feed_wrap = 1'b0;
+  endtask
+
+  // serial of block i when the write takes effect just before block k
+  function automatic longint serial_switched(input int i, input int k, input longint mask, input longint value);
+    longint count;
+    if (i < k) return (serial_start + i) & MASK48;
+    count = (serial_start + k) & MASK48;
+    return (((count & ~mask) | (value & mask)) + i - k) & MASK48;
+  endfunction
+
+  // Find the block from which the serial write took effect, then check the decisions.
+  // Any block accepted while the write was in progress may be the first to take the
+  // written value, so every such place is tried against the serials decided.
+  task automatic serial_resolve(input string name, input int from_block, input int to_block, input logic [11:0] address,
+                                input logic [31:0] data, output int taken);
+    int count;
+    int hits;
+    int best_hits;
+    int last_taken;
+    int unfit;
+    int missing;
+    int key;
+    int expected [int];
+    logic [63:0] word;
+    longint mask;
+    longint value;
+    pending_t entries [$];
+    count = serial_keys.size();
+    mask = (address == ADDR_SERIAL_LO) ? 64'h0000_0000_FFFF_FFFF : 64'h0000_FFFF_0000_0000;
+    value = (address == ADDR_SERIAL_LO) ? longint'(data) : longint'(data[15:0]) << 32;
+
+    // count the decisions that each place explains
+    taken = from_block;
+    last_taken = from_block;
+    best_hits = -1;
+    for (int k = from_block; k <= to_block; k++) begin
+      expected.delete();
+      for (int i = 0; i < count; i++) begin
+        key = ((serial_keys[i] >> 24) << 24) | int'(serial_switched(i, k, mask, value) & 64'hFF_FFFF);
+        expected[key] = expected.exists(key) ? expected[key] + 1 : 1;
+      end
+      hits = 0;
+      foreach (deferred[j]) begin
+        key = (int'(deferred[j][4:2]) << 24) | int'(deferred[j][39:16]);
+        if (expected.exists(key) && expected[key] > 0) begin
+          expected[key]--;
+          hits++;
+        end
+      end
+      if (hits > best_hits) begin
+        best_hits = hits;
+        taken = k;
+      end
+      if (hits == best_hits) last_taken = k;
+    end
+    $display("serial %s: %0d blocks before the write and %0d during it, %0d of %0d decisions fit the written value from block %0d%s",
+             name, from_block, to_block - from_block, best_hits, count, taken,
+             (last_taken > taken) ? $sformatf(" to %0d alike", last_taken) : "");
+
+    // key the blocks by the serials of the best place
+    foreach (serial_keys[i]) begin
+      entries.push_back(pending[serial_keys[i]]);
+      pending.delete(serial_keys[i]);
+    end
+    foreach (entries[i]) begin
+      entries[i].serial = serial_switched(i, taken, mask, value);
+      key = ((serial_keys[i] >> 24) << 24) | int'(entries[i].serial & 64'hFF_FFFF);
+      if (pending.exists(key)) fail($sformatf("bench: serial %s gives serial %012h twice", name, entries[i].serial));
+      pending[key] = entries[i];
+    end
+    serial_next = serial_switched(count, taken, mask, value);
+    serial_defer = 1'b0;
+
+    // check the decisions that fit in their order, and list a few that do not
+    unfit = 0;
+    missing = 0;
+    while (deferred.size() > 0) begin
+      word = deferred.pop_front();
+      if (pending.exists((int'(word[4:2]) << 24) | int'(word[39:16]))) begin
+        check_decision(word);
+      end else begin
+        if (unfit < 4) $display("serial %s: decision %016h of stream %0d has serial %06h, which no block takes", name, word,
+                                word[4:2], word[39:16]);
+        unfit++;
+      end
+    end
+    foreach (pending[key]) begin
+      if (missing < 4) $display("serial %s: block %0d of stream %0d with serial %012h has no decision", name,
+                                pending[key].block, key >> 24, pending[key].serial);
+      missing++;
+    end
+    if (unfit > 0 || missing > 0) begin
+      fail($sformatf("serial %s: %0d decisions fit no block and %0d blocks have none, whichever block from %0d to %0d is the first with the written value",
+                     name, unfit, missing, from_block, to_block));
+    end
+    pending.delete();
+    serial_keys.delete();
+  endtask
+
+  // Send the 48 blocks with a serial write in flight. The feed starts a number of clk
+  // edges after an apb_pclk edge, and the write sets psel at the next apb_pclk edge.
+  task automatic serial_round(input string name, input int delay, input logic [11:0] address, input logic [31:0] data,
+                              output int taken);
+    logic [31:0] low;
+    logic [31:0] high;
+    longint start;
+    int from_block;
+    int to_block;
+    serial_defer = 1'b1;
+    serial_keys.delete();
+    deferred.delete();
+    serial_start = serial_next;
+    feed_stop = 0;
+    feed_pos = 0;
+    from_block = 0;
+    @(posedge apb_pclk);
+    fork
+      begin
+        apb_write(address, data);
+        to_block = serial_keys.size();
+      end
+      begin
+        @(posedge apb_psel);
+        from_block = serial_keys.size();
+      end
+      begin
+        repeat (delay) @(posedge clk);
+        feed_stop = SERIAL_BLOCKS;
+      end
+    join
+
+    // read the counter once the last block is in
+    start = cycle;
+    while (serial_keys.size() < SERIAL_BLOCKS && cycle - start < 2000) @(posedge clk);
+    if (serial_keys.size() != SERIAL_BLOCKS) fail($sformatf("serial %s: %0d of %0d blocks taken", name, serial_keys.size(), SERIAL_BLOCKS));
+    apb_read(ADDR_SERIAL_LO, low);
+    apb_read(ADDR_SERIAL_HI, high);
+    while (deferred.size() < serial_keys.size() && cycle - start < 4000) @(posedge clk);
+    serial_resolve(name, from_block, to_block, address, data, taken);
+    if ({high[15:0], low} != serial_next[47:0]) begin
+      fail($sformatf("serial %s: SERIAL_HI and SERIAL_LO read %04h %08h, expected %04h %08h", name, high[15:0], low,
+                     serial_next[47:32], serial_next[31:0]));
+    end
+  endtask
+
+  // serial writes among blocks, and behind blocks held by the egress
+  task automatic test_serial();
+    int taken;
+    int carry_rounds;
+    int from_block;
+    int to_block;
+    longint base;
+    longint start;
+    serial_blocks();
+    core_reset(8, 1'b0);
+    wait_core_ready();
+    out_ready_force_low = 1'b0;
+    out_ready_percent = 100;
+
+    // a write of SERIAL_HI with its own value, starting with the intake
+    set_serial(64'h0020_0010_0000);
+    serial_round("A", 10, ADDR_SERIAL_HI, 32'h0000_0020, taken);
+
+    // SERIAL_LO written near the carry into bit 32, one clk edge later in each round
+    // A write in the cycle of block 0500_FFFFFFFF makes the block after it the first
+    // with the written value, and the carry must still reach SERIAL_HI.
+    base = 64'h0500_FFFF_FFE1;
+    carry_rounds = 0;
+    for (int delay = 0; delay < 5; delay++) begin
+      set_serial(base);
+      serial_round($sformatf("B%0d", delay), delay, ADDR_SERIAL_LO, 32'h0000_1000, taken);
+      if (taken == 32'hFFFF_FFFF - base[31:0] + 1) carry_rounds++;
+    end
+    if (carry_rounds == 0) fail("bench: no SERIAL_LO write took effect with the carry into bit 32");
+
+    // a write behind 42 blocks that the held egress keeps waiting
+    core_reset(8, 1'b0);
+    wait_core_ready();
+    apb_write(ADDR_SERIAL_LO, 32'h1234_0FE0);
+    serial_next = 64'h0000_1234_0FE0;
+    serial_defer = 1'b1;
+    serial_keys.delete();
+    deferred.delete();
+    serial_start = serial_next;
+    out_ready_force_low = 1'b1;
+    feed_pos = 0;
+    feed_stop = SERIAL_HELD;
+    run_cycles(3000);
+    if (serial_keys.size() != SERIAL_LIMIT || in_tready !== 1'b0) begin
+      fail($sformatf("serial C: %0d blocks taken with the egress held, in_tready %b, expected %0d and 0", serial_keys.size(),
+                     in_tready, SERIAL_LIMIT));
+    end
+    apb_expect(ADDR_SERIAL_LO, serial_next[31:0]);
+    from_block = serial_keys.size();
+    apb_write(ADDR_SERIAL_LO, 32'hABCD_0000);
+    to_block = serial_keys.size();
+    if (to_block != from_block) fail($sformatf("serial C: %0d blocks taken during the write", to_block - from_block));
+    out_ready_force_low = 1'b0;
+    start = cycle;
+    while ((serial_keys.size() < SERIAL_HELD || deferred.size() < serial_keys.size()) && cycle - start < 4000) @(posedge clk);
+    if (serial_keys.size() != SERIAL_HELD) fail($sformatf("serial C: %0d of %0d blocks taken", serial_keys.size(), SERIAL_HELD));
+    serial_resolve("C", from_block, to_block, ADDR_SERIAL_LO, 32'hABCD_0000, taken);
+    check_idle();
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -1689,6 +1921,7 @@
       "apb_reset": test_apb_reset();
       "both_resets": test_both_resets();
       "window": test_window();
+      "serial": test_serial();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
