module ctr_slice (ing_valid, scan_en, scan_in, scan_out);
  input ing_valid;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  BUFx2_ASAP7_75t_R buf0 (
    .A(ing_valid)
  );
  fakeregfile_128x64 u_rf (
  );
endmodule
