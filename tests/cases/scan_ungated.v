module case_lane (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  SDFHx1_ASAP7_75t_R first (.CLK(clk_core), .D(scan_out[1]), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R second (.CLK(clk_core), .D(scan_out[0]), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule

module case_top (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire [1:0] lane_end;
  wire enable;
  wire synchronized;

  case_lane u_lane_0 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(scan_in[1:0]), .scan_out(lane_end));
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  AND2x2_ASAP7_75t_R gate_0 (.A(lane_end[0]), .B(enable), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R gate_1 (.A(enable), .B(lane_end[1]), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R top_flop (.CLK(clk_core), .D(lane_end[0]), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  DFFHQNx1_ASAP7_75t_R \u_sync_case.meta  (.CLK(clk_core), .D(lane_end[1]), .QN(synchronized));
endmodule
