// Clock tree case: the input port register hangs six buffers down the
// clock, while the other registers take the clock straight from the port.
module clock_case (clk, in, out);
  input clk;
  input in;
  output out;

  wire [6:0] late_clk;
  wire [5:0] qn;

  assign late_clk[0] = clk;
  BUFx2_ASAP7_75t_R delay_0 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R delay_1 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R delay_2 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R delay_3 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R delay_4 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R delay_5 (.A(late_clk[5]), .Y(late_clk[6]));

  DFFHQNx1_ASAP7_75t_R port_in (.CLK(late_clk[6]), .D(in), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R stage_1 (.CLK(clk), .D(qn[0]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_R stage_2 (.CLK(clk), .D(qn[1]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R stage_3 (.CLK(clk), .D(qn[2]), .QN(qn[3]));
  DFFHQNx1_ASAP7_75t_R stage_4 (.CLK(clk), .D(qn[3]), .QN(qn[4]));
  DFFHQNx1_ASAP7_75t_R port_out (.CLK(clk), .D(qn[4]), .QN(qn[5]));
  INVx1_ASAP7_75t_R drive (.A(qn[5]), .Y(out));
endmodule
