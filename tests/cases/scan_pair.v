// Two-level netlist with partition chains, a lockup latch, an inverter and a gated clock, for the scan scripts.
module scan_part (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire gated_clk;
 wire a0_qn;
 wire a1_qn;
 wire b0_qn;
 wire b0_inv;
 wire b1_qn;

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
 SDFHx1_ASAP7_75t_L a1 (.CLK(gated_clk), .D(a0_qn), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
 BUFx2_ASAP7_75t_R out0 (.A(a1_qn), .Y(scan_out[0]));
 SDFHx2_ASAP7_75t_SL b0 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
 INVx1_ASAP7_75t_R invert (.A(b0_qn), .Y(b0_inv));
 SDFHx1_ASAP7_75t_R b1 (.CLK(gated_clk), .D(b0_inv), .SE(scan_en), .SI(b0_inv), .QN(b1_qn));
 assign scan_out[1] = b1_qn;
endmodule

module scan_pair (clk, rst_n, scan_en, scan_in, scan_out, data_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output data_out;
 wire t0_qn;
 wire t0_held;
 wire t1_qn;
 wire t2_qn;
 wire [1:0] part_out;

 SDFHx1_ASAP7_75t_R t0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(t0_qn));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(t0_qn), .Q(t0_held));
 scan_part u_part (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[1], t0_held}), .scan_out(part_out));
 SDFHx1_ASAP7_75t_R t1 (.CLK(clk), .D(t0_qn), .SE(scan_en), .SI(part_out[0]), .QN(t1_qn));
 SDFHx1_ASAP7_75t_R t2 (.CLK(clk), .D(t1_qn), .SE(scan_en), .SI(part_out[1]), .QN(t2_qn));
 BUFx2_ASAP7_75t_R out0 (.A(t1_qn), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out1 (.A(t2_qn), .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data (.A(t2_qn), .Y(data_out));
endmodule
