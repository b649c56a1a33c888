module tl_lane (rx_clk, clk_core, next_gray, synchronized);
  input rx_clk;
  input clk_core;
  input [2:0] next_gray;
  output [2:0] synchronized;
  wire [2:0] gray;
  wire [2:0] gray_n;
  wire [9:0] slow;

  DFFHQNx1_ASAP7_75t_R \u_fifo.write_gray[0]  (.CLK(rx_clk), .D(next_gray[0]), .QN(gray_n[0]));
  DFFHQNx1_ASAP7_75t_R \u_fifo.write_gray[1]  (.CLK(rx_clk), .D(next_gray[1]), .QN(gray_n[1]));
  DFFHQNx1_ASAP7_75t_R \u_fifo.write_gray[2]  (.CLK(rx_clk), .D(next_gray[2]), .QN(gray_n[2]));
  INVx1_ASAP7_75t_R invert_0 (.A(gray_n[0]), .Y(gray[0]));
  INVx1_ASAP7_75t_R invert_1 (.A(gray_n[1]), .Y(gray[1]));
  INVx1_ASAP7_75t_R invert_2 (.A(gray_n[2]), .Y(slow[0]));
  HB4xp67_ASAP7_75t_R delay_0 (.A(slow[0]), .Y(slow[1]));
  HB4xp67_ASAP7_75t_R delay_1 (.A(slow[1]), .Y(slow[2]));
  HB4xp67_ASAP7_75t_R delay_2 (.A(slow[2]), .Y(slow[3]));
  HB4xp67_ASAP7_75t_R delay_3 (.A(slow[3]), .Y(slow[4]));
  HB4xp67_ASAP7_75t_R delay_4 (.A(slow[4]), .Y(slow[5]));
  HB4xp67_ASAP7_75t_R delay_5 (.A(slow[5]), .Y(slow[6]));
  HB4xp67_ASAP7_75t_R delay_6 (.A(slow[6]), .Y(slow[7]));
  HB4xp67_ASAP7_75t_R delay_7 (.A(slow[7]), .Y(slow[8]));
  HB4xp67_ASAP7_75t_R delay_8 (.A(slow[8]), .Y(gray[2]));
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_sync_write_pointer.meta[0]$_DFF_P_  (.CLK(clk_core), .D(gray[0]), .QN(synchronized[0]));
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_sync_write_pointer.meta[1]$_DFF_P_  (.CLK(clk_core), .D(gray[1]), .QN(synchronized[1]));
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_sync_write_pointer.meta[2]$_DFF_P_  (.CLK(clk_core), .D(gray[2]), .QN(synchronized[2]));
endmodule
