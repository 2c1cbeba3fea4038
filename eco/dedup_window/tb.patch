--- a/tb/alkes_mms_tb.sv
+++ b/tb/alkes_mms_tb.sv
@@ -13,6 +13,7 @@
   localparam longint WATCHDOG_CYCLES = 400000;
   localparam longint STALL_CYCLES = 30000;
   localparam longint MAX_ERRORS = 200;
+  localparam int MAX_STEPS = 256;
 
   // register map
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -28,7 +29,27 @@
   localparam logic [11:0] ADDR_LOST_TLAST = 12'h02C;
   localparam logic [11:0] ADDR_TABLE_DROPS = 12'h030;
   localparam logic [11:0] ADDR_VERIFY_SKIPS = 12'h034;
+  localparam logic [11:0] ADDR_DEDUP_WINDOW = 12'h038;
   localparam logic [31:0] ID_VALUE = 32'h414C_4B53;
+  localparam logic [23:0] WINDOW_RESET = 24'hFF_FFFF;
+
+  // kinds of window step
+  localparam int STEP_SEND = 1;
+  localparam int STEP_BEFORE = 2;
+  localparam int STEP_AFTER_CORE = 3;
+  localparam int STEP_AFTER_APB = 4;
+  localparam int STEP_RESET = 5;
+
+  // Timed window writes are placed by edge counts, because no port shows a
+  // lookup's issue or the core's register write. A lookup that waits for queue
+  // space is issued on the third clk edge after the handshake that frees an entry.
+  // The APB side raises its request two apb_pclk edges after psel rises, and the
+  // core writes the register on the third clk edge after that. These are latencies
+  // of the lookup and APB units that the specification leaves open, so a change to
+  // either unit must be checked against them.
+  localparam longint ISSUE_EDGES = 3;
+  localparam longint WRITE_EDGES = 3;
+  localparam real APB_PERIOD_NS = 10.0;
 
   // plusargs
   real period_ns = 1.0;
@@ -137,6 +158,9 @@
   int open_key [8];
   int open_beats [8];
   bit abandoned [MAX_BLOCKS];
+  logic [63:0] decided_word [MAX_BLOCKS];
+  bit decided_valid [MAX_BLOCKS];
+  logic [167:0] step_mem [MAX_STEPS];
 
   longint serial_next = 0;
   int cost_literal = 8;
@@ -146,6 +170,9 @@
   int cost_alt_literal = 8;
   int cost_alt_match = 2;
   int cost_alt_long = 3;
+  logic [23:0] window_value = WINDOW_RESET;
+  bit window_alt_valid = 1'b0;
+  logic [23:0] window_alt = WINDOW_RESET;
 
   // sums over the decisions since the last core reset
   longint sum_blocks = 0;
@@ -191,6 +218,9 @@
   bit started = 1'b0;
   bit out_hold_check = 1'b0;
   logic [63:0] out_hold_value;
+  longint release_at = -1;
+  longint release_cycle = -1;
+  real edge_time = 0.0;
 
   // resets
   int core_reset_request = 0;
@@ -205,6 +235,7 @@
   bit apb_abort = 1'b0;
   longint apb_cycle = 0;
   longint apb_fall_cycle = -1;
+  real apb_done_time = 0.0;
 
   // report a miss
   function automatic void fail(input string message);
@@ -382,6 +413,31 @@
     return 1'b0;
   endfunction
 
+  // a hit of this age stands under the window, or under the one being written
+  function automatic bit window_may_stand(input longint age);
+    logic [23:0] field;
+    field = age[23:0];
+    return field <= window_value || (window_alt_valid && field <= window_alt);
+  endfunction
+
+  function automatic bit window_may_fail(input longint age);
+    logic [23:0] field;
+    field = age[23:0];
+    return field > window_value || (window_alt_valid && field > window_alt);
+  endfunction
+
+  // a miss is right when an answer that may win the merge lies above the window
+  function automatic bit window_miss_possible(input logic [63:0] fp, input longint serial, input longint sure_age);
+    longint age;
+    for (int i = 0; i < history.size(); i++) begin
+      if (history[i].fp != fp) continue;
+      age = sign48(serial - history[i].serial);
+      if (age > AGE_MAX || age < AGE_MIN || age > sure_age) continue;
+      if (window_may_fail(age)) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // check one decision
   function automatic void check_decision(input logic [63:0] decision);
     int mode;
@@ -432,7 +488,7 @@
     // dedup outcome
     dedup_expect(fp, entry.serial, possible, sure_valid, sure_age, ambiguous);
     if (ambiguous) ambiguous_total++;
-    miss_allowed = !sure_valid;
+    miss_allowed = !sure_valid || window_miss_possible(fp, entry.serial, sure_age);
     if (mode == 2) begin
       age_seen = longint'($signed(decision[63:40]));
       if (!possible) begin
@@ -442,11 +498,16 @@
       end else if (ambiguous && !(dedup_age_possible(fp, entry.serial, age_seen) && (!sure_valid || age_seen <= sure_age))) begin
         fail($sformatf("block %0d serial %0d: dedup age %0d is no possible answer", block, entry.serial, age_seen));
       end
+      if (!window_may_stand(age_seen)) begin
+        fail($sformatf("block %0d serial %0d: dedup age %0d stands above the window %06h", block, entry.serial,
+                       age_seen, window_value));
+      end
       dedup_total++;
       sum_dedup++;
     end else if (mode != 3) begin
       if (!miss_allowed) begin
-        fail($sformatf("block %0d serial %0d: mode %0d, expected dedup hit with age %0d", block, entry.serial, mode, sure_age));
+        fail($sformatf("block %0d serial %0d: mode %0d, expected dedup hit with age %0d under the window %06h", block,
+                       entry.serial, mode, sure_age, window_value));
       end
       mode_a = cost_mode(block, cost_literal, cost_match, cost_long);
       mode_b = cost_alt_valid ? cost_mode(block, cost_alt_literal, cost_alt_match, cost_alt_long) : mode_a;
@@ -475,6 +536,8 @@
     sum_lost += block_mem[block][148];
     sum_drops += field_d(block);
     sum_skips += field_s(block);
+    decided_word[block] = decision;
+    decided_valid[block] = 1'b1;
   endfunction
 
   // forget everything that a core reset clears
@@ -491,6 +554,8 @@
     cost_match = 2;
     cost_long = 3;
     cost_alt_valid = 1'b0;
+    window_value = WINDOW_RESET;
+    window_alt_valid = 1'b0;
     sum_blocks = 0;
     sum_dedup = 0;
     sum_short = 0;
@@ -503,6 +568,7 @@
   // sample the ports
   always @(posedge clk) begin
     cycle++;
+    edge_time = $realtime;
     if (rst_n == 1'b0) core_low_edges++;
 
     if (in_tvalid && in_tready) begin
@@ -519,6 +585,7 @@
     if (!started) begin
       // outputs are not judged before the first reset has acted
     end else if (out_valid && out_ready) begin
+      if (cycle == release_at) release_cycle = cycle;
       check_decision(out_decision);
     end else if (out_valid) begin
       out_hold_check = 1'b1;
@@ -634,7 +701,9 @@
     end
 
     // egress ready, held while a decision waits to keep the hold check meaningful
-    if (out_ready_force_low) out_ready = 1'b0;
+    // A timed release takes one decision at a chosen edge.
+    if (release_at == cycle + 1) out_ready = 1'b1;
+    else if (out_ready_force_low) out_ready = 1'b0;
     else if (out_ready_percent >= 100) out_ready = 1'b1;
     else out_ready = ($urandom % 100) < out_ready_percent;
   end
@@ -686,7 +755,10 @@
         break;
       end
       wait_cycles++;
-      if (apb_pready === 1'b1) break;
+      if (apb_pready === 1'b1) begin
+        apb_done_time = $realtime;
+        break;
+      end
       if (wait_cycles > 60) begin
         fail($sformatf("APB access to %03h never completes", address));
         break;
@@ -782,6 +854,7 @@
       apb_expect(ADDR_COST_MATCH, cost_match);
       apb_expect(ADDR_COST_LONG, cost_long);
     end
+    if (!window_alt_valid) apb_expect(ADDR_DEDUP_WINDOW, {8'd0, window_value});
   endtask
 
   // BLOCKS during traffic lies between the decisions taken and the blocks completed
@@ -809,6 +882,7 @@
     apb_expect(ADDR_COST_LONG, 32'd3);
     apb_expect(ADDR_SERIAL_LO, 32'd0);
     apb_expect(ADDR_SERIAL_HI, 32'd0);
+    apb_expect(ADDR_DEDUP_WINDOW, {8'd0, WINDOW_RESET});
     check_counters();
   endtask
 
@@ -1146,7 +1220,7 @@
     // every error case, with no effect
     read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BLOCKS, ADDR_DEDUP_HITS, ADDR_SHORT_BLOCKS, ADDR_LOST_TLAST,
                   ADDR_TABLE_DROPS, ADDR_VERIFY_SKIPS};
-    unmapped = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
+    unmapped = '{12'h01C, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h400, 12'h800, 12'hFFC};
     foreach (read_only[i]) apb_expect_error(1'b1, read_only[i]);
     foreach (unmapped[i]) begin
       apb_expect_error(1'b1, unmapped[i]);
@@ -1385,6 +1459,240 @@
     end
   endtask
 
+  // wait until BLOCKS counts a number of queued decisions
+  task automatic wait_queued(input longint count);
+    logic [31:0] value;
+    longint start;
+    start = cycle;
+    apb_read(ADDR_BLOCKS, value);
+    while (longint'(value) != count && cycle - start < 20000) begin
+      run_cycles(100);
+      apb_read(ADDR_BLOCKS, value);
+    end
+    if (longint'(value) != count) fail($sformatf("BLOCKS reads %0d, expected %0d queued decisions", value, count));
+  endtask
+
+  // first clk edge after a time, as a cycle number
+  function automatic longint edge_after(input real at);
+    real ahead;
+    real fraction;
+    ahead = (at - edge_time) / period_ns;
+    fraction = ahead - $floor(ahead);
+    if (fraction < 0.001 || fraction > 0.999) fail($sformatf("bench: clk and apb_pclk edges meet at %0.3f ns", at));
+    return cycle + longint'($floor(ahead)) + 1;
+  endfunction
+
+  function automatic real edge_at(input longint edge_cycle);
+    return edge_time + real'(edge_cycle - cycle) * period_ns;
+  endfunction
+
+  function automatic string step_name(input int kind);
+    case (kind)
+      STEP_SEND: return "send";
+      STEP_BEFORE: return "write completing in the cycle before the issue";
+      STEP_AFTER_CORE: return "write reaching the core in the cycle after the issue";
+      STEP_AFTER_APB: return "write completing in the cycle after the issue";
+      STEP_RESET: return "core reset";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // Hold a step's last lookup behind eight queued decisions, then free one queue
+  // entry at the edge that puts the lookup's issue where the step wants it.
+  task automatic window_timed(input int index, input logic [167:0] step);
+    int kind;
+    int block;
+    logic [23:0] value;
+    logic [31:0] queued;
+    longint stop;
+    longint first;
+    longint fillers;
+    longint issue;
+    real request_time;
+    real done_time;
+    kind = int'(step[3:0]);
+    value = step[31:8];
+    stop = longint'(step[95:80]);
+    block = int'(step[111:96]);
+    done_time = -1.0;
+
+    // fill the decision queue with the fillers
+    first = feed_pos;
+    fillers = 0;
+    while (first < stop && !(beat_mem[int'(first)][260] && int'(beat_mem[int'(first)][303:288]) == block)) begin
+      fillers += beat_mem[int'(first)][260];
+      first++;
+    end
+    if (fillers != 8) fail($sformatf("bench: window step %0d has %0d fillers", index, fillers));
+    out_ready_force_low = 1'b1;
+    feed_to(first);
+    wait_queued(sum_blocks + fillers);
+
+    // send the last block, whose lookup must then wait
+    feed_to(stop);
+    run_cycles(2000);
+    apb_read(ADDR_BLOCKS, queued);
+    if (longint'(queued) != sum_blocks + fillers) begin
+      fail($sformatf("window step %0d: BLOCKS reads %0d with the queue full, expected %0d", index, queued,
+                     sum_blocks + fillers));
+    end
+
+    // write the window and free one entry at the chosen edge
+    window_alt = value;
+    window_alt_valid = 1'b1;
+    release_cycle = -1;
+    fork
+      apb_write(ADDR_DEDUP_WINDOW, {8'd0, value});
+      begin
+        if (kind == STEP_AFTER_CORE) begin
+          @(posedge apb_psel);
+          request_time = $realtime + 2.0 * APB_PERIOD_NS;
+          issue = edge_after(request_time) + WRITE_EDGES - 2;
+          $display("window step %0d: request at %0.3f ns, core write at edge %0d (%0.3f ns), issue at edge %0d (%0.3f ns)",
+                   index, request_time, issue + 1, edge_at(issue + 1), issue, edge_at(issue));
+        end else begin
+          @(posedge apb_pready);
+          done_time = $realtime + APB_PERIOD_NS;
+          issue = edge_after(done_time) - ((kind == STEP_AFTER_APB) ? 2 : 0);
+          $display("window step %0d: write completes at %0.3f ns, issue at edge %0d (%0.3f ns)", index, done_time,
+                   issue, edge_at(issue));
+        end
+        release_at = issue - ISSUE_EDGES;
+        if (release_at <= cycle + 1) fail($sformatf("bench: window step %0d found its release edge passed", index));
+        while (cycle <= release_at) @(posedge clk);
+      end
+    join
+    if (release_cycle != release_at) fail($sformatf("window step %0d: no decision taken at edge %0d", index, release_at));
+    if (done_time >= 0.0 && (apb_done_time < done_time - 0.001 || apb_done_time > done_time + 0.001)) begin
+      fail($sformatf("window step %0d: the write completed at %0.3f ns, expected %0.3f ns", index, apb_done_time,
+                     done_time));
+    end
+    $display("window step %0d: queue entry freed at edge %0d", index, release_cycle);
+    release_at = -1;
+
+    // let every decision go
+    out_ready_force_low = 1'b0;
+    wait_decisions(20000);
+    window_value = value;
+    window_alt_valid = 1'b0;
+  endtask
+
+  // compare the checked block's decision with the model's
+  task automatic window_expect(input int index, input logic [167:0] step);
+    int block;
+    logic [63:0] word;
+    bit match;
+    string other;
+    block = int'(step[111:96]);
+    if (!decided_valid[block]) begin
+      fail($sformatf("window step %0d: block %0d has no decision", index, block));
+      return;
+    end
+    word = decided_word[block];
+    match = word[1:0] == step[113:112] && word[63:40] == step[143:120];
+    other = "";
+    if (step[119:116] != 4'hF) begin
+      other = $sformatf(" or mode %0d detail %06h", step[119:116], step[167:144]);
+      if (word[1:0] == step[117:116] && word[63:40] == step[167:144]) match = 1'b1;
+    end
+    $display("window step %0d: block %0d mode %0d detail %06h, model mode %0d detail %06h%s", index, block, word[1:0],
+             word[63:40], step[115:112], step[143:120], other);
+    if (!match) begin
+      fail($sformatf("window step %0d: block %0d mode %0d detail %06h, expected mode %0d detail %06h%s", index, block,
+                     word[1:0], word[63:40], step[115:112], step[143:120], other));
+    end
+  endtask
+
+  // dedup window edges, timed window writes and a core reset with the window set
+  task automatic test_window();
+    logic [167:0] step;
+    logic [31:0] value;
+    int kind;
+    int steps;
+    load_case("window");
+    $readmemh("tests/cases/window.steps.hex", step_mem);
+    steps = 0;
+    while (steps < MAX_STEPS && step_mem[steps][3:0] !== 4'd0 && !$isunknown(step_mem[steps])) steps++;
+    if (steps == 0 || steps == MAX_STEPS) fail("case window has no steps or no end line");
+    $display("case window: %0d steps", steps);
+    feed_stop = 0;
+    feed_pos = 0;
+    feed_wrap = 1'b0;
+    for (int i = 0; i < MAX_BLOCKS; i++) decided_valid[i] = 1'b0;
+    set_costs(8, 2, 3);
+
+    // read and write the window, with strobes
+    apb_expect(ADDR_DEDUP_WINDOW, {8'd0, WINDOW_RESET});
+    apb_write(ADDR_DEDUP_WINDOW, 32'hA5C3_0F96);
+    apb_expect(ADDR_DEDUP_WINDOW, 32'h00C3_0F96);
+    apb_checked(1'b1, ADDR_DEDUP_WINDOW, 32'h1234_5678, 4'h5, 1'b0, value);
+    apb_expect(ADDR_DEDUP_WINDOW, 32'h0034_0F78);
+    apb_checked(1'b1, ADDR_DEDUP_WINDOW, 32'hFFFF_FFFF, 4'h8, 1'b0, value);
+    apb_expect(ADDR_DEDUP_WINDOW, 32'h0034_0F78);
+    apb_checked(1'b1, ADDR_DEDUP_WINDOW, 32'h0000_AB00, 4'h2, 1'b0, value);
+    apb_expect(ADDR_DEDUP_WINDOW, 32'h0034_AB78);
+    apb_write(12'h03B, {8'd0, WINDOW_RESET});
+    apb_expect(ADDR_DEDUP_WINDOW, {8'd0, WINDOW_RESET});
+    window_value = WINDOW_RESET;
+
+    for (int i = 0; i < steps; i++) begin
+      step = step_mem[i];
+      kind = int'(step[3:0]);
+      $display("window step %0d: %s, window %06h, serial %0h", i, step_name(kind), step[4] ? step[31:8] : window_value,
+               step[5] ? step[79:32] : serial_next);
+
+      // reset the core alone with the window set
+      if (kind == STEP_RESET) begin
+        apb_write(ADDR_DEDUP_WINDOW, {8'd0, step[31:8]});
+        window_value = step[31:8];
+        apb_expect(ADDR_DEDUP_WINDOW, {8'd0, window_value});
+        core_reset(8, 1'b0);
+        wait_core_ready();
+        core_ready = 1'b0;
+        check_reset_values();
+        core_ready = 1'b1;
+        continue;
+      end
+
+      // send the step's blocks
+      if (kind == STEP_SEND && step[4]) begin
+        apb_write(ADDR_DEDUP_WINDOW, {8'd0, step[31:8]});
+        window_value = step[31:8];
+      end
+      if (step[5]) set_serial(longint'(step[79:32]));
+      if (kind == STEP_SEND) begin
+        feed_to(longint'(step[95:80]));
+        wait_decisions(20000);
+      end else begin
+        window_timed(i, step);
+      end
+      window_expect(i, step);
+      check_counters();
+      apb_expect(ADDR_DEDUP_WINDOW, {8'd0, window_value});
+    end
+    if (feed_pos != beat_count) fail($sformatf("bench: window case has %0d beats, %0d sent", beat_count, feed_pos));
+    check_idle();
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "identical": test_identical();
+      "repeats": test_repeats();
+      "shifted": test_shifted();
+      "constant": test_constant();
+      "tlast": test_tlast();
+      "backpressure": test_backpressure();
+      "single": test_single();
+      "apb": test_apb();
+      "core_reset": test_core_reset();
+      "apb_reset": test_apb_reset();
+      "both_resets": test_both_resets();
+      "window": test_window();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // end of the run
   task automatic finish_run(input bit aborted);
     $display("FIGURE cycles %0d", cycle);
@@ -1402,28 +1710,28 @@
   endtask
 
   initial begin
+    int start;
+    real phase;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
     void'($urandom(seed));
     apb_phase_ns = 0.1 + real'($urandom % 9000) / 1000.0;
+
+    // Move apb_pclk edges off clk edges, where the order of the two is not defined.
+    phase = (apb_phase_ns + 5.0) / period_ns - 0.5;
+    if (phase - $floor(phase) < 0.01 || phase - $floor(phase) > 0.99) apb_phase_ns += 0.25 * period_ns;
     $display("test %s seed %0d clk %0.3f ns APB phase %0.3f ns", test_name, seed, period_ns, apb_phase_ns);
     power_on();
-    case (test_name)
-      "workload": test_workload();
-      "identical": test_identical();
-      "repeats": test_repeats();
-      "shifted": test_shifted();
-      "constant": test_constant();
-      "tlast": test_tlast();
-      "backpressure": test_backpressure();
-      "single": test_single();
-      "apb": test_apb();
-      "core_reset": test_core_reset();
-      "apb_reset": test_apb_reset();
-      "both_resets": test_both_resets();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // run the tests of a comma-separated list in turn
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
     if (pending.num() > 0) fail($sformatf("%0d blocks without a decision", pending.num()));
     finish_run(1'b0);
   end
