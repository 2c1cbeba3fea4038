// Scan shift driver and checker

`timescale 1ps / 1ps

module scan_shift_driver #(
  parameter int CHAINS = 8,
  parameter int MAX_CYCLES = 4096
) (
  output logic [3:0]        scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PERIOD = 10000;
  localparam int PHASE_STEP = 2500;

  // Strobe and drive each phase's chains 3.75 ns ahead of its rising edge, which falls
  // between the edges of all four clocks.
  localparam int STROBE_LEAD = 3750;

  int unsigned chain_length [CHAINS];
  bit          chain_parity [CHAINS];
  int unsigned chain_phase [CHAINS];
  bit          pattern [CHAINS][MAX_CYCLES];
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned cycles;
  int unsigned phases_done;
  int unsigned seed;
  int unsigned report_every;

  // read the chain table
  initial begin
    string table_file;
    int    file;
    int    chain;
    int    length;
    int    parity;
    int    phase;
    int    longest;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", table_file);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d %d", chain, length, parity, phase) != 4 || chain != index) begin
        $fatal(1, "scan_shift: %s has no line for chain %0d", table_file, index);
      end
      chain_length[index] = length;
      chain_parity[index] = parity[0];
      chain_phase[index] = phase;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);

    // Shift twice the longest chain and a margin, so that a full load of every chain
    // comes out at scan_out.
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d cycles exceed MAX_CYCLES", cycles);
    end
    report_every = 200;
    void'($urandom(seed));
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles, seed %0d",
             CHAINS, longest, cycles, seed);
  end

  // staggered shift clocks
  for (genvar phase = 0; phase < 4; phase++) begin : g_clock
    initial begin
      scan_clk[phase] = 1'b0;
      #(PERIOD + phase * PHASE_STEP);
      forever begin
        scan_clk[phase] = 1'b1;
        #(PERIOD / 2);
        scan_clk[phase] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // Before rising edge k of its clock, compare each chain's scan_out with the bit driven
  // ahead of edge k - length, then drive the next random bit.
  for (genvar phase = 0; phase < 4; phase++) begin : g_shift
    initial begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'b0;
      end
      #(PERIOD + phase * PHASE_STEP - STROBE_LEAD);
      for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_phase[chain] != phase) begin
            continue;
          end
          if (cycle >= chain_length[chain]) begin
            checked[chain]++;
            if (scan_out[chain] !== (pattern[chain][cycle - chain_length[chain]] ^ chain_parity[chain])) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 3) begin
                $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                         scan_out[chain], pattern[chain][cycle - chain_length[chain]] ^ chain_parity[chain]);
              end
            end
          end
          pattern[chain][cycle] = 1'($urandom);
          scan_in[chain] = pattern[chain][cycle];
        end
        if (phase == 0 && cycle % report_every == 0 && cycle > 0) begin
          $display("scan_shift: cycle %0d of %0d", cycle, cycles);
        end
        #PERIOD;
      end
      phases_done++;
    end
  end

  // summary
  initial begin
    int unsigned failed;
    wait (phases_done == 4);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d  length %4d  parity %0d  phase %0d  %4d bits checked  %4d mismatches",
               chain, chain_length[chain], chain_parity[chain], chain_phase[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    $display("%0d chains passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan_shift: FAIL");
    end
    $finish;
  end

endmodule
