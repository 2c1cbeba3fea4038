// Alkes-MMS shift workload

`timescale 1ns/1ps

module alkes_mms_shift_tb;

  localparam int PHASES = 4;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 4;
  localparam int FILL_CYCLES = 800;
  localparam int MEASURE_CYCLES = 1000;
  localparam real WATCHDOG_NS = 100000.0;

  // plusargs
  real period_ns = 10.0;
  int seed = 1;

  // Run the four test clocks 2.5 ns apart. clk and apb_pclk stay low, because the test clock
  // muxes select scan_clk0 for the top's roots in both test modes.
  logic [PHASES-1:0] scan_clk = '0;
  logic clock_on = 1'b0;

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    initial begin
      wait (clock_on);
      #(phase * period_ns / PHASES);
      forever begin
        scan_clk[phase] = 1'b1;
        #(period_ns / 2.0);
        scan_clk[phase] = 1'b0;
        #(period_ns / 2.0);
      end
    end
  end

  // design under test
  logic rst_n = 1'b0;
  logic in_tready;
  logic out_valid;
  logic [63:0] out_decision;
  logic apb_presetn = 1'b0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [72:0] scan_in;
  logic [72:0] scan_out;

  alkes_mms dut (
    .clk(1'b0),
    .rst_n(rst_n),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .in_tdata(256'd0),
    .in_tlast(1'b0),
    .in_tid(3'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_decision(out_decision),
    .apb_pclk(1'b0),
    .apb_presetn(apb_presetn),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  bit shifting = 1'b0;
  longint shift_cycles [PHASES] = '{default: 0};
  longint errors = 0;
  longint scan_out_ones = 0;

  // Return the scan phase of a chain. Column c holds slices 2c and 2c+1 with chains 16c to
  // 16c+15, and the top's own chains 64 to 72 shift on phase 0.
  function automatic int chain_phase(int chain);
    if (chain >= 64) return 0;
    return chain / 16;
  endfunction

  // Drive fresh data into each phase's chains on its own falling edge, every shift cycle
  logic [72:0] phase_data [PHASES];

  always_comb begin
    for (int chain = 0; chain < 73; chain++) begin
      scan_in[chain] = phase_data[chain_phase(chain)][chain];
    end
  end

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_drive
    initial phase_data[phase] = '0;

    always @(negedge scan_clk[phase]) begin
      if (shifting) phase_data[phase] <= {8'($urandom), $urandom, $urandom};
    end

    // count shift cycles and watch the chain outputs
    always @(posedge scan_clk[phase]) begin
      if (shifting) begin
        shift_cycles[phase]++;
        if (shift_cycles[phase] > FILL_CYCLES) begin
          for (int chain = 0; chain < 73; chain++) begin
            if (chain_phase(chain) == phase) begin
              if ($isunknown(scan_out[chain])) begin
                $display("error: scan_out[%0d] unknown in shift cycle %0d", chain, shift_cycles[phase]);
                errors++;
              end
              if (scan_out[chain] === 1'b1) scan_out_ones++;
            end
          end
        end
      end
    end
  end

  // stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: %0d shift cycles on phase 0 after %0.0f ns", shift_cycles[0], WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    void'($urandom(seed));
    $display("test shift seed %0d scan clocks %0.3f ns, %0.3f ns apart", seed, period_ns, period_ns / PHASES);

    // both resets in capture mode, on the test clocks
    clock_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge scan_clk[0]);
    @(negedge scan_clk[0]);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge scan_clk[0]);

    // Turn the design's own assertions off before shifting. Shifted data is no
    // functional state, and the slices' port checks then fire on random values.
    $assertoff;

    // shift mode: fill every chain, then measure
    @(negedge scan_clk[0]);
    scan_en = 1'b1;
    shifting = 1'b1;
    $display("shift mode from %0d ns", $time);
    wait (shift_cycles[PHASES-1] == FILL_CYCLES);
    $display("FIGURE shift_from_ns %0d", $time);
    wait (shift_cycles[PHASES-1] == FILL_CYCLES + MEASURE_CYCLES);
    $display("FIGURE shift_to_ns %0d", $time);

    // end of the run
    @(negedge scan_clk[0]);
    shifting = 1'b0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (shift_cycles[phase] != FILL_CYCLES + MEASURE_CYCLES) begin
        $display("error: phase %0d shifted %0d cycles, %0d wanted", phase, shift_cycles[phase],
                 FILL_CYCLES + MEASURE_CYCLES);
        errors++;
      end
    end
    $display("FIGURE cycles %0d", shift_cycles[0]);
    $display("shifted %0d cycles on 73 chains, %0d ones out in the last %0d", shift_cycles[0], scan_out_ones,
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
