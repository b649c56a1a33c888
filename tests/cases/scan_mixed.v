module case_lane (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] state;

  SDFHx1_ASAP7_75t_R first (.CLK(clk_core), .D(state[1]), .SE(scan_en), .SI(scan_in[0]), .QN(state[0]));
  SDFHx1_ASAP7_75t_R second (.CLK(clk_core), .D(state[0]), .SE(scan_en), .SI(state[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R third (.CLK(clk_core), .D(state[0]), .SE(scan_en), .SI(scan_in[1]), .QN(state[1]));
  BUFx2_ASAP7_75t_R repeat_out (.A(state[1]), .Y(scan_out[1]));
endmodule

module case_top (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire own;
  wire [1:0] lane_in;
  wire synchronized;

  SDFHx1_ASAP7_75t_R top_flop (.CLK(clk_core), .D(scan_out[1]), .SE(scan_en), .SI(scan_in[0]), .QN(own));
  INVx1_ASAP7_75t_R invert (.A(own), .Y(lane_in[0]));
  assign lane_in[1] = scan_in[1];
  case_lane u_lane_0 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(lane_in), .scan_out(scan_out));
  DFFHQNx1_ASAP7_75t_R \u_sync_case.meta  (.CLK(clk_core), .D(own), .QN(synchronized));
endmodule
