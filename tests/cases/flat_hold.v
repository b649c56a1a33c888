module case_lane (clk_core, phy_rx_data, received);
  input clk_core;
  input phy_rx_data;
  output received;
  wire [3:0] late;

  BUFx2_ASAP7_75t_R tree_0 (.A(clk_core), .Y(late[0]));
  BUFx2_ASAP7_75t_R tree_1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R tree_2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R tree_3 (.A(late[2]), .Y(late[3]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(late[3]), .D(phy_rx_data), .QN(received));
endmodule

module case_top (clk_core, phy_rx_data_0, phy_rx_data_1, received);
  input clk_core;
  input phy_rx_data_0;
  input phy_rx_data_1;
  output [1:0] received;

  case_lane u_lane_0 (.clk_core(clk_core), .phy_rx_data(phy_rx_data_0), .received(received[0]));
  case_lane u_lane_1 (.clk_core(clk_core), .phy_rx_data(phy_rx_data_1), .received(received[1]));
endmodule
