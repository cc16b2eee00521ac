// Two chains of four scan flops. In chain 1 the third flop takes its scan
// input from the first, so the second is left out of the shift path.
module scan_case (clk, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, a1, a2, a3;
  wire b0, b1, b2, b3;

  SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(scan_mode), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R a_1 (.CLK(clk), .D(scan_mode), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L a_2 (.CLK(clk), .D(scan_mode), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx1_ASAP7_75t_SL a_3 (.CLK(clk), .D(scan_mode), .SE(scan_en), .SI(a2), .QN(a3));
  BUFx2_ASAP7_75t_R a_out (.A(a3), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R b_0 (.CLK(clk), .D(scan_mode), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R b_1 (.CLK(clk), .D(scan_mode), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R b_2 (.CLK(clk), .D(scan_mode), .SE(scan_en), .SI(b0), .QN(b2));
  SDFHx1_ASAP7_75t_R b_3 (.CLK(clk), .D(scan_mode), .SE(scan_en), .SI(b2), .QN(b3));
  BUFx2_ASAP7_75t_R b_out (.A(b3), .Y(scan_out[1]));
endmodule
