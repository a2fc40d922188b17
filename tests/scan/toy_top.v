// Top over one toy_block for the scan simulation's own test: a scan clock
// mux, a chain of its own and two through the block
module toy (clk_func,
    d,
    q,
    scan_clk,
    scan_en,
    scan_in,
    scan_mode,
    scan_out);
 input clk_func;
 input d;
 output q;
 input scan_clk;
 input scan_en;
 input [2:0] scan_in;
 input scan_mode;
 output [2:0] scan_out;

 wire clk;
 wire func_select;
 wire top_first;
 wire top_second;
 wire block_q;
 wire [1:0] block_scan_out;
 wire block_tail;

 INVx1_ASAP7_75t_R _1_ (.A(scan_mode),
    .Y(func_select));
 AO22x1_ASAP7_75t_R _2_ (.A1(scan_mode),
    .A2(scan_clk),
    .B1(func_select),
    .B2(clk_func),
    .Y(clk));
 SDFHx1_ASAP7_75t_R \top_first$_DFF_P_  (.CLK(clk),
    .D(block_q),
    .QN(top_first),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \top_second$_DFF_P_  (.CLK(clk),
    .D(top_first),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(top_first));
 toy_block u_block (.clk(clk),
    .d(d),
    .q(block_q),
    .scan_en(scan_en),
    .scan_in({scan_in[2], scan_in[1]}),
    .scan_out(block_scan_out));
 SDFHx1_ASAP7_75t_R \top_tail$_DFF_P_  (.CLK(clk),
    .D(block_q),
    .QN(block_tail),
    .SE(scan_en),
    .SI(block_scan_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(block_tail),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output2 (.A(block_scan_out[1]),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R output3 (.A(top_first),
    .Y(q));
endmodule
