module tl_lane (clk_core, rx_clk, select, test_mode, d, q_near, q_shared, q_blocked);
  input clk_core;
  input rx_clk;
  input select;
  input test_mode;
  input d;
  output q_near;
  output q_shared;
  output q_blocked;
  wire [13:0] late;
  wire select_n;
  wire func_mode;
  wire shared_clk;
  wire blocked_clk;

  BUFx2_ASAP7_75t_R delay_0 (.A(clk_core), .Y(late[0]));
  BUFx2_ASAP7_75t_R delay_1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R delay_2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R delay_3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R delay_4 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R delay_5 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R delay_6 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_R delay_7 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_R delay_8 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_R delay_9 (.A(late[8]), .Y(late[9]));
  BUFx2_ASAP7_75t_R delay_10 (.A(late[9]), .Y(late[10]));
  BUFx2_ASAP7_75t_R delay_11 (.A(late[10]), .Y(late[11]));
  BUFx2_ASAP7_75t_R delay_12 (.A(late[11]), .Y(late[12]));
  BUFx2_ASAP7_75t_R delay_13 (.A(late[12]), .Y(late[13]));

  INVx1_ASAP7_75t_R invert_select (.A(select), .Y(select_n));
  AO22x2_ASAP7_75t_R mux_shared (.A1(rx_clk), .A2(select_n), .B1(late[6]), .B2(select), .Y(shared_clk));

  INVx1_ASAP7_75t_R invert_test_mode (.A(test_mode), .Y(func_mode));
  AO22x2_ASAP7_75t_R mux_blocked (.A1(rx_clk), .A2(func_mode), .B1(late[13]), .B2(test_mode), .Y(blocked_clk));

  DFFHQNx1_ASAP7_75t_R near (.CLK(clk_core), .D(d), .QN(q_near));
  DFFHQNx1_ASAP7_75t_R shared (.CLK(shared_clk), .D(d), .QN(q_shared));
  DFFHQNx1_ASAP7_75t_R blocked (.CLK(blocked_clk), .D(d), .QN(q_blocked));
endmodule
