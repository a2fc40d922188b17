// Small stitched block for the scan simulation's own test, in the style of
// OpenROAD's write_verilog: two chains, one behind a clock gate
module toy_block (clk,
    d,
    q,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire gated_clk;
 wire \u_core.state[0] ;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_core.first$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(net2),
    .SE(scan_en),
    .SI(net1));
 NAND2x1_ASAP7_75t_R _1_ (.A(net2),
    .B(d),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \u_core.second$_DFF_P_  (.CLK(clk),
    .D(net3),
    .QN(\u_core.state[0] ),
    .SE(scan_en),
    .SI(net2));
 INVx1_ASAP7_75t_SL output1 (.A(\u_core.state[0] ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output2 (.A(\u_core.state[0] ),
    .Y(q));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk),
    .ENA(d),
    .GCLK(gated_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \u_core.held$_DFFE_PP_  (.CLK(gated_clk),
    .D(net4),
    .QN(net5),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R _2_ (.A(net5),
    .Y(net4));
 BUFx2_ASAP7_75t_R output3 (.A(net5),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
endmodule
