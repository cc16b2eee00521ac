// Hardened block of the flat timing case: two flops with a gate between.
module flat_block (clk, in, out);
  input clk;
  input in;
  output out;

  wire first_qn, mid, second_qn;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(in), .QN(first_qn));
  NAND2xp5_ASAP7_75t_R gate (.A(first_qn), .B(in), .Y(mid));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(mid), .QN(second_qn));
  INVx1_ASAP7_75t_R drive (.A(second_qn), .Y(out));
endmodule
