// eight chains of two flops; the second flop of chain 3 has its scan enable tied low
module dms_tap (clk_core, clk_tap, scan_en, scan_in, scan_out);
 input clk_core;
 input clk_tap;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire [7:0] middle;
 wire inverted;

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
 SDFHx1_ASAP7_75t_R chain0_second (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
 SDFHx1_ASAP7_75t_R chain1_second (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
 SDFHx1_ASAP7_75t_R chain2_second (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
 SDFHx1_ASAP7_75t_R chain3_second (.CLK(clk_core), .D(1'b0), .SE(1'b0), .SI(middle[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk_tap), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
 SDFHx1_ASAP7_75t_R chain4_second (.CLK(clk_tap), .D(1'b0), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk_tap), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
 SDFHx1_ASAP7_75t_R chain5_second (.CLK(clk_tap), .D(1'b0), .SE(scan_en), .SI(middle[5]), .QN(scan_out[5]));
 SDFLx1_ASAP7_75t_R chain6_first (.CLK(clk_tap), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
 SDFHx1_ASAP7_75t_R chain6_second (.CLK(clk_tap), .D(1'b0), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk_tap), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
 INVx1_ASAP7_75t_R chain7_inverter (.A(middle[7]), .Y(inverted));
 SDFHx1_ASAP7_75t_R chain7_second (.CLK(clk_tap), .D(1'b0), .SE(scan_en), .SI(inverted), .QN(scan_out[7]));
endmodule
