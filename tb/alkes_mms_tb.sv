// Alkes-MMS top-level testbench

`timescale 1ns/1ps

module alkes_mms_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_BLOCKS = 8192;
  localparam int BLOCK_BEATS = 512;
  localparam longint MASK48 = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint AGE_MAX = 64'sd8388607;
  localparam longint AGE_MIN = -64'sd8388608;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint STALL_CYCLES = 30000;
  localparam longint MAX_ERRORS = 200;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COST_LITERAL = 12'h008;
  localparam logic [11:0] ADDR_COST_MATCH = 12'h00C;
  localparam logic [11:0] ADDR_COST_LONG = 12'h010;
  localparam logic [11:0] ADDR_SERIAL_LO = 12'h014;
  localparam logic [11:0] ADDR_SERIAL_HI = 12'h018;
  localparam logic [11:0] ADDR_BLOCKS = 12'h020;
  localparam logic [11:0] ADDR_DEDUP_HITS = 12'h024;
  localparam logic [11:0] ADDR_SHORT_BLOCKS = 12'h028;
  localparam logic [11:0] ADDR_LOST_TLAST = 12'h02C;
  localparam logic [11:0] ADDR_TABLE_DROPS = 12'h030;
  localparam logic [11:0] ADDR_VERIFY_SKIPS = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h414C_4B53;

  // plusargs
  real period_ns = 1.0;
  real apb_phase_ns;
  string test_name = "workload";
  int seed = 1;

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic clock_on = 1'b0;

  always begin
    #(period_ns / 2.0);
    if (clock_on) clk = ~clk;
  end

  initial begin
    wait (clock_on);
    #(apb_phase_ns);
    forever begin
      #5.0 apb_pclk = ~apb_pclk;
    end
  end

  // design under test
  logic rst_n = 1'b0;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [255:0] in_tdata = '0;
  logic in_tlast = 1'b0;
  logic [2:0] in_tid = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_decision;
  logic apb_presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [72:0] scan_out;

  alkes_mms dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tlast(in_tlast),
    .in_tid(in_tid),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_decision(out_decision),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk0(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(73'd0),
    .scan_out(scan_out)
  );

  // case data
  logic [303:0] beat_mem [MAX_BEATS];
  logic [159:0] block_mem [MAX_BLOCKS];
  int beat_count = 0;
  int block_count = 0;

  // bookkeeping of blocks in flight, keyed by stream and serial bits 23:0
  typedef struct {
    int block;
    longint serial;
    longint first;
    longint last;
  } pending_t;

  typedef struct {
    logic [63:0] fp;
    longint serial;
    longint first;
    longint last;
  } insert_t;

  pending_t pending [int];
  insert_t history [$];
  bit open_valid [8];
  int open_key [8];
  int open_beats [8];
  bit abandoned [MAX_BLOCKS];

  longint serial_next = 0;
  int cost_literal = 8;
  int cost_match = 2;
  int cost_long = 3;
  bit cost_alt_valid = 1'b0;
  int cost_alt_literal = 8;
  int cost_alt_match = 2;
  int cost_alt_long = 3;

  // sums over the decisions since the last core reset
  longint sum_blocks = 0;
  longint sum_dedup = 0;
  longint sum_short = 0;
  longint sum_lost = 0;
  longint sum_drops = 0;
  longint sum_skips = 0;
  longint completed_blocks = 0;

  // run statistics
  longint cycle = 0;
  longint errors = 0;
  longint decisions_total = 0;
  longint dedup_total = 0;
  longint ambiguous_total = 0;
  longint lost_total = 0;
  longint accepted_beats = 0;
  longint started_blocks = 0;
  longint last_accept = 0;
  longint last_progress = 0;
  longint window_start_beat = -1;
  longint window_end_beat = -1;
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  longint ready_low_cycles = 0;
  int mode_seen [3];

  // ingress feed control
  longint feed_pos = 0;
  longint feed_stop = 0;
  bit feed_wrap = 1'b0;
  bit feed_hold = 1'b0;
  bit core_ready = 1'b0;
  longint cur_pos = 0;
  int cur_idx = 0;
  bit cur_taken = 1'b0;
  int gap_left = -1;

  // egress control
  int out_ready_percent = 100;
  bit out_ready_force_low = 1'b1;
  bit started = 1'b0;
  bit out_hold_check = 1'b0;
  logic [63:0] out_hold_value;

  // resets
  int core_reset_request = 0;
  bit core_reset_with_apb = 1'b0;
  int core_reset_length = 8;
  int core_low_edges = 0;
  longint core_fall_cycle = -1;
  longint core_rise_cycle = -1;
  bit core_cleanup_done = 1'b1;
  bit apb_reset_request = 1'b0;
  int apb_low_edges = 0;
  bit apb_abort = 1'b0;
  longint apb_cycle = 0;
  longint apb_fall_cycle = -1;

  // report a miss
  function automatic void fail(input string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  function automatic longint sign48(input longint value);
    longint v;
    v = value & MASK48;
    if (v[47]) v = v - (64'sd1 <<< 48);
    return v;
  endfunction

  function automatic bit any_open();
    for (int s = 0; s < 8; s++) begin
      if (open_valid[s]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += value[i];
    return count;
  endfunction

  function automatic longint field_m(input int block);
    return longint'(block_mem[block][79:64]);
  endfunction

  function automatic longint field_c(input int block);
    return longint'(block_mem[block][95:80]);
  endfunction

  function automatic longint field_d(input int block);
    return longint'(block_mem[block][111:96]);
  endfunction

  function automatic longint field_s(input int block);
    return longint'(block_mem[block][127:112]);
  endfunction

  function automatic int field_beats(input int block);
    return int'(block_mem[block][143:128]);
  endfunction

  // mode without a dedup hit
  function automatic int cost_mode(input int block, input int literal, input int match, input int long_cost);
    longint n;
    longint m;
    longint c;
    longint local_total;
    longint long_total;
    n = 32 * field_beats(block);
    m = field_m(block);
    c = field_c(block);
    local_total = (n - m) * literal + m * match;
    long_total = (n - c) * literal + c * long_cost;
    return (long_total < local_total) ? 1 : 0;
  endfunction

  // load one case
  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".beats.hex"};
    $readmemh(path, beat_mem);
    path = {"tests/cases/", name, ".blocks.hex"};
    $readmemh(path, block_mem);
    beat_count = 0;
    while (beat_count < MAX_BEATS && beat_mem[beat_count][261] !== 1'b1) beat_count++;
    block_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (int'(beat_mem[i][303:288]) + 1 > block_count) block_count = int'(beat_mem[i][303:288]) + 1;
    end
    if (beat_count == 0 || beat_count == MAX_BEATS) begin
      fail($sformatf("case %s has no beats or no end marker", name));
    end
    $display("case %s: %0d beats, %0d blocks", name, beat_count, block_count);
  endtask

  // accept one beat
  function automatic void accept_beat(input int index);
    logic [303:0] word;
    int stream;
    int block;
    int key;
    pending_t entry;
    word = beat_mem[index];
    stream = int'(word[258:256]);
    block = int'(word[303:288]);
    accepted_beats++;
    last_accept = cycle;
    last_progress = cycle;
    if (accepted_beats == window_start_beat) window_start_cycle = cycle;
    if (accepted_beats == window_end_beat) window_end_cycle = cycle;

    if (word[260]) begin
      started_blocks++;
      if (open_valid[stream]) fail($sformatf("stream %0d starts a block inside another", stream));
      key = (stream << 24) | int'(serial_next[23:0]);
      if (pending.exists(key)) fail($sformatf("serial %0d of stream %0d is still in flight", serial_next, stream));
      entry.block = block;
      entry.serial = serial_next;
      entry.first = cycle;
      entry.last = -1;
      pending[key] = entry;
      serial_next = (serial_next + 1) & MASK48;
      open_valid[stream] = 1'b1;
      open_key[stream] = key;
      open_beats[stream] = 0;
    end
    if (!open_valid[stream]) begin
      fail($sformatf("bench: beat %0d of stream %0d has no open block", index, stream));
      return;
    end
    open_beats[stream]++;
    if (open_beats[stream] == field_beats(block)) begin
      key = open_key[stream];
      entry = pending[key];
      entry.last = cycle;
      pending[key] = entry;
      open_valid[stream] = 1'b0;
      completed_blocks++;
    end
  endfunction

  // expected dedup outcome from the earlier lookups
  // Only the latest insert of the fingerprint is sure to be kept, and only while
  // no other fingerprint with equal bits 7:0 was inserted after it.
  function automatic void dedup_expect(input logic [63:0] fp, input longint serial, output bit possible,
                                       output bit sure_valid, output longint sure_age, output bit ambiguous);
    longint best_possible;
    longint age;
    int latest;
    bit evicted;
    possible = 1'b0;
    sure_valid = 1'b0;
    sure_age = 0;
    best_possible = 0;
    latest = -1;
    evicted = 1'b0;
    for (int i = 0; i < history.size(); i++) begin
      if (history[i].fp[7:0] != fp[7:0]) continue;
      if (history[i].fp != fp) begin
        evicted = 1'b1;
        continue;
      end
      latest = i;
      evicted = 1'b0;
      age = sign48(serial - history[i].serial);
      if (age > AGE_MAX || age < AGE_MIN) continue;
      if (!possible || age < best_possible) best_possible = age;
      possible = 1'b1;
    end
    if (latest >= 0 && !evicted) begin
      age = sign48(serial - history[latest].serial);
      if (age <= AGE_MAX && age >= AGE_MIN) begin
        sure_valid = 1'b1;
        sure_age = age;
      end
    end
    ambiguous = possible && !(sure_valid && sure_age == best_possible);
  endfunction

  function automatic bit dedup_age_possible(input logic [63:0] fp, input longint serial, input longint age_seen);
    longint age;
    for (int i = 0; i < history.size(); i++) begin
      if (history[i].fp != fp) continue;
      age = sign48(serial - history[i].serial);
      if (age > AGE_MAX || age < AGE_MIN) continue;
      if (age == age_seen) return 1'b1;
    end
    return 1'b0;
  endfunction

  // check one decision
  function automatic void check_decision(input logic [63:0] decision);
    int mode;
    int stream;
    int key;
    int block;
    int beats;
    longint age_seen;
    pending_t entry;
    insert_t insert;
    logic [63:0] fp;
    bit possible;
    bit sure_valid;
    longint sure_age;
    bit ambiguous;
    bit miss_allowed;
    int mode_a;
    int mode_b;
    longint expected_detail;

    mode = int'(decision[1:0]);
    stream = int'(decision[4:2]);
    key = (stream << 24) | int'(decision[39:16]);
    decisions_total++;
    if (!pending.exists(key)) begin
      fail($sformatf("unexpected decision %016h (stream %0d serial %0d)", decision, stream, decision[39:16]));
      return;
    end
    last_progress = cycle;
    entry = pending[key];
    block = entry.block;
    if (entry.last < 0) fail($sformatf("block %0d serial %0d decided before its last beat", block, entry.serial));
    beats = field_beats(block);
    fp = block_mem[block][63:0];

    // block fields
    if (int'(decision[15:7]) != beats - 1) begin
      fail($sformatf("block %0d serial %0d: beats field %0d, expected %0d", block, entry.serial, decision[15:7], beats - 1));
    end
    if (decision[5] != block_mem[block][147]) begin
      fail($sformatf("block %0d serial %0d: short %0d, expected %0d", block, entry.serial, decision[5], block_mem[block][147]));
    end
    if (decision[6] != block_mem[block][148]) begin
      fail($sformatf("block %0d serial %0d: lost_tlast %0d, expected %0d", block, entry.serial, decision[6], block_mem[block][148]));
    end
    if (mode == 3) fail($sformatf("block %0d serial %0d: mode 3", block, entry.serial));

    // dedup outcome
    dedup_expect(fp, entry.serial, possible, sure_valid, sure_age, ambiguous);
    if (ambiguous) ambiguous_total++;
    miss_allowed = !sure_valid;
    if (mode == 2) begin
      age_seen = longint'($signed(decision[63:40]));
      if (!possible) begin
        fail($sformatf("block %0d serial %0d: dedup hit with age %0d, expected a miss", block, entry.serial, age_seen));
      end else if (!ambiguous && age_seen != sure_age) begin
        fail($sformatf("block %0d serial %0d: dedup age %0d, expected %0d", block, entry.serial, age_seen, sure_age));
      end else if (ambiguous && !(dedup_age_possible(fp, entry.serial, age_seen) && (!sure_valid || age_seen <= sure_age))) begin
        fail($sformatf("block %0d serial %0d: dedup age %0d is no possible answer", block, entry.serial, age_seen));
      end
      dedup_total++;
      sum_dedup++;
    end else if (mode != 3) begin
      if (!miss_allowed) begin
        fail($sformatf("block %0d serial %0d: mode %0d, expected dedup hit with age %0d", block, entry.serial, mode, sure_age));
      end
      mode_a = cost_mode(block, cost_literal, cost_match, cost_long);
      mode_b = cost_alt_valid ? cost_mode(block, cost_alt_literal, cost_alt_match, cost_alt_long) : mode_a;
      if (mode != mode_a && mode != mode_b) begin
        fail($sformatf("block %0d serial %0d: mode %0d, expected %0d (N %0d M %0d C %0d, costs %0d %0d %0d)", block,
                       entry.serial, mode, mode_a, 32 * beats, field_m(block), field_c(block), cost_literal, cost_match,
                       cost_long));
      end
      expected_detail = (mode == 1) ? field_c(block) : field_m(block);
      if (longint'(decision[63:40]) != expected_detail) begin
        fail($sformatf("block %0d serial %0d: mode %0d detail %0d, expected %s %0d", block, entry.serial, mode,
                       decision[63:40], (mode == 1) ? "C" : "M", expected_detail));
      end
    end
    if (mode < 3) mode_seen[mode]++;

    // insert and sums
    insert.fp = fp;
    insert.serial = entry.serial;
    insert.first = entry.first;
    insert.last = entry.last;
    history.push_back(insert);
    pending.delete(key);
    sum_blocks++;
    sum_short += block_mem[block][147];
    sum_lost += block_mem[block][148];
    sum_drops += field_d(block);
    sum_skips += field_s(block);
  endfunction

  // forget everything that a core reset clears
  function automatic void core_reset_cleanup();
    longint count;
    count = 0;
    foreach (pending[key]) count++;
    lost_total += count;
    if (count > 0) $display("core reset: %0d blocks lost", count);
    pending.delete();
    history.delete();
    serial_next = 0;
    cost_literal = 8;
    cost_match = 2;
    cost_long = 3;
    cost_alt_valid = 1'b0;
    sum_blocks = 0;
    sum_dedup = 0;
    sum_short = 0;
    sum_lost = 0;
    sum_drops = 0;
    sum_skips = 0;
    completed_blocks = 0;
  endfunction

  // sample the ports
  always @(posedge clk) begin
    cycle++;
    if (rst_n == 1'b0) core_low_edges++;

    if (in_tvalid && in_tready) begin
      accept_beat(cur_idx);
      cur_taken = 1'b1;
    end
    if (!in_tready && in_tvalid && rst_n) ready_low_cycles++;

    // egress handshake and hold
    if (out_hold_check && !(out_valid && out_decision == out_hold_value) && core_cleanup_done && rst_n) begin
      fail($sformatf("decision %016h withdrawn or changed before it was taken", out_hold_value));
    end
    out_hold_check = 1'b0;
    if (!started) begin
      // outputs are not judged before the first reset has acted
    end else if (out_valid && out_ready) begin
      check_decision(out_decision);
    end else if (out_valid) begin
      out_hold_check = 1'b1;
      out_hold_value = out_decision;
    end

    // core reset window
    if (core_fall_cycle >= 0 && !core_cleanup_done && cycle == core_fall_cycle + 5) begin
      core_reset_cleanup();
      core_cleanup_done = 1'b1;
      out_hold_check = 1'b0;
    end
    if (core_fall_cycle >= 0 && cycle >= core_fall_cycle + 5 && (rst_n == 1'b0 || cycle <= core_rise_cycle + 250)) begin
      if (in_tready === 1'b1) fail("in_tready high in reset or clearing");
      if (out_valid === 1'b1) fail("out_valid high in reset or clearing");
      out_hold_check = 1'b0;
    end

    // stop early once the run has clearly failed
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d misses", errors);
      finish_run(1'b0);
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: %0d cycles", cycle);
      finish_run(1'b1);
    end
    if (cycle - last_progress > STALL_CYCLES && (pending.num() > 0 || feed_pos < feed_stop)) begin
      $display("watchdog: no progress for %0d cycles, %0d blocks in flight", STALL_CYCLES, pending.num());
      finish_run(1'b1);
    end
  end

  // drive the ingress, the egress ready and the core reset pin
  always @(negedge clk) begin
    logic [303:0] word;
    int block;
    int stream;
    bit presented;

    // core reset pin
    if (core_reset_request > 0) begin
      core_reset_length = core_reset_request;
      core_reset_request = 0;
      rst_n = 1'b0;
      core_low_edges = 0;
      core_fall_cycle = cycle;
      core_rise_cycle = 64'd1 << 40;
      core_cleanup_done = 1'b0;
      core_ready = 1'b0;
      if (core_reset_with_apb) begin
        core_reset_with_apb = 1'b0;
        apb_presetn = 1'b0;
        apb_low_edges = 0;
        apb_fall_cycle = apb_cycle;
        apb_abort = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end

      // abandon the blocks whose beats were cut
      for (int s = 0; s < 8; s++) begin
        if (open_valid[s]) begin
          abandoned[pending[open_key[s]].block] = 1'b1;
          pending.delete(open_key[s]);
          open_valid[s] = 1'b0;
          lost_total++;
        end
      end
      if (in_tvalid && !cur_taken && beat_mem[cur_idx][260]) feed_pos = cur_pos;
      in_tvalid = 1'b0;
      cur_taken = 1'b0;
    end else if (!rst_n && core_low_edges >= core_reset_length) begin
      rst_n = 1'b1;
      core_rise_cycle = cycle;
    end

    // next beat
    if (!(in_tvalid && !cur_taken)) begin
      in_tvalid = 1'b0;
      cur_taken = 1'b0;
      presented = 1'b0;
      while (!presented && rst_n && core_ready && !feed_hold && beat_count > 0 && (feed_pos < feed_stop || any_open())
             && (feed_wrap || feed_pos < beat_count)) begin
        word = beat_mem[int'(feed_pos % beat_count)];
        block = int'(word[303:288]);
        if (word[260]) abandoned[block] = feed_pos >= feed_stop;
        if (abandoned[block]) begin
          feed_pos++;
          gap_left = -1;
          continue;
        end
        if (gap_left < 0) gap_left = int'(word[279:264]);
        if (gap_left > 0) begin
          gap_left--;
          break;
        end
        gap_left = -1;
        cur_idx = int'(feed_pos % beat_count);
        cur_pos = feed_pos;
        feed_pos++;
        in_tvalid = 1'b1;
        in_tdata = word[255:0];
        in_tid = word[258:256];
        in_tlast = word[259];
        presented = 1'b1;
      end
      if (!presented) begin
        in_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        in_tid = 3'($urandom);
        in_tlast = 1'($urandom);
      end
    end

    // egress ready, held while a decision waits to keep the hold check meaningful
    if (out_ready_force_low) out_ready = 1'b0;
    else if (out_ready_percent >= 100) out_ready = 1'b1;
    else out_ready = ($urandom % 100) < out_ready_percent;
  end

  // APB reset pin and its checks
  always @(posedge apb_pclk) begin
    apb_cycle++;
    if (apb_presetn == 1'b0) begin
      apb_low_edges++;
      if (apb_low_edges >= 4 && apb_pready === 1'b1) fail($sformatf("apb_pready high %0d cycles into the APB reset", apb_low_edges));
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_reset_request) begin
      apb_reset_request = 1'b0;
      apb_presetn = 1'b0;
      apb_low_edges = 0;
      apb_fall_cycle = apb_cycle;
      apb_abort = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end else if (!apb_presetn && apb_low_edges >= 4) begin
      apb_presetn = 1'b1;
    end
  end

  // one APB transfer
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            output int wait_cycles, output bit aborted);
    @(posedge apb_pclk);
    apb_abort = 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : $urandom;
    apb_pstrb <= write ? strobe : 4'd0;
    apb_pprot <= 3'($urandom);
    @(posedge apb_pclk);
    aborted = apb_abort;
    if (!aborted) apb_penable <= 1'b1;
    wait_cycles = 0;
    while (!aborted) begin
      @(posedge apb_pclk);
      if (apb_abort) begin
        aborted = 1'b1;
        break;
      end
      wait_cycles++;
      if (apb_pready === 1'b1) break;
      if (wait_cycles > 60) begin
        fail($sformatf("APB access to %03h never completes", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom);
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
    apb_pstrb <= 4'($urandom);
    last_progress = cycle;
    if (!aborted && error && read_data != 0) fail($sformatf("APB error on %03h with read data %08h", address, read_data));
  endtask

  // access with the normal timing and the expected error status
  task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input bit expect_error, output logic [31:0] read_data);
    bit error;
    bit aborted;
    int wait_cycles;
    apb_access(write, address, data, strobe, read_data, error, wait_cycles, aborted);
    if (aborted) fail($sformatf("APB access to %03h aborted", address));
    if (wait_cycles < 3 || wait_cycles > 9) begin
      fail($sformatf("APB access to %03h took %0d cycles in the access phase", address, wait_cycles));
    end
    if (error != expect_error) begin
      fail($sformatf("APB %s %03h: pslverr %0d, expected %0d", write ? "write" : "read", address, error, expect_error));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    apb_checked(1'b1, address, data, 4'hF, 1'b0, read_data);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    apb_checked(1'b0, address, 32'd0, 4'h0, 1'b0, read_data);
    if (read_data != expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, read_data, expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    apb_checked(1'b0, address, 32'd0, 4'h0, 1'b0, read_data);
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] read_data;
    apb_checked(write, address, $urandom, 4'hF, 1'b1, read_data);
  endtask

  // program the costs while no lookup is pending
  task automatic set_costs(input int literal, input int match, input int long_cost);
    apb_write(ADDR_COST_LITERAL, literal);
    apb_write(ADDR_COST_MATCH, match);
    apb_write(ADDR_COST_LONG, long_cost);
    cost_literal = literal;
    cost_match = match;
    cost_long = long_cost;
    cost_alt_valid = 1'b0;
  endtask

  task automatic set_serial(input longint value);
    apb_write(ADDR_SERIAL_LO, value[31:0]);
    apb_write(ADDR_SERIAL_HI, {16'd0, value[47:32]});
    serial_next = value & MASK48;
  endtask

  // compare the status counters with the decisions
  task automatic check_counters();
    apb_expect(ADDR_BLOCKS, sum_blocks[31:0]);
    apb_expect(ADDR_DEDUP_HITS, sum_dedup[31:0]);
    apb_expect(ADDR_SHORT_BLOCKS, sum_short[31:0]);
    apb_expect(ADDR_LOST_TLAST, sum_lost[31:0]);
    apb_expect(ADDR_TABLE_DROPS, sum_drops[31:0]);
    apb_expect(ADDR_VERIFY_SKIPS, sum_skips[31:0]);
    $display("counters: %0d blocks, %0d dedup, %0d short, %0d lost tlast, %0d drops, %0d skips", sum_blocks, sum_dedup,
             sum_short, sum_lost, sum_drops, sum_skips);
  endtask

  // registers once every decision is out
  task automatic check_idle();
    check_counters();
    apb_expect(ADDR_STATUS, 32'd0);
    apb_expect(ADDR_SERIAL_LO, serial_next[31:0]);
    apb_expect(ADDR_SERIAL_HI, {16'd0, serial_next[47:32]});
    if (!cost_alt_valid) begin
      apb_expect(ADDR_COST_LITERAL, cost_literal);
      apb_expect(ADDR_COST_MATCH, cost_match);
      apb_expect(ADDR_COST_LONG, cost_long);
    end
  endtask

  // BLOCKS during traffic lies between the decisions taken and the blocks completed
  task automatic poll_blocks(input int count);
    logic [31:0] value;
    longint low;
    longint high;
    for (int i = 0; i < count; i++) begin
      run_cycles(200 + $urandom % 400);
      low = sum_blocks;
      apb_read(ADDR_BLOCKS, value);
      high = completed_blocks;
      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("BLOCKS reads %0d during traffic, expected %0d to %0d", value, low, high));
      end
    end
  endtask

  // every register at its reset value
  task automatic check_reset_values();
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'd0);
    apb_expect(ADDR_COST_LITERAL, 32'd8);
    apb_expect(ADDR_COST_MATCH, 32'd2);
    apb_expect(ADDR_COST_LONG, 32'd3);
    apb_expect(ADDR_SERIAL_LO, 32'd0);
    apb_expect(ADDR_SERIAL_HI, 32'd0);
    check_counters();
  endtask

  // wait for the core to leave reset and clearing
  task automatic wait_core_ready();
    while (!rst_n) @(posedge clk);
    while (in_tready !== 1'b1) begin
      @(posedge clk);
      if (cycle > core_rise_cycle + 300) begin
        fail($sformatf("in_tready still low %0d cycles after rst_n rose", cycle - core_rise_cycle));
        break;
      end
    end
    $display("core ready %0d cycles after rst_n rose", cycle - core_rise_cycle);
    core_ready = 1'b1;
  endtask

  // the pin falls at the next falling clock edge
  task automatic core_reset(input int length, input bit with_apb);
    core_reset_with_apb = with_apb;
    core_reset_request = length;
    while (rst_n) @(posedge clk);
  endtask

  // feed beats up to a position of the case
  // open blocks are completed past the stop, and no block is started
  task automatic feed_to(input longint stop);
    feed_stop = stop;
    while (feed_pos < feed_stop || any_open() || (in_tvalid && !cur_taken)) @(posedge clk);
  endtask

  task automatic wait_decisions(input longint limit);
    longint start;
    start = cycle;
    while (pending.num() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d blocks still without a decision after %0d cycles", pending.num(), limit));
        foreach (pending[key]) begin
          $display("  waiting: block %0d serial %0d stream %0d", pending[key].block, pending[key].serial, key >> 24);
        end
        pending.delete();
        break;
      end
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // start both domains
  task automatic power_on();
    // Hold the design's assertions off until the reset has reached every
    // register, because a gate simulation starts from random state.
    $assertoff;
    clock_on = 1'b1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_fall_cycle = 0;
    core_rise_cycle = 64'd1 << 40;
    core_cleanup_done = 1'b0;
    core_reset_length = 8;
    repeat (8) @(posedge clk);
    @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    wait (apb_presetn);
    wait_core_ready();
    started = 1'b1;
    out_ready_force_low = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  // send the case once more under other costs, so that the other count shows
  // Move the serial 2^24 ahead first, which puts every earlier bank entry out
  // of the age range, so the repeated blocks miss as in the first pass.
  task automatic second_pass(input int literal, input int match, input int long_cost);
    set_serial(serial_next + (64'd1 << 24));
    set_costs(literal, match, long_cost);
    $display("second pass, costs %0d %0d %0d", literal, match, long_cost);
    feed_wrap = 1'b1;
    feed_to(2 * beat_count);
    wait_decisions(20000);
    check_idle();
  endtask

  // hold the egress low until the ingress has stalled for a while
  task automatic hold_egress(input longint stall);
    longint from_cycle;
    longint from_stall;
    logic [31:0] status;
    out_ready_force_low = 1'b1;
    from_cycle = cycle;
    from_stall = ready_low_cycles;
    while (ready_low_cycles < from_stall + stall && cycle - from_cycle < 20000) @(posedge clk);
    $display("egress held %0d cycles, ingress stalled %0d cycles, %0d blocks in flight", cycle - from_cycle,
             ready_low_cycles - from_stall, pending.num());
    if (ready_low_cycles < from_stall + stall) fail("the ingress never stalled while the egress was held");
    if (out_valid !== 1'b1) fail("no decision offered while the egress was held");
    apb_read(ADDR_STATUS, status);
    if (status[7:0] == 8'd0 || status[31:8] != 0) fail($sformatf("STATUS %08h while blocks wait", status));
    out_ready_force_low = 1'b0;
  endtask

  // hold the egress from an idle engine until the ingress stops taking blocks
  task automatic hold_until_stall(input longint start, input longint stall, input longint stop);
    longint from_cycle;
    longint from_blocks;
    longint expected;
    expected = 0;
    for (longint i = start; i < stall; i++) expected += beat_mem[int'(i)][260];
    out_ready_force_low = 1'b1;
    from_cycle = cycle;
    from_blocks = started_blocks;
    last_accept = cycle;
    feed_stop = stop;
    while (cycle - last_accept < 500 && cycle - from_cycle < 20000) @(posedge clk);
    $display("egress held %0d cycles: %0d blocks taken, limit %0d", cycle - from_cycle, started_blocks - from_blocks,
             expected);
    if (started_blocks - from_blocks != expected) begin
      fail($sformatf("%0d blocks taken while the egress was held, expected %0d", started_blocks - from_blocks, expected));
    end
    if (in_tready !== 1'b0) fail("in_tready high with the block limit reached");
    out_ready_force_low = 1'b0;
  endtask

  // play a case in segments, each from an idle engine
  // A segment begins at an idle or reset mark. A reset mark resets the core
  // first, and a stall mark in the segment is where a held egress stops it.
  task automatic play_segments(input string name);
    longint start;
    longint stop;
    longint stall;
    string notes;
    feed_stop = 0;
    feed_pos = 0;
    feed_wrap = 1'b0;
    load_case(name);
    start = 0;
    while (start < beat_count) begin
      stop = start + 1;
      while (stop < beat_count && !beat_mem[int'(stop)][263] && !beat_mem[int'(stop)][280]) stop++;
      stall = -1;
      for (longint i = start; i < stop; i++) begin
        if (beat_mem[int'(i)][262]) stall = i;
      end
      notes = "";
      if (beat_mem[int'(start)][280]) notes = {notes, ", core reset first"};
      if (stall >= 0) notes = {notes, ", egress held"};
      $display("case %s: beats %0d to %0d%s", name, start, stop - 1, notes);

      // reset the idle core
      if (beat_mem[int'(start)][280]) begin
        core_reset(8, 1'b0);
        wait_core_ready();
        core_ready = 1'b0;
        check_reset_values();
        core_ready = 1'b1;
      end

      if (stall >= 0) hold_until_stall(start, stall, stop);
      feed_to(stop);
      wait_decisions(20000);
      check_idle();
      start = stop;
    end
  endtask

  // short blocks of one stream pile up behind a held egress
  task automatic test_single();
    load_case("single");
    feed_stop = beat_count;
    hold_egress(300);
    out_ready_percent = 100;
    run_cycles(150);
    hold_egress(100);
    out_ready_percent = 30;
    run_cycles(400);
    hold_egress(100);
    out_ready_percent = 100;
    feed_to(beat_count);
    wait_decisions(20000);
    check_idle();
    if (sum_dedup < 15) fail($sformatf("only %0d dedup hits", sum_dedup));

    // play the block limit, resets between repeats and a block tag wrap
    play_segments("wrap");
  endtask

  task automatic test_workload();
    longint bytes_x100;
    load_case("workload");
    window_start_beat = beat_count / 6;
    window_end_beat = beat_count - beat_count / 12;
    feed_stop = beat_count;
    poll_blocks(12);
    feed_to(beat_count);
    wait_decisions(20000);
    check_idle();
    if (window_end_cycle > window_start_cycle && window_start_cycle >= 0) begin
      bytes_x100 = (3200 * (window_end_beat - window_start_beat)) / (window_end_cycle - window_start_cycle);
      $display("steady window: beats %0d to %0d in cycles %0d to %0d", window_start_beat, window_end_beat,
               window_start_cycle, window_end_cycle);
      $display("FIGURE bytes_per_cycle %0d.%02d", bytes_x100 / 100, bytes_x100 % 100);
      if (bytes_x100 < 3100) fail($sformatf("sustained rate %0d.%02d bytes per cycle is below 31", bytes_x100 / 100, bytes_x100 % 100));
    end else begin
      fail("steady window not reached");
    end
  endtask

  task automatic test_identical();
    load_case("identical");
    feed_to(beat_count);
    wait_decisions(20000);
    check_idle();
    if (sum_dedup < 28) fail($sformatf("only %0d dedup hits", sum_dedup));
  endtask

  task automatic test_repeats();
    load_case("repeats");

    // costs that always choose local LZ, so every M is seen
    set_costs(8, 2, 8);
    feed_to(beat_count);
    wait_decisions(20000);
    check_idle();
    second_pass(8, 8, 3);
  endtask

  task automatic test_shifted();
    load_case("shifted");

    // costs that choose long-range whenever C is not zero
    set_costs(8, 8, 3);
    feed_to(beat_count);
    wait_decisions(20000);
    check_idle();
    if (mode_seen[1] < 12) fail($sformatf("only %0d long-range decisions", mode_seen[1]));
    second_pass(8, 2, 8);
  endtask

  task automatic test_constant();
    load_case("constant");
    feed_to(beat_count);
    wait_decisions(20000);
    check_idle();
    second_pass(8, 8, 3);
  endtask

  task automatic test_tlast();
    load_case("tlast");
    feed_to(beat_count);
    wait_decisions(20000);
    check_idle();
    if (sum_lost < 2 || sum_short < 20) fail("tlast case lacks short or lost blocks");
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    longint stalled_from;
    load_case("mixed");
    feed_wrap = 1'b1;

    // hold the egress until the ingress stalls
    out_ready_force_low = 1'b1;
    feed_stop = 2 * beat_count;
    stalled_from = cycle;
    while (ready_low_cycles < 200 && cycle - stalled_from < 12000) @(posedge clk);
    $display("egress held %0d cycles, ingress stalled %0d cycles", cycle - stalled_from, ready_low_cycles);
    if (ready_low_cycles < 200) fail("the ingress never stalled while the egress was held");
    apb_read(ADDR_STATUS, status);
    if (status[7:0] == 8'd0 || status[31:8] != 0) fail($sformatf("STATUS %08h while blocks wait", status));

    // random egress ready
    out_ready_force_low = 1'b0;
    out_ready_percent = 20;
    poll_blocks(10);
    out_ready_percent = 70;
    feed_to(2 * beat_count);
    out_ready_percent = 100;
    wait_decisions(20000);
    check_idle();
  endtask

  task automatic send_block_alone(input longint stop);
    feed_to(stop);
    wait_decisions(10000);
    check_counters();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [8];
    longint base;
    longint pos;
    load_case("apb");
    check_reset_values();

    // read and write every register, with strobes
    apb_expect(12'h003, ID_VALUE);
    apb_write(ADDR_COST_LITERAL, 32'hFFFF_FFFF);
    apb_expect(ADDR_COST_LITERAL, 32'h0000_00FF);
    apb_checked(1'b1, ADDR_COST_LITERAL, 32'h0000_0012, 4'hE, 1'b0, value);
    apb_expect(ADDR_COST_LITERAL, 32'h0000_00FF);
    apb_checked(1'b1, ADDR_COST_LITERAL, 32'hFFFF_FF5A, 4'h1, 1'b0, value);
    apb_expect(ADDR_COST_LITERAL, 32'h0000_005A);
    apb_write(ADDR_COST_MATCH, 32'hA5A5_A5A5);
    apb_expect(ADDR_COST_MATCH, 32'h0000_00A5);
    apb_checked(1'b1, ADDR_COST_MATCH, 32'h0000_0000, 4'h0, 1'b0, value);
    apb_expect(ADDR_COST_MATCH, 32'h0000_00A5);
    apb_write(12'h00E, 32'h0000_003C);
    apb_expect(ADDR_COST_MATCH, 32'h0000_003C);
    apb_write(ADDR_COST_LONG, 32'h1234_5601);
    apb_expect(ADDR_COST_LONG, 32'h0000_0001);
    apb_write(ADDR_COST_LONG, 32'h0000_00FE);
    apb_expect(ADDR_COST_LONG, 32'h0000_00FE);
    apb_write(ADDR_SERIAL_LO, 32'hFFFF_FFFF);
    apb_checked(1'b1, ADDR_SERIAL_LO, 32'h1234_5678, 4'h5, 1'b0, value);
    apb_expect(ADDR_SERIAL_LO, 32'hFF34_FF78);
    apb_checked(1'b1, ADDR_SERIAL_LO, 32'h9ABC_DEF0, 4'hA, 1'b0, value);
    apb_expect(ADDR_SERIAL_LO, 32'h9A34_DE78);
    apb_write(ADDR_SERIAL_HI, 32'hFFFF_FFFF);
    apb_expect(ADDR_SERIAL_HI, 32'h0000_FFFF);
    apb_checked(1'b1, ADDR_SERIAL_HI, 32'h0000_1200, 4'h2, 1'b0, value);
    apb_expect(ADDR_SERIAL_HI, 32'h0000_12FF);
    apb_checked(1'b1, ADDR_SERIAL_HI, 32'hFFFF_0034, 4'hD, 1'b0, value);
    apb_expect(ADDR_SERIAL_HI, 32'h0000_1234);

    // every error case, with no effect
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BLOCKS, ADDR_DEDUP_HITS, ADDR_SHORT_BLOCKS, ADDR_LOST_TLAST,
                  ADDR_TABLE_DROPS, ADDR_VERIFY_SKIPS};
    unmapped = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (read_only[i]) apb_expect_error(1'b1, read_only[i]);
    foreach (unmapped[i]) begin
      apb_expect_error(1'b1, unmapped[i]);
      apb_expect_error(1'b0, unmapped[i]);
    end
    apb_expect_error(1'b1, 12'h01F);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'd0);
    apb_expect(ADDR_COST_LITERAL, 32'h0000_005A);
    apb_expect(ADDR_COST_MATCH, 32'h0000_003C);
    apb_expect(ADDR_COST_LONG, 32'h0000_00FE);
    apb_expect(ADDR_SERIAL_LO, 32'h9A34_DE78);
    apb_expect(ADDR_SERIAL_HI, 32'h0000_1234);
    check_counters();
    set_costs(8, 2, 3);

    // pairs of identical one-beat blocks around serial jumps
    pos = 0;
    base = 64'h0000_00FF_FFFF_FFF0;
    set_serial(base);
    send_block_alone(++pos);
    send_block_alone(++pos);
    if (sum_dedup != 1) fail("a repeat one serial later misses");

    base = serial_next;
    send_block_alone(++pos);
    set_serial(base + 64'd8388607);
    send_block_alone(++pos);
    if (sum_dedup != 2) fail("a repeat at age 2^23 - 1 misses");

    base = serial_next;
    send_block_alone(++pos);
    set_serial(base + 64'd8388608);
    send_block_alone(++pos);
    if (sum_dedup != 2) fail("a repeat at age 2^23 hits");

    base = serial_next;
    send_block_alone(++pos);
    set_serial(base - 64'd8388608);
    send_block_alone(++pos);
    if (sum_dedup != 3) fail("a repeat at age -2^23 misses");

    base = serial_next;
    send_block_alone(++pos);
    set_serial(base - 64'd8388609);
    send_block_alone(++pos);
    if (sum_dedup != 3) fail("a repeat at age -2^23 - 1 hits");

    set_serial(MASK48);
    send_block_alone(++pos);
    send_block_alone(++pos);
    if (sum_dedup != 4) fail("a repeat across the serial wrap misses");
    apb_expect(ADDR_SERIAL_LO, 32'd1);
    apb_expect(ADDR_SERIAL_HI, 32'd0);

    // one block held halfway shows in STATUS
    base = accepted_beats;
    feed_stop = pos + 256;
    while (accepted_beats < base + 100) @(posedge clk);
    feed_hold = 1'b1;
    run_cycles(1000);
    apb_read(ADDR_STATUS, value);
    if (popcount8(value[7:0]) != 1 || value[31:8] != 0) fail($sformatf("STATUS %08h with one block open", value));
    feed_hold = 1'b0;
    pos += 256;
    send_block_alone(pos);

    // cost settings on blocks with both kinds of match
    set_costs(8, 8, 3);
    pos += 256;
    send_block_alone(pos);
    set_costs(255, 254, 0);
    pos += 256;
    send_block_alone(pos);
    set_costs(1, 0, 255);
    pos += 256;
    send_block_alone(pos);
    if (pos != beat_count) fail($sformatf("bench: apb case has %0d beats, %0d sent", beat_count, pos));
    check_idle();
  endtask

  // core reset alone during traffic and an APB access
  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    int wait_cycles;
    int offset;
    longint start;
    load_case("mixed");
    feed_wrap = 1'b1;
    feed_stop = 64'd1 << 40;
    out_ready_percent = 80;
    for (int round = 0; round < 6; round++) begin
      run_cycles(300 + $urandom % 1000);

      // accesses that leave the handshake at either parity
      for (int i = 0; i <= round; i++) apb_expect(ADDR_ID, ID_VALUE);

      // reset in the middle of a read, at a core cycle from its start
      offset = 10 * round + $urandom % 10;
      fork
        begin
          apb_access(1'b0, ADDR_ID, 32'd0, 4'h0, value, error, wait_cycles, aborted);
          if (aborted || wait_cycles > 12 || (!error && value != ID_VALUE)) begin
            fail($sformatf("read cut by a core reset: error %0d data %08h after %0d cycles", error, value, wait_cycles));
          end
        end
        begin
          @(posedge apb_pclk);
          repeat (offset) @(posedge clk);
          core_reset(8, 1'b0);
        end
      join
      $display("round %0d: core reset %0d cycles into a read, error %0d", round, offset, error);

      // accesses in reset and clearing fail
      start = cycle;
      while (!rst_n || cycle < core_rise_cycle + 150) begin
        apb_access(1'b0, ADDR_COST_LITERAL, 32'd0, 4'h0, value, error, wait_cycles, aborted);
        if (!error || value != 0 || wait_cycles > 12) fail($sformatf("access in reset: error %0d data %08h", error, value));
        apb_access(1'b1, ADDR_COST_MATCH, 32'h11, 4'hF, value, error, wait_cycles, aborted);
        if (!error || wait_cycles > 12) fail("write in reset completes without pslverr");
      end

      // an access in the first cycle after clearing
      wait_core_ready();
      core_ready = 1'b0;
      apb_expect(ADDR_ID, ID_VALUE);
      check_reset_values();
      core_ready = 1'b1;
    end
    out_ready_percent = 100;
    feed_to(feed_pos);
    wait_decisions(20000);
    check_idle();
  endtask

  // APB reset alone during traffic and an APB write
  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    int wait_cycles;
    int offset;
    int next_long;
    load_case("mixed");
    feed_wrap = 1'b1;
    feed_stop = 64'd1 << 40;

    // costs under which COST_LONG cannot change a decision of random data
    set_costs(8, 2, 3);
    for (int round = 0; round < 10; round++) begin
      run_cycles(100 + $urandom % 400);
      next_long = (cost_long == 3) ? 4 : 3;
      cost_alt_literal = cost_literal;
      cost_alt_match = cost_match;
      cost_alt_long = next_long;
      cost_alt_valid = 1'b1;
      offset = round;
      fork
        begin
          apb_access(1'b1, ADDR_COST_LONG, next_long, 4'hF, value, error, wait_cycles, aborted);
          if (!aborted && (error || wait_cycles < 3 || wait_cycles > 9)) begin
            fail($sformatf("write before the APB reset: error %0d after %0d cycles", error, wait_cycles));
          end
          if (!aborted) $display("round %0d: the write completed before the APB reset", round);
        end
        begin
          @(posedge apb_pclk);
          repeat (offset) @(posedge apb_pclk);
          apb_reset_request = 1'b1;
        end
      join
      wait (!apb_presetn);
      wait (apb_presetn);

      // the first access after the reset is performed normally
      apb_access(1'b0, ADDR_COST_LONG, 32'd0, 4'h0, value, error, wait_cycles, aborted);
      $display("round %0d: APB reset %0d cycles into a write, aborted %0d, COST_LONG %0d", round, offset, aborted, value);
      if (aborted || error || wait_cycles > 20) begin
        fail($sformatf("first access after the APB reset: error %0d after %0d cycles", error, wait_cycles));
      end
      if (value != 3 && value != 4) fail($sformatf("COST_LONG %08h after an abandoned write", value));
      cost_long = int'(value);
      apb_expect(ADDR_COST_LITERAL, 32'd8);
      apb_expect(ADDR_COST_MATCH, 32'd2);
      apb_expect(ADDR_ID, ID_VALUE);
    end
    feed_to(feed_pos);
    wait_decisions(20000);
    check_idle();
  endtask

  // both resets together at their minimum lengths, in every cycle of a transfer
  task automatic test_both_resets();
    logic [31:0] value;
    bit error;
    bit aborted;
    int wait_cycles;
    load_case("mixed");
    feed_wrap = 1'b1;
    for (int round = 0; round < 10; round++) begin
      feed_stop = 64'd1 << 40;
      out_ready_percent = 50 + $urandom % 51;
      run_cycles(50 + $urandom % 800);
      fork
        begin
          apb_access(1'b1, ADDR_COST_MATCH, 32'($urandom), 4'hF, value, error, wait_cycles, aborted);
        end
        begin
          @(posedge apb_pclk);
          repeat (round) @(posedge apb_pclk);
          @(posedge clk);
          core_reset(8, 1'b1);
        end
      join
      wait (apb_presetn);

      // the first access after the APB reset meets the core in clearing
      apb_access(1'b0, ADDR_ID, 32'd0, 4'h0, value, error, wait_cycles, aborted);
      $display("round %0d: both resets %0d cycles into a write, then pslverr %0d after %0d cycles", round, round,
               error, wait_cycles);
      if (aborted || wait_cycles > 20 || !error || value != 0) begin
        fail($sformatf("access during clearing: error %0d data %08h after %0d cycles", error, value, wait_cycles));
      end
      wait_core_ready();
      core_ready = 1'b0;
      apb_expect(ADDR_ID, ID_VALUE);
      check_reset_values();
      core_ready = 1'b1;
      feed_to(feed_pos + 40);
      out_ready_percent = 100;
      wait_decisions(5000);
      check_idle();
    end
  endtask

  // end of the run
  task automatic finish_run(input bit aborted);
    $display("FIGURE cycles %0d", cycle);
    $display("decisions %0d, dedup %0d (%0d ambiguous), lost to reset %0d, modes %0d/%0d/%0d, beats %0d",
             decisions_total, dedup_total, ambiguous_total, lost_total, mode_seen[0], mode_seen[1], mode_seen[2],
             accepted_beats);
    if (aborted) errors++;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d misses", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    apb_phase_ns = 0.1 + real'($urandom % 9000) / 1000.0;
    $display("test %s seed %0d clk %0.3f ns APB phase %0.3f ns", test_name, seed, period_ns, apb_phase_ns);
    power_on();
    case (test_name)
      "workload": test_workload();
      "identical": test_identical();
      "repeats": test_repeats();
      "shifted": test_shifted();
      "constant": test_constant();
      "tlast": test_tlast();
      "backpressure": test_backpressure();
      "single": test_single();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (pending.num() > 0) fail($sformatf("%0d blocks without a decision", pending.num()));
    finish_run(1'b0);
  end

endmodule
