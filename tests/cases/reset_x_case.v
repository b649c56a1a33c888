module case_block (clk_core, core_rst_n, in_valid, out_valid, out_ready);
  input clk_core;
  input core_rst_n;
  input in_valid;
  output out_valid;
  output out_ready;
  wire toggle;

  DFFHQNx1_ASAP7_75t_R unreset (.CLK(clk_core), .D(toggle), .QN(toggle));
  OR2x2_ASAP7_75t_R valid (.A(toggle), .B(in_valid), .Y(out_valid));
  BUFx2_ASAP7_75t_R ready (.A(core_rst_n), .Y(out_ready));
endmodule
