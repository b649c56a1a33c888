module tl_lane (clk_core, d, q_near, q_far);
  input clk_core;
  input d;
  output q_near;
  output q_far;
  wire [6:0] late;

  BUFx2_ASAP7_75t_R delay_0 (.A(clk_core), .Y(late[0]));
  BUFx2_ASAP7_75t_R delay_1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R delay_2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R delay_3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R delay_4 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R delay_5 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R delay_6 (.A(late[5]), .Y(late[6]));
  DFFHQNx1_ASAP7_75t_R near (.CLK(clk_core), .D(d), .QN(q_near));
  DFFHQNx1_ASAP7_75t_R far (.CLK(late[6]), .D(d), .QN(q_far));
endmodule
