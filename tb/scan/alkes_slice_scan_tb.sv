// Slice scan shift bench

`timescale 1ps / 1ps

module alkes_slice_scan_tb;

  logic [3:0]  scan_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // The slice shifts on its own clk, driven here by the first scan phase.
  scan_shift_driver #(
    .CHAINS (8)
  ) u_driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold reset inactive and the functional inputs at 0, since scan_en selects SI in every flop.
  alkes_slice u_dut (
    .clk         (scan_clk[0]),
    .rst_n       (1'b1),
    .dist_valid  (1'b0),
    .dist_data   ('0),
    .dist_last   (1'b0),
    .dist_credit (),
    .dist_ready  (),
    .sum_valid   (),
    .sum_free    (1'b0),
    .sum_fp      (),
    .sum_match   (),
    .sum_cover   (),
    .sum_drops   (),
    .sum_skips   (),
    .fp_valid    (1'b0),
    .fp_insert   (1'b0),
    .fp_key      ('0),
    .fp_serial   ('0),
    .fp_done     (),
    .fp_hit      (),
    .fp_age      (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
