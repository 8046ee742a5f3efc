// four copies of the partition case and eleven chains of its own, clocked through a scan clock mux and a clock gate
module dms_top (clk_hi, clk_scan, test_mode, scan_en, scan_in, scan_out);
 input clk_hi;
 input clk_scan;
 input test_mode;
 input scan_en;
 input [42:0] scan_in;
 output [42:0] scan_out;

 wire test_mode_n;
 wire clk_root;
 wire clk_gated;
 wire [42:32] middle;
 wire buffered;

 INVx1_ASAP7_75t_R u_root_inv (.A(test_mode), .Y(test_mode_n));
 AO22x2_ASAP7_75t_R u_root_mux (.A1(clk_hi), .A2(test_mode_n), .B1(clk_scan), .B2(test_mode), .Y(clk_root));
 ICGx1_ASAP7_75t_R u_root_gate (.CLK(clk_root), .ENA(1'b0), .SE(scan_en), .GCLK(clk_gated));
 dms_tap u_tap0 (.clk_core(clk_root), .clk_tap(clk_root), .scan_en(scan_en), .scan_in({scan_in[7], scan_in[6], scan_in[5], scan_in[4], scan_in[3], scan_in[2], scan_in[1], scan_in[0]}), .scan_out({scan_out[7], scan_out[6], scan_out[5], scan_out[4], scan_out[3], scan_out[2], scan_out[1], scan_out[0]}));
 dms_tap u_tap1 (.clk_core(clk_root), .clk_tap(clk_root), .scan_en(scan_en), .scan_in({scan_in[15], scan_in[14], scan_in[13], scan_in[12], scan_in[11], scan_in[10], scan_in[9], scan_in[8]}), .scan_out({scan_out[15], scan_out[14], scan_out[13], scan_out[12], scan_out[11], scan_out[10], scan_out[9], scan_out[8]}));
 dms_tap u_tap2 (.clk_core(clk_root), .clk_tap(clk_root), .scan_en(scan_en), .scan_in({scan_in[23], scan_in[22], scan_in[21], scan_in[20], scan_in[19], scan_in[18], scan_in[17], scan_in[16]}), .scan_out({scan_out[23], scan_out[22], scan_out[21], scan_out[20], scan_out[19], scan_out[18], scan_out[17], scan_out[16]}));
 dms_tap u_tap3 (.clk_core(clk_root), .clk_tap(clk_root), .scan_en(scan_en), .scan_in({scan_in[31], scan_in[30], scan_in[29], scan_in[28], scan_in[27], scan_in[26], scan_in[25], scan_in[24]}), .scan_out({scan_out[31], scan_out[30], scan_out[29], scan_out[28], scan_out[27], scan_out[26], scan_out[25], scan_out[24]}));
 SDFHx1_ASAP7_75t_R chain32_first (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(scan_in[32]), .QN(middle[32]));
 SDFHx1_ASAP7_75t_R chain32_second (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(middle[32]), .QN(scan_out[32]));
 SDFHx1_ASAP7_75t_R chain33_first (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(scan_in[33]), .QN(middle[33]));
 SDFHx1_ASAP7_75t_R chain33_second (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(middle[33]), .QN(scan_out[33]));
 SDFHx1_ASAP7_75t_R chain34_first (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(scan_in[34]), .QN(middle[34]));
 SDFHx1_ASAP7_75t_R chain34_second (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(middle[34]), .QN(scan_out[34]));
 SDFHx1_ASAP7_75t_R chain35_first (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(scan_in[35]), .QN(middle[35]));
 SDFHx1_ASAP7_75t_R chain35_second (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(middle[35]), .QN(scan_out[35]));
 SDFHx1_ASAP7_75t_R chain36_first (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[36]), .QN(middle[36]));
 SDFHx1_ASAP7_75t_R chain36_second (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(middle[36]), .QN(scan_out[36]));
 SDFHx1_ASAP7_75t_R chain37_first (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[37]), .QN(middle[37]));
 SDFHx1_ASAP7_75t_R chain37_second (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(middle[37]), .QN(scan_out[37]));
 SDFHx1_ASAP7_75t_R chain38_first (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[38]), .QN(middle[38]));
 SDFHx1_ASAP7_75t_R chain38_second (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(middle[38]), .QN(scan_out[38]));
 SDFHx1_ASAP7_75t_R chain39_first (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[39]), .QN(middle[39]));
 BUFx2_ASAP7_75t_R chain39_buffer (.A(middle[39]), .Y(buffered));
 SDFHx1_ASAP7_75t_R chain39_second (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(buffered), .QN(scan_out[39]));
 SDFHx1_ASAP7_75t_R chain40_first (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[40]), .QN(middle[40]));
 SDFHx1_ASAP7_75t_R chain40_second (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(middle[40]), .QN(scan_out[40]));
 SDFHx1_ASAP7_75t_R chain41_first (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[41]), .QN(middle[41]));
 SDFHx1_ASAP7_75t_R chain41_second (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(middle[41]), .QN(scan_out[41]));
 SDFHx1_ASAP7_75t_R chain42_first (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[42]), .QN(middle[42]));
 SDFHx1_ASAP7_75t_R chain42_second (.CLK(clk_gated), .D(1'b0), .SE(scan_en), .SI(middle[42]), .QN(scan_out[42]));
endmodule
