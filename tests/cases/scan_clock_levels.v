module case_lane (clk_core, d, q_first, q_second);
  input clk_core;
  input d;
  output q_first;
  output q_second;
  wire [4:0] late;

  BUFx2_ASAP7_75t_R tree_0 (.A(clk_core), .Y(late[0]));
  BUFx2_ASAP7_75t_R tree_1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R tree_2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R tree_3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R tree_4 (.A(late[3]), .Y(late[4]));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_core), .D(d), .QN(q_first));
  DFFHQNx1_ASAP7_75t_R second (.CLK(late[4]), .D(d), .QN(q_second));
endmodule

module case_top (scan_clk, d, q_own, q_first, q_second);
  input scan_clk;
  input d;
  output q_own;
  output [1:0] q_first;
  output [1:0] q_second;
  wire [6:0] trunk;

  BUFx2_ASAP7_75t_R trunk_0 (.A(scan_clk), .Y(trunk[0]));
  BUFx2_ASAP7_75t_R trunk_1 (.A(trunk[0]), .Y(trunk[1]));
  BUFx2_ASAP7_75t_R trunk_2 (.A(trunk[1]), .Y(trunk[2]));
  BUFx2_ASAP7_75t_R trunk_3 (.A(trunk[2]), .Y(trunk[3]));
  BUFx2_ASAP7_75t_R trunk_4 (.A(trunk[3]), .Y(trunk[4]));
  BUFx2_ASAP7_75t_R trunk_5 (.A(trunk[4]), .Y(trunk[5]));
  BUFx2_ASAP7_75t_R trunk_6 (.A(trunk[5]), .Y(trunk[6]));
  DFFHQNx1_ASAP7_75t_R own (.CLK(scan_clk), .D(d), .QN(q_own));

  case_lane u_lane_0 (.clk_core(trunk[6]), .d(d), .q_first(q_first[0]), .q_second(q_second[0]));
  case_lane u_lane_1 (.clk_core(trunk[6]), .d(d), .q_first(q_first[1]), .q_second(q_second[1]));
endmodule
