// Four-state reset testbench

`timescale 1ns/1ps

module alkes_mms_x_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int READY_LIMIT = 300;
  localparam int DECISION_LIMIT = 4000;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_LIMIT = 50;
  localparam int BLOCKS = 6;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COST_LITERAL = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h414C_4B53;
  localparam logic [31:0] COST_VALUE = 32'h0000_000B;

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [255:0] in_tdata = '0;
  logic         in_tlast = 1'b0;
  logic [2:0]   in_tid = 3'd0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_decision;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [72:0]  scan_out;

  alkes_mms dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .in_tdata     (in_tdata),
    .in_tlast     (in_tlast),
    .in_tid       (in_tid),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_decision (out_decision),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk0    (1'b0),
    .scan_clk1    (1'b0),
    .scan_clk2    (1'b0),
    .scan_clk3    (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (73'd0),
    .scan_out     (scan_out)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0.1f ns] PASS %s", $realtime, what);
    end else begin
      failed++;
      $display("[%0.1f ns] FAIL %s", $realtime, what);
    end
  endtask

  // unknown-value watch
  // Sample mid-cycle, so that zero-delay glitches at the edges are not counted.
  localparam int WATCHED = 8;
  string watch_name [WATCHED] = '{"in_tready", "out_valid", "out_decision while out_valid",
                                  "apb_pready", "apb_pslverr", "apb_prdata while apb_pready",
                                  "scan_out", "in_tready during clearing"};
  int unknown_count [WATCHED];
  real unknown_first [WATCHED];
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  bit clearing = 1'b0;

  task automatic note_unknown(input int index);
    if (unknown_count[index] == 0) begin
      unknown_first[index] = $realtime;
      $display("[%0.1f ns] unknown value on %s", $realtime, watch_name[index]);
    end
    unknown_count[index]++;
  endtask

  always @(negedge clk) begin
    if ($isunknown(scan_out)) note_unknown(6);
    if (core_watch) begin
      if ($isunknown(in_tready)) note_unknown(clearing ? 7 : 0);
      if ($isunknown(out_valid)) note_unknown(1);
      if (out_valid === 1'b1 && $isunknown(out_decision)) note_unknown(2);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_watch) begin
      if ($isunknown(apb_pready)) note_unknown(3);
      if ($isunknown(apb_pslverr)) note_unknown(4);
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) note_unknown(5);
    end
  end

  // block list
  int block_stream [BLOCKS] = '{2, 5, 2, 5, 2, 5};
  int block_beats [BLOCKS] = '{4, 3, 7, 4, 2, 5};
  int block_kind [BLOCKS] = '{0, 1, 0, 2, 0, 0};

  // Make kind 0 random, kind 1 one 16-byte pattern throughout, and kind 2 a copy of block 0.
  function automatic logic [255:0] beat_data(input int block, input int beat);
    logic [255:0] data;
    int source;
    int source_beat;
    source = (block_kind[block] == 2) ? 0 : block;
    source_beat = (block_kind[block] == 1) ? 0 : beat;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = 32'h9E37_79B1 * (source * 64 + source_beat * 8 + word + 1);
      data[32 * word +: 32] ^= data[32 * word +: 32] >> 15;
    end
    if (block_kind[block] == 1) begin
      data = {2{data[127:0]}};
    end
    return data;
  endfunction

  // ingress
  int beats_sent = 0;

  task automatic send_beat(input int block, input int beat);
    @(negedge clk);
    in_tvalid = 1'b1;
    in_tid = block_stream[block][2:0];
    in_tdata = beat_data(block, beat);
    in_tlast = (beat == block_beats[block] - 1);
    do @(posedge clk); while (in_tready !== 1'b1);
    beats_sent++;
  endtask

  // Interleave the two streams beat by beat, each stream's blocks in order.
  // Even blocks belong to the first stream and odd blocks to the second.
  task automatic send_traffic();
    int next_block [2];
    int next_beat [2];
    int block;
    next_block = '{0, 0};
    next_beat = '{0, 0};
    while (next_block[0] < BLOCKS / 2 || next_block[1] < BLOCKS / 2) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (next_block[lane] < BLOCKS / 2) begin
          block = 2 * next_block[lane] + lane;
          send_beat(block, next_beat[lane]);
          next_beat[lane]++;
          if (next_beat[lane] == block_beats[block]) begin
            next_beat[lane] = 0;
            next_block[lane]++;
          end
        end
      end
    end
    @(negedge clk);
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
  endtask

  // egress
  logic [63:0] decisions [2 * BLOCKS];
  int decision_count = 0;

  always @(posedge clk) begin
    if (core_watch && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (decision_count < 2 * BLOCKS) begin
        decisions[decision_count] = out_decision;
      end
      decision_count++;
      $display("[%0.1f ns] decision %016h: mode %0d, stream %0d, beats %0d, serial %0d", $realtime,
               out_decision, out_decision[1:0], out_decision[4:2], out_decision[15:7] + 1,
               out_decision[39:16]);
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit done);
    int wait_cycles;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    done = 1'b0;
    while (!done && wait_cycles < APB_LIMIT) begin
      @(posedge apb_pclk);
      wait_cycles++;
      done = (apb_pready === 1'b1);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_traffic();
    logic [31:0] read_data;
    logic error;
    bit done;

    apb_access(1'b0, ADDR_ID, 32'd0, read_data, error, done);
    check(done && error === 1'b0 && read_data === ID_VALUE,
          $sformatf("ID read gives %h, pslverr %b", read_data, error));

    apb_access(1'b1, ADDR_COST_LITERAL, COST_VALUE, read_data, error, done);
    check(done && error === 1'b0, $sformatf("COST_LITERAL write completes, pslverr %b", error));

    apb_access(1'b0, ADDR_COST_LITERAL, 32'd0, read_data, error, done);
    check(done && error === 1'b0 && read_data === COST_VALUE,
          $sformatf("COST_LITERAL read gives %h, pslverr %b", read_data, error));
  endtask

  // watchdog
  initial begin
    #20us;
    check(1'b0, "watchdog at 20 us");
    finish_run();
  end

  task automatic finish_run();
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] == 0) begin
        check(1'b1, $sformatf("%s never unknown", watch_name[index]));
      end else begin
        check(1'b0, $sformatf("%s unknown in %0d samples, first at %.1f ns", watch_name[index],
                              unknown_count[index], unknown_first[index]));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  endtask

  // sequence
  initial begin
    int ready_cycles;
    int wait_cycles;
    int decisions_before;
    bit stream_ok;

    $display("[%0.1f ns] resets asserted, every flop unknown", $realtime);

    // hold both resets for their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_watch = 1'b1;
        clearing = 1'b1;
        $display("[%0.1f ns] rst_n released after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        apb_watch = 1'b1;
        $display("[%0.1f ns] apb_presetn released after %0d apb_pclk cycles", $realtime,
                 APB_RESET_CYCLES);
      end
    join

    // wait for the clearing sweep
    ready_cycles = 0;
    while (in_tready !== 1'b1 && ready_cycles <= READY_LIMIT) begin
      @(posedge clk);
      ready_cycles++;
    end
    clearing = 1'b0;
    check(in_tready === 1'b1, $sformatf("in_tready rises %0d clk cycles after rst_n release (limit %0d)",
                                        ready_cycles, READY_LIMIT));

    // run traffic and register accesses together
    fork
      send_traffic();
      apb_traffic();
    join
    $display("[%0.1f ns] %0d beats of %0d blocks sent", $realtime, beats_sent, BLOCKS);

    // collect one decision per block
    wait_cycles = 0;
    while (decision_count < BLOCKS && wait_cycles < DECISION_LIMIT) begin
      @(posedge clk);
      wait_cycles++;
    end
    check(decision_count == BLOCKS, $sformatf("%0d of %0d decisions out", decision_count, BLOCKS));

    stream_ok = 1'b1;
    for (int index = 0; index < decision_count && index < 2 * BLOCKS; index++) begin
      logic [63:0] decision;
      bit found;
      decision = decisions[index];
      found = 1'b0;
      for (int block = 0; block < BLOCKS; block++) begin
        if (decision[4:2] == block_stream[block] && decision[15:7] == block_beats[block] - 1) begin
          found = 1'b1;
        end
      end
      if (!found || decision[1:0] == 2'd3 || decision[5] !== 1'b1) begin
        stream_ok = 1'b0;
      end
    end
    check(stream_ok && decision_count > 0, "every decision names a sent block, a valid mode and the short flag");

    // keep watching the idle engine
    decisions_before = decision_count;
    repeat (IDLE_CYCLES) @(posedge clk);
    check(decision_count == decisions_before, $sformatf("no further decision in %0d idle cycles", IDLE_CYCLES));

    finish_run();
  end

endmodule
