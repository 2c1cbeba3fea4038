// Top scan shift bench

`timescale 1ps / 1ps

module alkes_mms_scan_tb;

  logic [3:0]  scan_clk;
  logic [72:0] scan_in;
  logic [72:0] scan_out;

  scan_shift_driver #(
    .CHAINS (73)
  ) u_driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Stop the functional clocks and hold both resets inactive: scan_mode selects the scan
  // clocks at every root, and scan_en selects SI in every flop.
  alkes_mms u_dut (
    .clk          (1'b0),
    .rst_n        (1'b1),
    .in_tvalid    (1'b0),
    .in_tready    (),
    .in_tdata     ('0),
    .in_tlast     (1'b0),
    .in_tid       ('0),
    .out_valid    (),
    .out_ready    (1'b0),
    .out_decision (),
    .apb_pclk     (1'b0),
    .apb_presetn  (1'b1),
    .apb_paddr    ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   ('0),
    .apb_pstrb    ('0),
    .apb_pprot    ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_clk0    (scan_clk[0]),
    .scan_clk1    (scan_clk[1]),
    .scan_clk2    (scan_clk[2]),
    .scan_clk3    (scan_clk[3]),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
