module alkes_slice (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire net1;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_control.state$_DFF_P_  (.CLK(clk),
    .D(net1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(scan_out[0]));
endmodule
