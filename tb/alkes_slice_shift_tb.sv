// Match slice shift workload

`timescale 1ns/1ps

module alkes_slice_shift_tb;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 4;
  localparam int FILL_CYCLES = 800;
  localparam int MEASURE_CYCLES = 1000;
  localparam real WATCHDOG_NS = 100000.0;

  // plusargs
  real period_ns = 10.0;
  int seed = 1;

  // clock
  logic clk = 1'b0;
  logic clock_on = 1'b0;

  always begin
    #(period_ns / 2.0);
    if (clock_on) clk = ~clk;
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         dist_valid = 1'b0;
  logic [255:0] dist_data = '0;
  logic         dist_last = 1'b0;
  logic         dist_credit;
  logic         dist_ready;
  logic         sum_valid;
  logic         sum_free = 1'b0;
  logic [63:0]  sum_fp;
  logic [14:0]  sum_match;
  logic [14:0]  sum_cover;
  logic [13:0]  sum_drops;
  logic [13:0]  sum_skips;
  logic         fp_valid = 1'b0;
  logic         fp_insert = 1'b0;
  logic [63:0]  fp_key = '0;
  logic [47:0]  fp_serial = '0;
  logic         fp_done;
  logic         fp_hit;
  logic [23:0]  fp_age;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  alkes_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dist_valid  (dist_valid),
    .dist_data   (dist_data),
    .dist_last   (dist_last),
    .dist_credit (dist_credit),
    .dist_ready  (dist_ready),
    .sum_valid   (sum_valid),
    .sum_free    (sum_free),
    .sum_fp      (sum_fp),
    .sum_match   (sum_match),
    .sum_cover   (sum_cover),
    .sum_drops   (sum_drops),
    .sum_skips   (sum_skips),
    .fp_valid    (fp_valid),
    .fp_insert   (fp_insert),
    .fp_key      (fp_key),
    .fp_serial   (fp_serial),
    .fp_done     (fp_done),
    .fp_hit      (fp_hit),
    .fp_age      (fp_age),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  bit shifting = 1'b0;
  longint shift_cycles = 0;
  longint errors = 0;
  longint scan_out_ones = 0;

  // Drive fresh chain data on every shift cycle. The spine's registers shift too, so the
  // wide data inputs get random words as well. The strobes stay at 0, because the RTL has no
  // chains and would otherwise take beats and lookups from them.
  always @(negedge clk) begin
    if (shifting) begin
      scan_in <= 8'($urandom);
      for (int word = 0; word < 8; word++) begin
        dist_data[32 * word +: 32] <= $urandom;
      end
      fp_key <= {$urandom, $urandom};
      fp_serial <= {16'($urandom), $urandom};
    end
  end

  // count shift cycles and watch the chain outputs
  always @(posedge clk) begin
    if (shifting) begin
      shift_cycles++;
      if (shift_cycles > FILL_CYCLES) begin
        if ($isunknown(scan_out)) begin
          $display("error: scan_out %b unknown in shift cycle %0d", scan_out, shift_cycles);
          errors++;
        end
        scan_out_ones += $countones(scan_out);
      end
    end
  end

  // stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: %0d shift cycles after %0.0f ns", shift_cycles, WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    void'($urandom(seed));
    $display("test shift seed %0d clk %0.3f ns", seed, period_ns);

    // reset in capture mode
    clock_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // shift mode: fill every chain, then measure
    @(negedge clk);
    scan_en = 1'b1;
    shifting = 1'b1;
    $display("shift mode from %0d ns", $time);
    wait (shift_cycles == FILL_CYCLES);
    $display("FIGURE shift_from_ns %0d", $time);
    wait (shift_cycles == FILL_CYCLES + MEASURE_CYCLES);
    $display("FIGURE shift_to_ns %0d", $time);

    // end of the run
    @(negedge clk);
    shifting = 1'b0;
    $display("FIGURE cycles %0d", shift_cycles);
    $display("shifted %0d cycles on 8 chains, %0d ones out in the last %0d", shift_cycles, scan_out_ones,
             MEASURE_CYCLES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d misses", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
