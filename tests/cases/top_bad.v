module kerrera_ctr (clk);
  input clk;
  ctr_slice u_slice0 (
    .clk(clk)
  );
  ctr_slice u_slice1 (
    .clk(clk)
  );
endmodule
