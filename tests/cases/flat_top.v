// Top of the flat timing case: a launch flop into the block and a capture
// flop behind it, so paths cross the block's edge both ways.
module flat_top (clk, in, out);
  input clk;
  input in;
  output out;

  wire launch_qn, block_out, capture_qn;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(in), .QN(launch_qn));
  flat_block u_block (.clk(clk), .in(launch_qn), .out(block_out));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_out), .QN(capture_qn));
  BUFx2_ASAP7_75t_R drive (.A(capture_qn), .Y(out));
endmodule
