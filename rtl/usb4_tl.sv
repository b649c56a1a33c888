module usb4_tl
  import tl_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  input  logic                   rx_clk_0,
  input  logic                   rx_rst_n_0,
  input  logic [65:0]            phy_rx_data_0,
  input  logic                   tx_clk_0,
  input  logic                   tx_rst_n_0,
  output logic [65:0]            phy_tx_data_0,

  input  logic                   rx_clk_1,
  input  logic                   rx_rst_n_1,
  input  logic [65:0]            phy_rx_data_1,
  input  logic                   tx_clk_1,
  input  logic                   tx_rst_n_1,
  output logic [65:0]            phy_tx_data_1,

  input  logic                   rx_clk_2,
  input  logic                   rx_rst_n_2,
  input  logic [65:0]            phy_rx_data_2,
  input  logic                   tx_clk_2,
  input  logic                   tx_rst_n_2,
  output logic [65:0]            phy_tx_data_2,

  input  logic                   rx_clk_3,
  input  logic                   rx_rst_n_3,
  input  logic [65:0]            phy_rx_data_3,
  input  logic                   tx_clk_3,
  input  logic                   tx_rst_n_3,
  output logic [65:0]            phy_tx_data_3,

  input  logic                   rx_clk_4,
  input  logic                   rx_rst_n_4,
  input  logic [65:0]            phy_rx_data_4,
  input  logic                   tx_clk_4,
  input  logic                   tx_rst_n_4,
  output logic [65:0]            phy_tx_data_4,

  input  logic                   rx_clk_5,
  input  logic                   rx_rst_n_5,
  input  logic [65:0]            phy_rx_data_5,
  input  logic                   tx_clk_5,
  input  logic                   tx_rst_n_5,
  output logic [65:0]            phy_tx_data_5,

  input  logic                   rx_clk_6,
  input  logic                   rx_rst_n_6,
  input  logic [65:0]            phy_rx_data_6,
  input  logic                   tx_clk_6,
  input  logic                   tx_rst_n_6,
  output logic [65:0]            phy_tx_data_6,

  input  logic                   rx_clk_7,
  input  logic                   rx_rst_n_7,
  input  logic [65:0]            phy_rx_data_7,
  input  logic                   tx_clk_7,
  input  logic                   tx_rst_n_7,
  output logic [65:0]            phy_tx_data_7,

  input  logic                   ad_in_valid_0,
  input  logic [63:0]            ad_in_data_0,
  output logic                   ad_in_credit_0,
  input  logic                   ad_in_src_ready_0,
  output logic                   ad_in_dst_ready_0,
  output logic                   ad_out_valid_0,
  output logic [63:0]            ad_out_data_0,
  input  logic                   ad_out_credit_0,
  output logic                   ad_out_src_ready_0,
  input  logic                   ad_out_dst_ready_0,

  input  logic                   ad_in_valid_1,
  input  logic [63:0]            ad_in_data_1,
  output logic                   ad_in_credit_1,
  input  logic                   ad_in_src_ready_1,
  output logic                   ad_in_dst_ready_1,
  output logic                   ad_out_valid_1,
  output logic [63:0]            ad_out_data_1,
  input  logic                   ad_out_credit_1,
  output logic                   ad_out_src_ready_1,
  input  logic                   ad_out_dst_ready_1,

  input  logic                   ad_in_valid_2,
  input  logic [63:0]            ad_in_data_2,
  output logic                   ad_in_credit_2,
  input  logic                   ad_in_src_ready_2,
  output logic                   ad_in_dst_ready_2,
  output logic                   ad_out_valid_2,
  output logic [63:0]            ad_out_data_2,
  input  logic                   ad_out_credit_2,
  output logic                   ad_out_src_ready_2,
  input  logic                   ad_out_dst_ready_2,

  input  logic                   ad_in_valid_3,
  input  logic [63:0]            ad_in_data_3,
  output logic                   ad_in_credit_3,
  input  logic                   ad_in_src_ready_3,
  output logic                   ad_in_dst_ready_3,
  output logic                   ad_out_valid_3,
  output logic [63:0]            ad_out_data_3,
  input  logic                   ad_out_credit_3,
  output logic                   ad_out_src_ready_3,
  input  logic                   ad_out_dst_ready_3,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic       core_clock;
  logic       cfg_clock;
  logic [7:0] rx_clock;
  logic [7:0] tx_clock;
  logic       core_reset_n;
  logic       cfg_reset_n;

  // scan_clk enters the core root in shift, and every lane mux takes the core tree
  tl_clock_mux u_clock_mux_core (
    .clk_func  (clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  tl_clock_mux u_clock_mux_cfg (
    .clk_func  (cfg_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  tl_clock_mux u_clock_mux_rx_0 (
    .clk_func  (rx_clk_0),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (rx_clock[0])
  );

  tl_clock_mux u_clock_mux_tx_0 (
    .clk_func  (tx_clk_0),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (tx_clock[0])
  );

  tl_clock_mux u_clock_mux_rx_1 (
    .clk_func  (rx_clk_1),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (rx_clock[1])
  );

  tl_clock_mux u_clock_mux_tx_1 (
    .clk_func  (tx_clk_1),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (tx_clock[1])
  );

  tl_clock_mux u_clock_mux_rx_2 (
    .clk_func  (rx_clk_2),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (rx_clock[2])
  );

  tl_clock_mux u_clock_mux_tx_2 (
    .clk_func  (tx_clk_2),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (tx_clock[2])
  );

  tl_clock_mux u_clock_mux_rx_3 (
    .clk_func  (rx_clk_3),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (rx_clock[3])
  );

  tl_clock_mux u_clock_mux_tx_3 (
    .clk_func  (tx_clk_3),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (tx_clock[3])
  );

  tl_clock_mux u_clock_mux_rx_4 (
    .clk_func  (rx_clk_4),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (rx_clock[4])
  );

  tl_clock_mux u_clock_mux_tx_4 (
    .clk_func  (tx_clk_4),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (tx_clock[4])
  );

  tl_clock_mux u_clock_mux_rx_5 (
    .clk_func  (rx_clk_5),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (rx_clock[5])
  );

  tl_clock_mux u_clock_mux_tx_5 (
    .clk_func  (tx_clk_5),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (tx_clock[5])
  );

  tl_clock_mux u_clock_mux_rx_6 (
    .clk_func  (rx_clk_6),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (rx_clock[6])
  );

  tl_clock_mux u_clock_mux_tx_6 (
    .clk_func  (tx_clk_6),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (tx_clock[6])
  );

  tl_clock_mux u_clock_mux_rx_7 (
    .clk_func  (rx_clk_7),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (rx_clock[7])
  );

  tl_clock_mux u_clock_mux_tx_7 (
    .clk_func  (tx_clk_7),
    .clk_test  (core_clock),
    .test_mode (test_mode),
    .clk_out   (tx_clock[7])
  );

  tl_reset_sync u_reset_sync_core (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  tl_reset_sync u_reset_sync_cfg (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_reset_n)
  );

  // lane partitions, with partition-side buses
  logic [7:0]       lane_rx_written;
  logic [7:0]       lane_rx_read;
  logic [7:0]       lane_rx_valid;
  logic [7:0]       lane_rx_first;
  logic [7:0]       lane_rx_ctrl;
  logic [7:0][31:0] lane_rx_data;
  logic [7:0]       lane_tx_valid;
  logic [7:0]       lane_tx_first;
  logic [7:0]       lane_tx_ctrl;
  logic [7:0][31:0] lane_tx_data;
  logic [7:0]       lane_tx_credit;
  logic [7:0]       lane_fec;
  logic [7:0]       lane_rx_up;
  logic [7:0]       lane_tx_up;
  logic [7:0]       lane_corrected;
  logic [7:0]       lane_uncorrectable;
  logic [7:0]       lane_overflow;
  logic [7:0]       rx_reset_n;
  logic [7:0]       tx_reset_n;
  logic [7:0][65:0] phy_rx;
  logic [7:0][65:0] phy_tx;
  logic [SCAN_CHAINS-1:0] scan_end;

  assign rx_reset_n = {rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
  assign tx_reset_n = {tx_rst_n_7, tx_rst_n_6, tx_rst_n_5, tx_rst_n_4, tx_rst_n_3, tx_rst_n_2, tx_rst_n_1, tx_rst_n_0};
  assign phy_rx = {phy_rx_data_7, phy_rx_data_6, phy_rx_data_5, phy_rx_data_4,
                   phy_rx_data_3, phy_rx_data_2, phy_rx_data_1, phy_rx_data_0};
  assign phy_tx_data_0 = phy_tx[0];
  assign phy_tx_data_1 = phy_tx[1];
  assign phy_tx_data_2 = phy_tx[2];
  assign phy_tx_data_3 = phy_tx[3];
  assign phy_tx_data_4 = phy_tx[4];
  assign phy_tx_data_5 = phy_tx[5];
  assign phy_tx_data_6 = phy_tx[6];
  assign phy_tx_data_7 = phy_tx[7];

  tl_lane u_lane_0 (
    .clk_core           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx_clock[0]),
    .rx_rst_n           (rx_reset_n[0]),
    .tx_clk             (tx_clock[0]),
    .tx_rst_n           (tx_reset_n[0]),
    .phy_rx_data        (phy_rx[0]),
    .phy_tx_data        (phy_tx[0]),
    .core_rx_written    (lane_rx_written[0]),
    .core_rx_read       (lane_rx_read[0]),
    .core_rx_valid      (lane_rx_valid[0]),
    .core_rx_first      (lane_rx_first[0]),
    .core_rx_ctrl       (lane_rx_ctrl[0]),
    .core_rx_data       (lane_rx_data[0]),
    .core_tx_valid      (lane_tx_valid[0]),
    .core_tx_first      (lane_tx_first[0]),
    .core_tx_ctrl       (lane_tx_ctrl[0]),
    .core_tx_data       (lane_tx_data[0]),
    .core_tx_credit     (lane_tx_credit[0]),
    .lane_fec_enable    (lane_fec[0]),
    .lane_rx_ready      (lane_rx_up[0]),
    .lane_tx_ready      (lane_tx_up[0]),
    .lane_corrected     (lane_corrected[0]),
    .lane_uncorrectable (lane_uncorrectable[0]),
    .lane_overflow      (lane_overflow[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:0]),
    .scan_out           (scan_end[5:0])
  );

  tl_lane u_lane_1 (
    .clk_core           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx_clock[1]),
    .rx_rst_n           (rx_reset_n[1]),
    .tx_clk             (tx_clock[1]),
    .tx_rst_n           (tx_reset_n[1]),
    .phy_rx_data        (phy_rx[1]),
    .phy_tx_data        (phy_tx[1]),
    .core_rx_written    (lane_rx_written[1]),
    .core_rx_read       (lane_rx_read[1]),
    .core_rx_valid      (lane_rx_valid[1]),
    .core_rx_first      (lane_rx_first[1]),
    .core_rx_ctrl       (lane_rx_ctrl[1]),
    .core_rx_data       (lane_rx_data[1]),
    .core_tx_valid      (lane_tx_valid[1]),
    .core_tx_first      (lane_tx_first[1]),
    .core_tx_ctrl       (lane_tx_ctrl[1]),
    .core_tx_data       (lane_tx_data[1]),
    .core_tx_credit     (lane_tx_credit[1]),
    .lane_fec_enable    (lane_fec[1]),
    .lane_rx_ready      (lane_rx_up[1]),
    .lane_tx_ready      (lane_tx_up[1]),
    .lane_corrected     (lane_corrected[1]),
    .lane_uncorrectable (lane_uncorrectable[1]),
    .lane_overflow      (lane_overflow[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:6]),
    .scan_out           (scan_end[11:6])
  );

  tl_lane u_lane_2 (
    .clk_core           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx_clock[2]),
    .rx_rst_n           (rx_reset_n[2]),
    .tx_clk             (tx_clock[2]),
    .tx_rst_n           (tx_reset_n[2]),
    .phy_rx_data        (phy_rx[2]),
    .phy_tx_data        (phy_tx[2]),
    .core_rx_written    (lane_rx_written[2]),
    .core_rx_read       (lane_rx_read[2]),
    .core_rx_valid      (lane_rx_valid[2]),
    .core_rx_first      (lane_rx_first[2]),
    .core_rx_ctrl       (lane_rx_ctrl[2]),
    .core_rx_data       (lane_rx_data[2]),
    .core_tx_valid      (lane_tx_valid[2]),
    .core_tx_first      (lane_tx_first[2]),
    .core_tx_ctrl       (lane_tx_ctrl[2]),
    .core_tx_data       (lane_tx_data[2]),
    .core_tx_credit     (lane_tx_credit[2]),
    .lane_fec_enable    (lane_fec[2]),
    .lane_rx_ready      (lane_rx_up[2]),
    .lane_tx_ready      (lane_tx_up[2]),
    .lane_corrected     (lane_corrected[2]),
    .lane_uncorrectable (lane_uncorrectable[2]),
    .lane_overflow      (lane_overflow[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[17:12]),
    .scan_out           (scan_end[17:12])
  );

  tl_lane u_lane_3 (
    .clk_core           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx_clock[3]),
    .rx_rst_n           (rx_reset_n[3]),
    .tx_clk             (tx_clock[3]),
    .tx_rst_n           (tx_reset_n[3]),
    .phy_rx_data        (phy_rx[3]),
    .phy_tx_data        (phy_tx[3]),
    .core_rx_written    (lane_rx_written[3]),
    .core_rx_read       (lane_rx_read[3]),
    .core_rx_valid      (lane_rx_valid[3]),
    .core_rx_first      (lane_rx_first[3]),
    .core_rx_ctrl       (lane_rx_ctrl[3]),
    .core_rx_data       (lane_rx_data[3]),
    .core_tx_valid      (lane_tx_valid[3]),
    .core_tx_first      (lane_tx_first[3]),
    .core_tx_ctrl       (lane_tx_ctrl[3]),
    .core_tx_data       (lane_tx_data[3]),
    .core_tx_credit     (lane_tx_credit[3]),
    .lane_fec_enable    (lane_fec[3]),
    .lane_rx_ready      (lane_rx_up[3]),
    .lane_tx_ready      (lane_tx_up[3]),
    .lane_corrected     (lane_corrected[3]),
    .lane_uncorrectable (lane_uncorrectable[3]),
    .lane_overflow      (lane_overflow[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:18]),
    .scan_out           (scan_end[23:18])
  );

  tl_lane u_lane_4 (
    .clk_core           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx_clock[4]),
    .rx_rst_n           (rx_reset_n[4]),
    .tx_clk             (tx_clock[4]),
    .tx_rst_n           (tx_reset_n[4]),
    .phy_rx_data        (phy_rx[4]),
    .phy_tx_data        (phy_tx[4]),
    .core_rx_written    (lane_rx_written[4]),
    .core_rx_read       (lane_rx_read[4]),
    .core_rx_valid      (lane_rx_valid[4]),
    .core_rx_first      (lane_rx_first[4]),
    .core_rx_ctrl       (lane_rx_ctrl[4]),
    .core_rx_data       (lane_rx_data[4]),
    .core_tx_valid      (lane_tx_valid[4]),
    .core_tx_first      (lane_tx_first[4]),
    .core_tx_ctrl       (lane_tx_ctrl[4]),
    .core_tx_data       (lane_tx_data[4]),
    .core_tx_credit     (lane_tx_credit[4]),
    .lane_fec_enable    (lane_fec[4]),
    .lane_rx_ready      (lane_rx_up[4]),
    .lane_tx_ready      (lane_tx_up[4]),
    .lane_corrected     (lane_corrected[4]),
    .lane_uncorrectable (lane_uncorrectable[4]),
    .lane_overflow      (lane_overflow[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[29:24]),
    .scan_out           (scan_end[29:24])
  );

  tl_lane u_lane_5 (
    .clk_core           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx_clock[5]),
    .rx_rst_n           (rx_reset_n[5]),
    .tx_clk             (tx_clock[5]),
    .tx_rst_n           (tx_reset_n[5]),
    .phy_rx_data        (phy_rx[5]),
    .phy_tx_data        (phy_tx[5]),
    .core_rx_written    (lane_rx_written[5]),
    .core_rx_read       (lane_rx_read[5]),
    .core_rx_valid      (lane_rx_valid[5]),
    .core_rx_first      (lane_rx_first[5]),
    .core_rx_ctrl       (lane_rx_ctrl[5]),
    .core_rx_data       (lane_rx_data[5]),
    .core_tx_valid      (lane_tx_valid[5]),
    .core_tx_first      (lane_tx_first[5]),
    .core_tx_ctrl       (lane_tx_ctrl[5]),
    .core_tx_data       (lane_tx_data[5]),
    .core_tx_credit     (lane_tx_credit[5]),
    .lane_fec_enable    (lane_fec[5]),
    .lane_rx_ready      (lane_rx_up[5]),
    .lane_tx_ready      (lane_tx_up[5]),
    .lane_corrected     (lane_corrected[5]),
    .lane_uncorrectable (lane_uncorrectable[5]),
    .lane_overflow      (lane_overflow[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[35:30]),
    .scan_out           (scan_end[35:30])
  );

  tl_lane u_lane_6 (
    .clk_core           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx_clock[6]),
    .rx_rst_n           (rx_reset_n[6]),
    .tx_clk             (tx_clock[6]),
    .tx_rst_n           (tx_reset_n[6]),
    .phy_rx_data        (phy_rx[6]),
    .phy_tx_data        (phy_tx[6]),
    .core_rx_written    (lane_rx_written[6]),
    .core_rx_read       (lane_rx_read[6]),
    .core_rx_valid      (lane_rx_valid[6]),
    .core_rx_first      (lane_rx_first[6]),
    .core_rx_ctrl       (lane_rx_ctrl[6]),
    .core_rx_data       (lane_rx_data[6]),
    .core_tx_valid      (lane_tx_valid[6]),
    .core_tx_first      (lane_tx_first[6]),
    .core_tx_ctrl       (lane_tx_ctrl[6]),
    .core_tx_data       (lane_tx_data[6]),
    .core_tx_credit     (lane_tx_credit[6]),
    .lane_fec_enable    (lane_fec[6]),
    .lane_rx_ready      (lane_rx_up[6]),
    .lane_tx_ready      (lane_tx_up[6]),
    .lane_corrected     (lane_corrected[6]),
    .lane_uncorrectable (lane_uncorrectable[6]),
    .lane_overflow      (lane_overflow[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[41:36]),
    .scan_out           (scan_end[41:36])
  );

  tl_lane u_lane_7 (
    .clk_core           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx_clock[7]),
    .rx_rst_n           (rx_reset_n[7]),
    .tx_clk             (tx_clock[7]),
    .tx_rst_n           (tx_reset_n[7]),
    .phy_rx_data        (phy_rx[7]),
    .phy_tx_data        (phy_tx[7]),
    .core_rx_written    (lane_rx_written[7]),
    .core_rx_read       (lane_rx_read[7]),
    .core_rx_valid      (lane_rx_valid[7]),
    .core_rx_first      (lane_rx_first[7]),
    .core_rx_ctrl       (lane_rx_ctrl[7]),
    .core_rx_data       (lane_rx_data[7]),
    .core_tx_valid      (lane_tx_valid[7]),
    .core_tx_first      (lane_tx_first[7]),
    .core_tx_ctrl       (lane_tx_ctrl[7]),
    .core_tx_data       (lane_tx_data[7]),
    .core_tx_credit     (lane_tx_credit[7]),
    .lane_fec_enable    (lane_fec[7]),
    .lane_rx_ready      (lane_rx_up[7]),
    .lane_tx_ready      (lane_tx_up[7]),
    .lane_corrected     (lane_corrected[7]),
    .lane_uncorrectable (lane_uncorrectable[7]),
    .lane_overflow      (lane_overflow[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:42]),
    .scan_out           (scan_end[47:42])
  );

  // the top's own chains are stitched to their gates after placement
  assign scan_end[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // scan outputs held low outside shift, so that no exception is needed on them in func. Kit cells, so that
  // synthesis keeps the gates of the top's chains, whose ends are still tied off here.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan_gate
    AND2x2_ASAP7_75t_R u_gate (
      .A (scan_end[chain]),
      .B (scan_en),
      .Y (scan_out[chain])
    );
  end

  // top-side lane buses: lanes 0 to 3 direct, lanes 4 to 7 through one register stage each way
  logic [7:0]       rx_written;
  logic [7:0]       rx_read;
  logic [7:0]       rx_valid;
  logic [7:0]       rx_first;
  logic [7:0]       rx_ctrl;
  logic [7:0][31:0] rx_data;
  logic [7:0]       tx_valid;
  logic [7:0]       tx_first;
  logic [7:0]       tx_ctrl;
  logic [7:0][31:0] tx_data;
  logic [7:0]       tx_credit;
  logic [7:0]       fec_enable;
  logic [7:0]       rx_ready;
  logic [7:0]       tx_ready;
  logic [7:0]       corrected;
  logic [7:0]       uncorrectable;
  logic [7:0]       overflow;

  assign rx_written[0] = lane_rx_written[0];
  assign lane_rx_read[0] = rx_read[0];
  assign rx_valid[0] = lane_rx_valid[0];
  assign rx_first[0] = lane_rx_first[0];
  assign rx_ctrl[0] = lane_rx_ctrl[0];
  assign rx_data[0] = lane_rx_data[0];
  assign lane_tx_valid[0] = tx_valid[0];
  assign lane_tx_first[0] = tx_first[0];
  assign lane_tx_ctrl[0] = tx_ctrl[0];
  assign lane_tx_data[0] = tx_data[0];
  assign tx_credit[0] = lane_tx_credit[0];
  assign lane_fec[0] = fec_enable[0];
  assign rx_ready[0] = lane_rx_up[0];
  assign tx_ready[0] = lane_tx_up[0];
  assign corrected[0] = lane_corrected[0];
  assign uncorrectable[0] = lane_uncorrectable[0];
  assign overflow[0] = lane_overflow[0];

  assign rx_written[1] = lane_rx_written[1];
  assign lane_rx_read[1] = rx_read[1];
  assign rx_valid[1] = lane_rx_valid[1];
  assign rx_first[1] = lane_rx_first[1];
  assign rx_ctrl[1] = lane_rx_ctrl[1];
  assign rx_data[1] = lane_rx_data[1];
  assign lane_tx_valid[1] = tx_valid[1];
  assign lane_tx_first[1] = tx_first[1];
  assign lane_tx_ctrl[1] = tx_ctrl[1];
  assign lane_tx_data[1] = tx_data[1];
  assign tx_credit[1] = lane_tx_credit[1];
  assign lane_fec[1] = fec_enable[1];
  assign rx_ready[1] = lane_rx_up[1];
  assign tx_ready[1] = lane_tx_up[1];
  assign corrected[1] = lane_corrected[1];
  assign uncorrectable[1] = lane_uncorrectable[1];
  assign overflow[1] = lane_overflow[1];

  assign rx_written[2] = lane_rx_written[2];
  assign lane_rx_read[2] = rx_read[2];
  assign rx_valid[2] = lane_rx_valid[2];
  assign rx_first[2] = lane_rx_first[2];
  assign rx_ctrl[2] = lane_rx_ctrl[2];
  assign rx_data[2] = lane_rx_data[2];
  assign lane_tx_valid[2] = tx_valid[2];
  assign lane_tx_first[2] = tx_first[2];
  assign lane_tx_ctrl[2] = tx_ctrl[2];
  assign lane_tx_data[2] = tx_data[2];
  assign tx_credit[2] = lane_tx_credit[2];
  assign lane_fec[2] = fec_enable[2];
  assign rx_ready[2] = lane_rx_up[2];
  assign tx_ready[2] = lane_tx_up[2];
  assign corrected[2] = lane_corrected[2];
  assign uncorrectable[2] = lane_uncorrectable[2];
  assign overflow[2] = lane_overflow[2];

  assign rx_written[3] = lane_rx_written[3];
  assign lane_rx_read[3] = rx_read[3];
  assign rx_valid[3] = lane_rx_valid[3];
  assign rx_first[3] = lane_rx_first[3];
  assign rx_ctrl[3] = lane_rx_ctrl[3];
  assign rx_data[3] = lane_rx_data[3];
  assign lane_tx_valid[3] = tx_valid[3];
  assign lane_tx_first[3] = tx_first[3];
  assign lane_tx_ctrl[3] = tx_ctrl[3];
  assign lane_tx_data[3] = tx_data[3];
  assign tx_credit[3] = lane_tx_credit[3];
  assign lane_fec[3] = fec_enable[3];
  assign rx_ready[3] = lane_rx_up[3];
  assign tx_ready[3] = lane_tx_up[3];
  assign corrected[3] = lane_corrected[3];
  assign uncorrectable[3] = lane_uncorrectable[3];
  assign overflow[3] = lane_overflow[3];

  tl_repeater u_repeater_4 (
    .clk                (core_clock),
    .top_rx_read        (rx_read[4]),
    .top_rx_written     (rx_written[4]),
    .top_rx_valid       (rx_valid[4]),
    .top_rx_first       (rx_first[4]),
    .top_rx_ctrl        (rx_ctrl[4]),
    .top_rx_data        (rx_data[4]),
    .top_tx_valid       (tx_valid[4]),
    .top_tx_first       (tx_first[4]),
    .top_tx_ctrl        (tx_ctrl[4]),
    .top_tx_data        (tx_data[4]),
    .top_tx_credit      (tx_credit[4]),
    .top_fec_enable     (fec_enable[4]),
    .top_rx_ready       (rx_ready[4]),
    .top_tx_ready       (tx_ready[4]),
    .top_corrected      (corrected[4]),
    .top_uncorrectable  (uncorrectable[4]),
    .top_overflow       (overflow[4]),
    .lane_rx_read       (lane_rx_read[4]),
    .lane_rx_written    (lane_rx_written[4]),
    .lane_rx_valid      (lane_rx_valid[4]),
    .lane_rx_first      (lane_rx_first[4]),
    .lane_rx_ctrl       (lane_rx_ctrl[4]),
    .lane_rx_data       (lane_rx_data[4]),
    .lane_tx_valid      (lane_tx_valid[4]),
    .lane_tx_first      (lane_tx_first[4]),
    .lane_tx_ctrl       (lane_tx_ctrl[4]),
    .lane_tx_data       (lane_tx_data[4]),
    .lane_tx_credit     (lane_tx_credit[4]),
    .lane_fec_enable    (lane_fec[4]),
    .lane_rx_ready      (lane_rx_up[4]),
    .lane_tx_ready      (lane_tx_up[4]),
    .lane_corrected     (lane_corrected[4]),
    .lane_uncorrectable (lane_uncorrectable[4]),
    .lane_overflow      (lane_overflow[4])
  );

  tl_repeater u_repeater_5 (
    .clk                (core_clock),
    .top_rx_read        (rx_read[5]),
    .top_rx_written     (rx_written[5]),
    .top_rx_valid       (rx_valid[5]),
    .top_rx_first       (rx_first[5]),
    .top_rx_ctrl        (rx_ctrl[5]),
    .top_rx_data        (rx_data[5]),
    .top_tx_valid       (tx_valid[5]),
    .top_tx_first       (tx_first[5]),
    .top_tx_ctrl        (tx_ctrl[5]),
    .top_tx_data        (tx_data[5]),
    .top_tx_credit      (tx_credit[5]),
    .top_fec_enable     (fec_enable[5]),
    .top_rx_ready       (rx_ready[5]),
    .top_tx_ready       (tx_ready[5]),
    .top_corrected      (corrected[5]),
    .top_uncorrectable  (uncorrectable[5]),
    .top_overflow       (overflow[5]),
    .lane_rx_read       (lane_rx_read[5]),
    .lane_rx_written    (lane_rx_written[5]),
    .lane_rx_valid      (lane_rx_valid[5]),
    .lane_rx_first      (lane_rx_first[5]),
    .lane_rx_ctrl       (lane_rx_ctrl[5]),
    .lane_rx_data       (lane_rx_data[5]),
    .lane_tx_valid      (lane_tx_valid[5]),
    .lane_tx_first      (lane_tx_first[5]),
    .lane_tx_ctrl       (lane_tx_ctrl[5]),
    .lane_tx_data       (lane_tx_data[5]),
    .lane_tx_credit     (lane_tx_credit[5]),
    .lane_fec_enable    (lane_fec[5]),
    .lane_rx_ready      (lane_rx_up[5]),
    .lane_tx_ready      (lane_tx_up[5]),
    .lane_corrected     (lane_corrected[5]),
    .lane_uncorrectable (lane_uncorrectable[5]),
    .lane_overflow      (lane_overflow[5])
  );

  tl_repeater u_repeater_6 (
    .clk                (core_clock),
    .top_rx_read        (rx_read[6]),
    .top_rx_written     (rx_written[6]),
    .top_rx_valid       (rx_valid[6]),
    .top_rx_first       (rx_first[6]),
    .top_rx_ctrl        (rx_ctrl[6]),
    .top_rx_data        (rx_data[6]),
    .top_tx_valid       (tx_valid[6]),
    .top_tx_first       (tx_first[6]),
    .top_tx_ctrl        (tx_ctrl[6]),
    .top_tx_data        (tx_data[6]),
    .top_tx_credit      (tx_credit[6]),
    .top_fec_enable     (fec_enable[6]),
    .top_rx_ready       (rx_ready[6]),
    .top_tx_ready       (tx_ready[6]),
    .top_corrected      (corrected[6]),
    .top_uncorrectable  (uncorrectable[6]),
    .top_overflow       (overflow[6]),
    .lane_rx_read       (lane_rx_read[6]),
    .lane_rx_written    (lane_rx_written[6]),
    .lane_rx_valid      (lane_rx_valid[6]),
    .lane_rx_first      (lane_rx_first[6]),
    .lane_rx_ctrl       (lane_rx_ctrl[6]),
    .lane_rx_data       (lane_rx_data[6]),
    .lane_tx_valid      (lane_tx_valid[6]),
    .lane_tx_first      (lane_tx_first[6]),
    .lane_tx_ctrl       (lane_tx_ctrl[6]),
    .lane_tx_data       (lane_tx_data[6]),
    .lane_tx_credit     (lane_tx_credit[6]),
    .lane_fec_enable    (lane_fec[6]),
    .lane_rx_ready      (lane_rx_up[6]),
    .lane_tx_ready      (lane_tx_up[6]),
    .lane_corrected     (lane_corrected[6]),
    .lane_uncorrectable (lane_uncorrectable[6]),
    .lane_overflow      (lane_overflow[6])
  );

  tl_repeater u_repeater_7 (
    .clk                (core_clock),
    .top_rx_read        (rx_read[7]),
    .top_rx_written     (rx_written[7]),
    .top_rx_valid       (rx_valid[7]),
    .top_rx_first       (rx_first[7]),
    .top_rx_ctrl        (rx_ctrl[7]),
    .top_rx_data        (rx_data[7]),
    .top_tx_valid       (tx_valid[7]),
    .top_tx_first       (tx_first[7]),
    .top_tx_ctrl        (tx_ctrl[7]),
    .top_tx_data        (tx_data[7]),
    .top_tx_credit      (tx_credit[7]),
    .top_fec_enable     (fec_enable[7]),
    .top_rx_ready       (rx_ready[7]),
    .top_tx_ready       (tx_ready[7]),
    .top_corrected      (corrected[7]),
    .top_uncorrectable  (uncorrectable[7]),
    .top_overflow       (overflow[7]),
    .lane_rx_read       (lane_rx_read[7]),
    .lane_rx_written    (lane_rx_written[7]),
    .lane_rx_valid      (lane_rx_valid[7]),
    .lane_rx_first      (lane_rx_first[7]),
    .lane_rx_ctrl       (lane_rx_ctrl[7]),
    .lane_rx_data       (lane_rx_data[7]),
    .lane_tx_valid      (lane_tx_valid[7]),
    .lane_tx_first      (lane_tx_first[7]),
    .lane_tx_ctrl       (lane_tx_ctrl[7]),
    .lane_tx_data       (lane_tx_data[7]),
    .lane_tx_credit     (lane_tx_credit[7]),
    .lane_fec_enable    (lane_fec[7]),
    .lane_rx_ready      (lane_rx_up[7]),
    .lane_tx_ready      (lane_tx_up[7]),
    .lane_corrected     (lane_corrected[7]),
    .lane_uncorrectable (lane_uncorrectable[7]),
    .lane_overflow      (lane_overflow[7])
  );

  // crossbar inputs 0 to 3 are the port ingress buffers, 4 to 7 the adapter receive fifos
  logic [7:0]       req_valid;
  logic [7:0][2:0]  req_output;
  logic [7:0][10:0] req_hop;
  logic [7:0][5:0]  req_words;
  logic [7:4]       next_valid;
  logic [7:4][2:0]  next_output;
  logic [7:4][4:0]  next_hop;
  logic [7:4]       next_high;
  logic [7:4][5:0]  next_words;
  logic [7:0]       grant;
  logic [3:0]       blocked;
  logic [7:0]       source_valid;
  logic [7:0][63:0] source_data;
  logic [7:0]       source_last;
  logic [7:0]       source_abort;
  logic [7:0]       source_ready;

  // crossbar outputs 0 to 3 are the port egresses, 4 to 7 the adapters
  logic [7:0]       out_room;
  logic [7:0]       out_end;
  logic [7:0]       lock_valid;
  logic [7:0]       lock_waiting;
  logic [7:0][7:0]  lock_source;
  logic [7:0]       out_valid;
  logic [7:0][63:0] out_data;
  logic [7:0]       out_last;
  logic [7:0]       out_abort;
  logic [7:0]       out_ready;
  logic [3:0][4:0]  avail_hop;
  logic [7:4][5:0]  adapter_credits;
  logic [3:0][9:0]  avail_granted;
  logic [3:0][9:0]  avail_spent;
  logic [3:0]       charge;
  logic [3:0][4:0]  charge_hop;
  logic [3:0][5:0]  charge_words;

  // receive side of each port
  logic [3:0]       align_valid;
  logic [3:0]       align_ctrl;
  logic [3:0][31:0] align_low;
  logic [3:0][31:0] align_high;
  logic [3:0]       align_break;
  logic [3:0]       port_aligned;
  logic [3:0]       word_in_valid;
  logic [3:0]       word_in_ctrl;
  logic [3:0][63:0] word_in_data;
  logic [3:0]       word_in_break;

  logic [3:0]       table_enable;
  logic [3:0]       table_write;
  logic [3:0][4:0]  table_address;
  logic [3:0][45:0] table_write_data;
  logic [3:0][45:0] table_read_data;
  logic [3:0]       table_write_done;
  logic [3:0][31:0] path_valid;

  logic [3:0]       word_valid;
  logic [3:0][63:0] word_data;
  logic [3:0]       word_header;
  logic [3:0]       word_last;
  logic [3:0][4:0]  word_path;
  logic [3:0][7:0]  word_base;
  logic [3:0][7:0]  word_end;
  logic [3:0][4:0]  lookup_path;
  logic [3:0]       word_abort;
  logic [3:0]       path_reset_valid;
  logic [3:0][4:0]  path_reset_path;
  logic [3:0][7:0]  path_reset_base;

  logic [3:0]       update_valid;
  logic [3:0]       update_sync;
  logic [3:0]       update_free;
  logic [3:0]       update_check;
  logic [3:0]       update_probe;
  logic [3:0]       refused;
  logic [3:0][4:0]  update_path;
  logic [3:0][11:0] update_value;
  logic [3:0]       alloc_valid;
  logic [3:0][4:0]  alloc_path;
  logic [3:0][8:0]  alloc_credits;
  logic [3:0]       alloc_ready;
  logic [3:0]       link_credit_valid;
  logic [3:0][10:0] link_credit_hop;
  logic [3:0][11:0] link_credit_total;
  logic [3:0]       hec_error;
  logic [3:0][1:0]  dropped;
  logic [3:0]       partner_synced;

  logic [3:0]        ingress_enable;
  logic [3:0]        ingress_write;
  logic [3:0][7:0]   ingress_address;
  logic [3:0][127:0] ingress_write_data;
  logic [3:0][127:0] ingress_read_data;

  logic [3:0]       free_valid;
  logic [3:0][4:0]  free_path;
  logic [3:0][5:0]  free_count;
  logic [3:0]       free_ready;

  logic [3:0]       counter_read_enable;
  logic [3:0][4:0]  counter_read_address;
  logic [3:0][45:0] counter_read_data;
  logic [3:0]       counter_write_enable;
  logic [3:0][4:0]  counter_write_address;
  logic [3:0][45:0] counter_write_data;

  logic [3:0]       credit_valid;
  logic [3:0][10:0] credit_hop;
  logic [3:0][11:0] credit_total;
  logic [3:0]       credit_taken;
  logic [3:0]       credit_cleared;
  logic             all_cleared;

  logic [3:0]       egress_valid;
  logic [3:0]       egress_first;
  logic [3:0]       egress_ctrl;
  logic [3:0][63:0] egress_data;

  // register port
  logic             table_write_valid;
  logic [1:0]       table_write_port;
  logic [4:0]       table_write_path;
  logic [45:0]      table_write_entry;
  logic             table_write_set_valid;

  assign all_cleared = &credit_cleared;

  // port 0, lanes 0 and 1
  tl_lane_align #(
    .LATENCY (3)
  ) u_lane_align_0 (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .lane_rx_ready_low    (rx_ready[0]),
    .lane_overflow_low    (overflow[0]),
    .core_rx_written_low  (rx_written[0]),
    .core_rx_read_low     (rx_read[0]),
    .core_rx_valid_low    (rx_valid[0]),
    .core_rx_first_low    (rx_first[0]),
    .core_rx_ctrl_low     (rx_ctrl[0]),
    .core_rx_data_low     (rx_data[0]),
    .lane_rx_ready_high   (rx_ready[1]),
    .lane_overflow_high   (overflow[1]),
    .core_rx_written_high (rx_written[1]),
    .core_rx_read_high    (rx_read[1]),
    .core_rx_valid_high   (rx_valid[1]),
    .core_rx_first_high   (rx_first[1]),
    .core_rx_ctrl_high    (rx_ctrl[1]),
    .core_rx_data_high    (rx_data[1]),
    .out_valid            (align_valid[0]),
    .out_ctrl             (align_ctrl[0]),
    .out_low              (align_low[0]),
    .out_high             (align_high[0]),
    .out_break            (align_break[0]),
    .aligned              (port_aligned[0])
  );

  tl_destripe u_destripe_0 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (align_valid[0]),
    .in_ctrl   (align_ctrl[0]),
    .in_low    (align_low[0]),
    .in_high   (align_high[0]),
    .in_break  (align_break[0]),
    .out_valid (word_in_valid[0]),
    .out_ctrl  (word_in_ctrl[0]),
    .out_data  (word_in_data[0]),
    .out_break (word_in_break[0])
  );

  tl_route #(
    .PORT (0)
  ) u_route_0 (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .early_valid             (align_valid[0]),
    .early_ctrl              (align_ctrl[0]),
    .early_data              (align_low[0][16:8]),
    .in_valid              (word_in_valid[0]),
    .in_ctrl               (word_in_ctrl[0]),
    .in_data               (word_in_data[0]),
    .in_break              (word_in_break[0]),
    .table_enable          (table_enable[0]),
    .table_write           (table_write[0]),
    .table_address         (table_address[0]),
    .table_write_data      (table_write_data[0]),
    .table_read_data       (table_read_data[0]),
    .table_write_valid     (table_write_valid),
    .table_write_port      (table_write_port),
    .table_write_path      (table_write_path),
    .table_write_entry     (table_write_entry),
    .table_write_set_valid (table_write_set_valid),
    .table_write_done      (table_write_done[0]),
    .path_valid            (path_valid[0]),
    .word_valid            (word_valid[0]),
    .word_data             (word_data[0]),
    .word_header           (word_header[0]),
    .word_last             (word_last[0]),
    .word_path             (word_path[0]),
    .word_base             (word_base[0]),
    .word_end              (word_end[0]),
    .word_abort            (word_abort[0]),
    .lookup_path           (lookup_path[0]),
    .path_reset_valid      (path_reset_valid[0]),
    .path_reset_path       (path_reset_path[0]),
    .path_reset_base       (path_reset_base[0]),
    .update_valid          (update_valid[0]),
    .update_sync           (update_sync[0]),
    .update_free           (update_free[0]),
    .update_check          (update_check[0]),
    .update_probe          (update_probe[0]),
    .update_path           (update_path[0]),
    .update_value          (update_value[0]),
    .refused               (refused[0]),
    .alloc_valid           (alloc_valid[0]),
    .alloc_path            (alloc_path[0]),
    .alloc_credits         (alloc_credits[0]),
    .alloc_ready           (alloc_ready[0]),
    .link_credit_valid     (link_credit_valid[0]),
    .link_credit_hop       (link_credit_hop[0]),
    .link_credit_total     (link_credit_total[0]),
    .hec_error             (hec_error[0]),
    .dropped               (dropped[0]),
    .partner_synced        (partner_synced[0])
  );

  tl_ram_32x46 u_path_table_0 (
    .clk        (core_clock),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (table_address[0]),
    .write_data (table_write_data[0]),
    .read_data  (table_read_data[0])
  );

  tl_ingress #(
    .PORT (0)
  ) u_ingress_0 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .word_valid       (word_valid[0]),
    .word_data        (word_data[0]),
    .word_header      (word_header[0]),
    .word_last        (word_last[0]),
    .word_path        (word_path[0]),
    .word_base        (word_base[0]),
    .word_end         (word_end[0]),
    .word_abort       (word_abort[0]),
    .lookup_path      (lookup_path[0]),
    .refused          (refused[0]),
    .path_reset_valid (path_reset_valid[0]),
    .path_reset_path  (path_reset_path[0]),
    .path_reset_base  (path_reset_base[0]),
    .ram_enable       (ingress_enable[0]),
    .ram_write        (ingress_write[0]),
    .ram_address      (ingress_address[0]),
    .ram_write_data   (ingress_write_data[0]),
    .ram_read_data    (ingress_read_data[0]),
    .free_valid       (free_valid[0]),
    .free_path        (free_path[0]),
    .free_count       (free_count[0]),
    .free_ready       (free_ready[0]),
    .src_req_valid    (req_valid[0]),
    .src_req_output   (req_output[0]),
    .src_req_hop      (req_hop[0]),
    .src_req_words    (req_words[0]),
    .src_grant        (grant[0]),
    .src_blocked      (blocked[0]),
    .src_valid        (source_valid[0]),
    .src_data         (source_data[0]),
    .src_last         (source_last[0]),
    .src_ready        (source_ready[0]),
    .src_abort        (source_abort[0])
  );

  tl_ram_256x128 u_ingress_ram_0 (
    .clk        (core_clock),
    .enable     (ingress_enable[0]),
    .write      (ingress_write[0]),
    .address    (ingress_address[0]),
    .write_data (ingress_write_data[0]),
    .read_data  (ingress_read_data[0])
  );

  tl_credit u_credit_0 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .update_valid      (update_valid[0]),
    .update_sync       (update_sync[0]),
    .update_free       (update_free[0]),
    .update_check      (update_check[0]),
    .update_probe      (update_probe[0]),
    .update_path       (update_path[0]),
    .update_value      (update_value[0]),
    .refused           (refused[0]),
    .free_valid        (free_valid[0]),
    .free_path         (free_path[0]),
    .free_count        (free_count[0]),
    .free_ready        (free_ready[0]),
    .alloc_valid       (alloc_valid[0]),
    .alloc_path        (alloc_path[0]),
    .alloc_credits     (alloc_credits[0]),
    .alloc_ready       (alloc_ready[0]),
    .ram_read_enable   (counter_read_enable[0]),
    .ram_read_address  (counter_read_address[0]),
    .ram_read_data     (counter_read_data[0]),
    .ram_write_enable  (counter_write_enable[0]),
    .ram_write_address (counter_write_address[0]),
    .ram_write_data    (counter_write_data[0]),
    .credit_valid      (credit_valid[0]),
    .credit_hop        (credit_hop[0]),
    .credit_total      (credit_total[0]),
    .credit_taken      (credit_taken[0]),
    .cleared           (credit_cleared[0])
  );

  tl_rf_32x46 u_credit_ram_0 (
    .clk           (core_clock),
    .read_enable   (counter_read_enable[0]),
    .read_address  (counter_read_address[0]),
    .read_data     (counter_read_data[0]),
    .write_enable  (counter_write_enable[0]),
    .write_address (counter_write_address[0]),
    .write_data    (counter_write_data[0])
  );

  tl_egress u_egress_0 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .in_valid          (out_valid[0]),
    .in_data           (out_data[0]),
    .in_last           (out_last[0]),
    .in_abort          (out_abort[0]),
    .in_ready          (out_ready[0]),
    .room              (out_room[0]),
    .avail_hop         (avail_hop[0]),
    .avail_granted     (avail_granted[0]),
    .avail_spent       (avail_spent[0]),
    .charge            (charge[0]),
    .charge_hop        (charge_hop[0]),
    .charge_words      (charge_words[0]),
    .link_credit_valid (link_credit_valid[0]),
    .link_credit_hop   (link_credit_hop[0]),
    .link_credit_total (link_credit_total[0]),
    .credit_valid      (credit_valid[0]),
    .credit_hop        (credit_hop[0]),
    .credit_total      (credit_total[0]),
    .credit_taken      (credit_taken[0]),
    .tx_valid          (egress_valid[0]),
    .tx_first          (egress_first[0]),
    .tx_ctrl           (egress_ctrl[0]),
    .tx_data           (egress_data[0]),
    .tx_credit         (tx_credit[1:0]),
    .tx_ready          (tx_ready[1:0]),
    .link_aligned      (port_aligned[0]),
    .partner_synced    (partner_synced[0])
  );

  assign tx_valid[1:0] = {2{egress_valid[0]}};
  assign tx_first[1:0] = {2{egress_first[0]}};
  assign tx_ctrl[1:0] = {2{egress_ctrl[0]}};
  assign tx_data[0] = egress_data[0][31:0];
  assign tx_data[1] = egress_data[0][63:32];

  // port 1, lanes 2 and 3
  tl_lane_align #(
    .LATENCY (3)
  ) u_lane_align_1 (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .lane_rx_ready_low    (rx_ready[2]),
    .lane_overflow_low    (overflow[2]),
    .core_rx_written_low  (rx_written[2]),
    .core_rx_read_low     (rx_read[2]),
    .core_rx_valid_low    (rx_valid[2]),
    .core_rx_first_low    (rx_first[2]),
    .core_rx_ctrl_low     (rx_ctrl[2]),
    .core_rx_data_low     (rx_data[2]),
    .lane_rx_ready_high   (rx_ready[3]),
    .lane_overflow_high   (overflow[3]),
    .core_rx_written_high (rx_written[3]),
    .core_rx_read_high    (rx_read[3]),
    .core_rx_valid_high   (rx_valid[3]),
    .core_rx_first_high   (rx_first[3]),
    .core_rx_ctrl_high    (rx_ctrl[3]),
    .core_rx_data_high    (rx_data[3]),
    .out_valid            (align_valid[1]),
    .out_ctrl             (align_ctrl[1]),
    .out_low              (align_low[1]),
    .out_high             (align_high[1]),
    .out_break            (align_break[1]),
    .aligned              (port_aligned[1])
  );

  tl_destripe u_destripe_1 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (align_valid[1]),
    .in_ctrl   (align_ctrl[1]),
    .in_low    (align_low[1]),
    .in_high   (align_high[1]),
    .in_break  (align_break[1]),
    .out_valid (word_in_valid[1]),
    .out_ctrl  (word_in_ctrl[1]),
    .out_data  (word_in_data[1]),
    .out_break (word_in_break[1])
  );

  tl_route #(
    .PORT (1)
  ) u_route_1 (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .early_valid             (align_valid[1]),
    .early_ctrl              (align_ctrl[1]),
    .early_data              (align_low[1][16:8]),
    .in_valid              (word_in_valid[1]),
    .in_ctrl               (word_in_ctrl[1]),
    .in_data               (word_in_data[1]),
    .in_break              (word_in_break[1]),
    .table_enable          (table_enable[1]),
    .table_write           (table_write[1]),
    .table_address         (table_address[1]),
    .table_write_data      (table_write_data[1]),
    .table_read_data       (table_read_data[1]),
    .table_write_valid     (table_write_valid),
    .table_write_port      (table_write_port),
    .table_write_path      (table_write_path),
    .table_write_entry     (table_write_entry),
    .table_write_set_valid (table_write_set_valid),
    .table_write_done      (table_write_done[1]),
    .path_valid            (path_valid[1]),
    .word_valid            (word_valid[1]),
    .word_data             (word_data[1]),
    .word_header           (word_header[1]),
    .word_last             (word_last[1]),
    .word_path             (word_path[1]),
    .word_base             (word_base[1]),
    .word_end              (word_end[1]),
    .word_abort            (word_abort[1]),
    .lookup_path           (lookup_path[1]),
    .path_reset_valid      (path_reset_valid[1]),
    .path_reset_path       (path_reset_path[1]),
    .path_reset_base       (path_reset_base[1]),
    .update_valid          (update_valid[1]),
    .update_sync           (update_sync[1]),
    .update_free           (update_free[1]),
    .update_check          (update_check[1]),
    .update_probe          (update_probe[1]),
    .update_path           (update_path[1]),
    .update_value          (update_value[1]),
    .refused               (refused[1]),
    .alloc_valid           (alloc_valid[1]),
    .alloc_path            (alloc_path[1]),
    .alloc_credits         (alloc_credits[1]),
    .alloc_ready           (alloc_ready[1]),
    .link_credit_valid     (link_credit_valid[1]),
    .link_credit_hop       (link_credit_hop[1]),
    .link_credit_total     (link_credit_total[1]),
    .hec_error             (hec_error[1]),
    .dropped               (dropped[1]),
    .partner_synced        (partner_synced[1])
  );

  tl_ram_32x46 u_path_table_1 (
    .clk        (core_clock),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (table_address[1]),
    .write_data (table_write_data[1]),
    .read_data  (table_read_data[1])
  );

  tl_ingress #(
    .PORT (1)
  ) u_ingress_1 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .word_valid       (word_valid[1]),
    .word_data        (word_data[1]),
    .word_header      (word_header[1]),
    .word_last        (word_last[1]),
    .word_path        (word_path[1]),
    .word_base        (word_base[1]),
    .word_end         (word_end[1]),
    .word_abort       (word_abort[1]),
    .lookup_path      (lookup_path[1]),
    .refused          (refused[1]),
    .path_reset_valid (path_reset_valid[1]),
    .path_reset_path  (path_reset_path[1]),
    .path_reset_base  (path_reset_base[1]),
    .ram_enable       (ingress_enable[1]),
    .ram_write        (ingress_write[1]),
    .ram_address      (ingress_address[1]),
    .ram_write_data   (ingress_write_data[1]),
    .ram_read_data    (ingress_read_data[1]),
    .free_valid       (free_valid[1]),
    .free_path        (free_path[1]),
    .free_count       (free_count[1]),
    .free_ready       (free_ready[1]),
    .src_req_valid    (req_valid[1]),
    .src_req_output   (req_output[1]),
    .src_req_hop      (req_hop[1]),
    .src_req_words    (req_words[1]),
    .src_grant        (grant[1]),
    .src_blocked      (blocked[1]),
    .src_valid        (source_valid[1]),
    .src_data         (source_data[1]),
    .src_last         (source_last[1]),
    .src_ready        (source_ready[1]),
    .src_abort        (source_abort[1])
  );

  tl_ram_256x128 u_ingress_ram_1 (
    .clk        (core_clock),
    .enable     (ingress_enable[1]),
    .write      (ingress_write[1]),
    .address    (ingress_address[1]),
    .write_data (ingress_write_data[1]),
    .read_data  (ingress_read_data[1])
  );

  tl_credit u_credit_1 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .update_valid      (update_valid[1]),
    .update_sync       (update_sync[1]),
    .update_free       (update_free[1]),
    .update_check      (update_check[1]),
    .update_probe      (update_probe[1]),
    .update_path       (update_path[1]),
    .update_value      (update_value[1]),
    .refused           (refused[1]),
    .free_valid        (free_valid[1]),
    .free_path         (free_path[1]),
    .free_count        (free_count[1]),
    .free_ready        (free_ready[1]),
    .alloc_valid       (alloc_valid[1]),
    .alloc_path        (alloc_path[1]),
    .alloc_credits     (alloc_credits[1]),
    .alloc_ready       (alloc_ready[1]),
    .ram_read_enable   (counter_read_enable[1]),
    .ram_read_address  (counter_read_address[1]),
    .ram_read_data     (counter_read_data[1]),
    .ram_write_enable  (counter_write_enable[1]),
    .ram_write_address (counter_write_address[1]),
    .ram_write_data    (counter_write_data[1]),
    .credit_valid      (credit_valid[1]),
    .credit_hop        (credit_hop[1]),
    .credit_total      (credit_total[1]),
    .credit_taken      (credit_taken[1]),
    .cleared           (credit_cleared[1])
  );

  tl_rf_32x46 u_credit_ram_1 (
    .clk           (core_clock),
    .read_enable   (counter_read_enable[1]),
    .read_address  (counter_read_address[1]),
    .read_data     (counter_read_data[1]),
    .write_enable  (counter_write_enable[1]),
    .write_address (counter_write_address[1]),
    .write_data    (counter_write_data[1])
  );

  tl_egress u_egress_1 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .in_valid          (out_valid[1]),
    .in_data           (out_data[1]),
    .in_last           (out_last[1]),
    .in_abort          (out_abort[1]),
    .in_ready          (out_ready[1]),
    .room              (out_room[1]),
    .avail_hop         (avail_hop[1]),
    .avail_granted     (avail_granted[1]),
    .avail_spent       (avail_spent[1]),
    .charge            (charge[1]),
    .charge_hop        (charge_hop[1]),
    .charge_words      (charge_words[1]),
    .link_credit_valid (link_credit_valid[1]),
    .link_credit_hop   (link_credit_hop[1]),
    .link_credit_total (link_credit_total[1]),
    .credit_valid      (credit_valid[1]),
    .credit_hop        (credit_hop[1]),
    .credit_total      (credit_total[1]),
    .credit_taken      (credit_taken[1]),
    .tx_valid          (egress_valid[1]),
    .tx_first          (egress_first[1]),
    .tx_ctrl           (egress_ctrl[1]),
    .tx_data           (egress_data[1]),
    .tx_credit         (tx_credit[3:2]),
    .tx_ready          (tx_ready[3:2]),
    .link_aligned      (port_aligned[1]),
    .partner_synced    (partner_synced[1])
  );

  assign tx_valid[3:2] = {2{egress_valid[1]}};
  assign tx_first[3:2] = {2{egress_first[1]}};
  assign tx_ctrl[3:2] = {2{egress_ctrl[1]}};
  assign tx_data[2] = egress_data[1][31:0];
  assign tx_data[3] = egress_data[1][63:32];

  // port 2, lanes 4 and 5
  tl_lane_align #(
    .LATENCY (5)
  ) u_lane_align_2 (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .lane_rx_ready_low    (rx_ready[4]),
    .lane_overflow_low    (overflow[4]),
    .core_rx_written_low  (rx_written[4]),
    .core_rx_read_low     (rx_read[4]),
    .core_rx_valid_low    (rx_valid[4]),
    .core_rx_first_low    (rx_first[4]),
    .core_rx_ctrl_low     (rx_ctrl[4]),
    .core_rx_data_low     (rx_data[4]),
    .lane_rx_ready_high   (rx_ready[5]),
    .lane_overflow_high   (overflow[5]),
    .core_rx_written_high (rx_written[5]),
    .core_rx_read_high    (rx_read[5]),
    .core_rx_valid_high   (rx_valid[5]),
    .core_rx_first_high   (rx_first[5]),
    .core_rx_ctrl_high    (rx_ctrl[5]),
    .core_rx_data_high    (rx_data[5]),
    .out_valid            (align_valid[2]),
    .out_ctrl             (align_ctrl[2]),
    .out_low              (align_low[2]),
    .out_high             (align_high[2]),
    .out_break            (align_break[2]),
    .aligned              (port_aligned[2])
  );

  tl_destripe u_destripe_2 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (align_valid[2]),
    .in_ctrl   (align_ctrl[2]),
    .in_low    (align_low[2]),
    .in_high   (align_high[2]),
    .in_break  (align_break[2]),
    .out_valid (word_in_valid[2]),
    .out_ctrl  (word_in_ctrl[2]),
    .out_data  (word_in_data[2]),
    .out_break (word_in_break[2])
  );

  tl_route #(
    .PORT (2)
  ) u_route_2 (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .early_valid             (align_valid[2]),
    .early_ctrl              (align_ctrl[2]),
    .early_data              (align_low[2][16:8]),
    .in_valid              (word_in_valid[2]),
    .in_ctrl               (word_in_ctrl[2]),
    .in_data               (word_in_data[2]),
    .in_break              (word_in_break[2]),
    .table_enable          (table_enable[2]),
    .table_write           (table_write[2]),
    .table_address         (table_address[2]),
    .table_write_data      (table_write_data[2]),
    .table_read_data       (table_read_data[2]),
    .table_write_valid     (table_write_valid),
    .table_write_port      (table_write_port),
    .table_write_path      (table_write_path),
    .table_write_entry     (table_write_entry),
    .table_write_set_valid (table_write_set_valid),
    .table_write_done      (table_write_done[2]),
    .path_valid            (path_valid[2]),
    .word_valid            (word_valid[2]),
    .word_data             (word_data[2]),
    .word_header           (word_header[2]),
    .word_last             (word_last[2]),
    .word_path             (word_path[2]),
    .word_base             (word_base[2]),
    .word_end              (word_end[2]),
    .word_abort            (word_abort[2]),
    .lookup_path           (lookup_path[2]),
    .path_reset_valid      (path_reset_valid[2]),
    .path_reset_path       (path_reset_path[2]),
    .path_reset_base       (path_reset_base[2]),
    .update_valid          (update_valid[2]),
    .update_sync           (update_sync[2]),
    .update_free           (update_free[2]),
    .update_check          (update_check[2]),
    .update_probe          (update_probe[2]),
    .update_path           (update_path[2]),
    .update_value          (update_value[2]),
    .refused               (refused[2]),
    .alloc_valid           (alloc_valid[2]),
    .alloc_path            (alloc_path[2]),
    .alloc_credits         (alloc_credits[2]),
    .alloc_ready           (alloc_ready[2]),
    .link_credit_valid     (link_credit_valid[2]),
    .link_credit_hop       (link_credit_hop[2]),
    .link_credit_total     (link_credit_total[2]),
    .hec_error             (hec_error[2]),
    .dropped               (dropped[2]),
    .partner_synced        (partner_synced[2])
  );

  tl_ram_32x46 u_path_table_2 (
    .clk        (core_clock),
    .enable     (table_enable[2]),
    .write      (table_write[2]),
    .address    (table_address[2]),
    .write_data (table_write_data[2]),
    .read_data  (table_read_data[2])
  );

  tl_ingress #(
    .PORT (2)
  ) u_ingress_2 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .word_valid       (word_valid[2]),
    .word_data        (word_data[2]),
    .word_header      (word_header[2]),
    .word_last        (word_last[2]),
    .word_path        (word_path[2]),
    .word_base        (word_base[2]),
    .word_end         (word_end[2]),
    .word_abort       (word_abort[2]),
    .lookup_path      (lookup_path[2]),
    .refused          (refused[2]),
    .path_reset_valid (path_reset_valid[2]),
    .path_reset_path  (path_reset_path[2]),
    .path_reset_base  (path_reset_base[2]),
    .ram_enable       (ingress_enable[2]),
    .ram_write        (ingress_write[2]),
    .ram_address      (ingress_address[2]),
    .ram_write_data   (ingress_write_data[2]),
    .ram_read_data    (ingress_read_data[2]),
    .free_valid       (free_valid[2]),
    .free_path        (free_path[2]),
    .free_count       (free_count[2]),
    .free_ready       (free_ready[2]),
    .src_req_valid    (req_valid[2]),
    .src_req_output   (req_output[2]),
    .src_req_hop      (req_hop[2]),
    .src_req_words    (req_words[2]),
    .src_grant        (grant[2]),
    .src_blocked      (blocked[2]),
    .src_valid        (source_valid[2]),
    .src_data         (source_data[2]),
    .src_last         (source_last[2]),
    .src_ready        (source_ready[2]),
    .src_abort        (source_abort[2])
  );

  tl_ram_256x128 u_ingress_ram_2 (
    .clk        (core_clock),
    .enable     (ingress_enable[2]),
    .write      (ingress_write[2]),
    .address    (ingress_address[2]),
    .write_data (ingress_write_data[2]),
    .read_data  (ingress_read_data[2])
  );

  tl_credit u_credit_2 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .update_valid      (update_valid[2]),
    .update_sync       (update_sync[2]),
    .update_free       (update_free[2]),
    .update_check      (update_check[2]),
    .update_probe      (update_probe[2]),
    .update_path       (update_path[2]),
    .update_value      (update_value[2]),
    .refused           (refused[2]),
    .free_valid        (free_valid[2]),
    .free_path         (free_path[2]),
    .free_count        (free_count[2]),
    .free_ready        (free_ready[2]),
    .alloc_valid       (alloc_valid[2]),
    .alloc_path        (alloc_path[2]),
    .alloc_credits     (alloc_credits[2]),
    .alloc_ready       (alloc_ready[2]),
    .ram_read_enable   (counter_read_enable[2]),
    .ram_read_address  (counter_read_address[2]),
    .ram_read_data     (counter_read_data[2]),
    .ram_write_enable  (counter_write_enable[2]),
    .ram_write_address (counter_write_address[2]),
    .ram_write_data    (counter_write_data[2]),
    .credit_valid      (credit_valid[2]),
    .credit_hop        (credit_hop[2]),
    .credit_total      (credit_total[2]),
    .credit_taken      (credit_taken[2]),
    .cleared           (credit_cleared[2])
  );

  tl_rf_32x46 u_credit_ram_2 (
    .clk           (core_clock),
    .read_enable   (counter_read_enable[2]),
    .read_address  (counter_read_address[2]),
    .read_data     (counter_read_data[2]),
    .write_enable  (counter_write_enable[2]),
    .write_address (counter_write_address[2]),
    .write_data    (counter_write_data[2])
  );

  tl_egress u_egress_2 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .in_valid          (out_valid[2]),
    .in_data           (out_data[2]),
    .in_last           (out_last[2]),
    .in_abort          (out_abort[2]),
    .in_ready          (out_ready[2]),
    .room              (out_room[2]),
    .avail_hop         (avail_hop[2]),
    .avail_granted     (avail_granted[2]),
    .avail_spent       (avail_spent[2]),
    .charge            (charge[2]),
    .charge_hop        (charge_hop[2]),
    .charge_words      (charge_words[2]),
    .link_credit_valid (link_credit_valid[2]),
    .link_credit_hop   (link_credit_hop[2]),
    .link_credit_total (link_credit_total[2]),
    .credit_valid      (credit_valid[2]),
    .credit_hop        (credit_hop[2]),
    .credit_total      (credit_total[2]),
    .credit_taken      (credit_taken[2]),
    .tx_valid          (egress_valid[2]),
    .tx_first          (egress_first[2]),
    .tx_ctrl           (egress_ctrl[2]),
    .tx_data           (egress_data[2]),
    .tx_credit         (tx_credit[5:4]),
    .tx_ready          (tx_ready[5:4]),
    .link_aligned      (port_aligned[2]),
    .partner_synced    (partner_synced[2])
  );

  assign tx_valid[5:4] = {2{egress_valid[2]}};
  assign tx_first[5:4] = {2{egress_first[2]}};
  assign tx_ctrl[5:4] = {2{egress_ctrl[2]}};
  assign tx_data[4] = egress_data[2][31:0];
  assign tx_data[5] = egress_data[2][63:32];

  // port 3, lanes 6 and 7
  tl_lane_align #(
    .LATENCY (5)
  ) u_lane_align_3 (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .lane_rx_ready_low    (rx_ready[6]),
    .lane_overflow_low    (overflow[6]),
    .core_rx_written_low  (rx_written[6]),
    .core_rx_read_low     (rx_read[6]),
    .core_rx_valid_low    (rx_valid[6]),
    .core_rx_first_low    (rx_first[6]),
    .core_rx_ctrl_low     (rx_ctrl[6]),
    .core_rx_data_low     (rx_data[6]),
    .lane_rx_ready_high   (rx_ready[7]),
    .lane_overflow_high   (overflow[7]),
    .core_rx_written_high (rx_written[7]),
    .core_rx_read_high    (rx_read[7]),
    .core_rx_valid_high   (rx_valid[7]),
    .core_rx_first_high   (rx_first[7]),
    .core_rx_ctrl_high    (rx_ctrl[7]),
    .core_rx_data_high    (rx_data[7]),
    .out_valid            (align_valid[3]),
    .out_ctrl             (align_ctrl[3]),
    .out_low              (align_low[3]),
    .out_high             (align_high[3]),
    .out_break            (align_break[3]),
    .aligned              (port_aligned[3])
  );

  tl_destripe u_destripe_3 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (align_valid[3]),
    .in_ctrl   (align_ctrl[3]),
    .in_low    (align_low[3]),
    .in_high   (align_high[3]),
    .in_break  (align_break[3]),
    .out_valid (word_in_valid[3]),
    .out_ctrl  (word_in_ctrl[3]),
    .out_data  (word_in_data[3]),
    .out_break (word_in_break[3])
  );

  tl_route #(
    .PORT (3)
  ) u_route_3 (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .early_valid             (align_valid[3]),
    .early_ctrl              (align_ctrl[3]),
    .early_data              (align_low[3][16:8]),
    .in_valid              (word_in_valid[3]),
    .in_ctrl               (word_in_ctrl[3]),
    .in_data               (word_in_data[3]),
    .in_break              (word_in_break[3]),
    .table_enable          (table_enable[3]),
    .table_write           (table_write[3]),
    .table_address         (table_address[3]),
    .table_write_data      (table_write_data[3]),
    .table_read_data       (table_read_data[3]),
    .table_write_valid     (table_write_valid),
    .table_write_port      (table_write_port),
    .table_write_path      (table_write_path),
    .table_write_entry     (table_write_entry),
    .table_write_set_valid (table_write_set_valid),
    .table_write_done      (table_write_done[3]),
    .path_valid            (path_valid[3]),
    .word_valid            (word_valid[3]),
    .word_data             (word_data[3]),
    .word_header           (word_header[3]),
    .word_last             (word_last[3]),
    .word_path             (word_path[3]),
    .word_base             (word_base[3]),
    .word_end              (word_end[3]),
    .word_abort            (word_abort[3]),
    .lookup_path           (lookup_path[3]),
    .path_reset_valid      (path_reset_valid[3]),
    .path_reset_path       (path_reset_path[3]),
    .path_reset_base       (path_reset_base[3]),
    .update_valid          (update_valid[3]),
    .update_sync           (update_sync[3]),
    .update_free           (update_free[3]),
    .update_check          (update_check[3]),
    .update_probe          (update_probe[3]),
    .update_path           (update_path[3]),
    .update_value          (update_value[3]),
    .refused               (refused[3]),
    .alloc_valid           (alloc_valid[3]),
    .alloc_path            (alloc_path[3]),
    .alloc_credits         (alloc_credits[3]),
    .alloc_ready           (alloc_ready[3]),
    .link_credit_valid     (link_credit_valid[3]),
    .link_credit_hop       (link_credit_hop[3]),
    .link_credit_total     (link_credit_total[3]),
    .hec_error             (hec_error[3]),
    .dropped               (dropped[3]),
    .partner_synced        (partner_synced[3])
  );

  tl_ram_32x46 u_path_table_3 (
    .clk        (core_clock),
    .enable     (table_enable[3]),
    .write      (table_write[3]),
    .address    (table_address[3]),
    .write_data (table_write_data[3]),
    .read_data  (table_read_data[3])
  );

  tl_ingress #(
    .PORT (3)
  ) u_ingress_3 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .word_valid       (word_valid[3]),
    .word_data        (word_data[3]),
    .word_header      (word_header[3]),
    .word_last        (word_last[3]),
    .word_path        (word_path[3]),
    .word_base        (word_base[3]),
    .word_end         (word_end[3]),
    .word_abort       (word_abort[3]),
    .lookup_path      (lookup_path[3]),
    .refused          (refused[3]),
    .path_reset_valid (path_reset_valid[3]),
    .path_reset_path  (path_reset_path[3]),
    .path_reset_base  (path_reset_base[3]),
    .ram_enable       (ingress_enable[3]),
    .ram_write        (ingress_write[3]),
    .ram_address      (ingress_address[3]),
    .ram_write_data   (ingress_write_data[3]),
    .ram_read_data    (ingress_read_data[3]),
    .free_valid       (free_valid[3]),
    .free_path        (free_path[3]),
    .free_count       (free_count[3]),
    .free_ready       (free_ready[3]),
    .src_req_valid    (req_valid[3]),
    .src_req_output   (req_output[3]),
    .src_req_hop      (req_hop[3]),
    .src_req_words    (req_words[3]),
    .src_grant        (grant[3]),
    .src_blocked      (blocked[3]),
    .src_valid        (source_valid[3]),
    .src_data         (source_data[3]),
    .src_last         (source_last[3]),
    .src_ready        (source_ready[3]),
    .src_abort        (source_abort[3])
  );

  tl_ram_256x128 u_ingress_ram_3 (
    .clk        (core_clock),
    .enable     (ingress_enable[3]),
    .write      (ingress_write[3]),
    .address    (ingress_address[3]),
    .write_data (ingress_write_data[3]),
    .read_data  (ingress_read_data[3])
  );

  tl_credit u_credit_3 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .update_valid      (update_valid[3]),
    .update_sync       (update_sync[3]),
    .update_free       (update_free[3]),
    .update_check      (update_check[3]),
    .update_probe      (update_probe[3]),
    .update_path       (update_path[3]),
    .update_value      (update_value[3]),
    .refused           (refused[3]),
    .free_valid        (free_valid[3]),
    .free_path         (free_path[3]),
    .free_count        (free_count[3]),
    .free_ready        (free_ready[3]),
    .alloc_valid       (alloc_valid[3]),
    .alloc_path        (alloc_path[3]),
    .alloc_credits     (alloc_credits[3]),
    .alloc_ready       (alloc_ready[3]),
    .ram_read_enable   (counter_read_enable[3]),
    .ram_read_address  (counter_read_address[3]),
    .ram_read_data     (counter_read_data[3]),
    .ram_write_enable  (counter_write_enable[3]),
    .ram_write_address (counter_write_address[3]),
    .ram_write_data    (counter_write_data[3]),
    .credit_valid      (credit_valid[3]),
    .credit_hop        (credit_hop[3]),
    .credit_total      (credit_total[3]),
    .credit_taken      (credit_taken[3]),
    .cleared           (credit_cleared[3])
  );

  tl_rf_32x46 u_credit_ram_3 (
    .clk           (core_clock),
    .read_enable   (counter_read_enable[3]),
    .read_address  (counter_read_address[3]),
    .read_data     (counter_read_data[3]),
    .write_enable  (counter_write_enable[3]),
    .write_address (counter_write_address[3]),
    .write_data    (counter_write_data[3])
  );

  tl_egress u_egress_3 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .in_valid          (out_valid[3]),
    .in_data           (out_data[3]),
    .in_last           (out_last[3]),
    .in_abort          (out_abort[3]),
    .in_ready          (out_ready[3]),
    .room              (out_room[3]),
    .avail_hop         (avail_hop[3]),
    .avail_granted     (avail_granted[3]),
    .avail_spent       (avail_spent[3]),
    .charge            (charge[3]),
    .charge_hop        (charge_hop[3]),
    .charge_words      (charge_words[3]),
    .link_credit_valid (link_credit_valid[3]),
    .link_credit_hop   (link_credit_hop[3]),
    .link_credit_total (link_credit_total[3]),
    .credit_valid      (credit_valid[3]),
    .credit_hop        (credit_hop[3]),
    .credit_total      (credit_total[3]),
    .credit_taken      (credit_taken[3]),
    .tx_valid          (egress_valid[3]),
    .tx_first          (egress_first[3]),
    .tx_ctrl           (egress_ctrl[3]),
    .tx_data           (egress_data[3]),
    .tx_credit         (tx_credit[7:6]),
    .tx_ready          (tx_ready[7:6]),
    .link_aligned      (port_aligned[3]),
    .partner_synced    (partner_synced[3])
  );

  assign tx_valid[7:6] = {2{egress_valid[3]}};
  assign tx_first[7:6] = {2{egress_first[3]}};
  assign tx_ctrl[7:6] = {2{egress_ctrl[3]}};
  assign tx_data[6] = egress_data[3][31:0];
  assign tx_data[7] = egress_data[3][63:32];

  // adapters
  logic [3:0] ad_in_up;
  logic [3:0] ad_out_up;

  tl_adapter_in #(
    .INDEX (3'd4)
  ) u_adapter_in_0 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .enable          (all_cleared),
    .ad_valid        (ad_in_valid_0),
    .ad_data         (ad_in_data_0),
    .ad_credit       (ad_in_credit_0),
    .ad_src_ready    (ad_in_src_ready_0),
    .ad_dst_ready    (ad_in_dst_ready_0),
    .up              (ad_in_up[0]),
    .src_req_valid   (req_valid[4]),
    .src_req_output  (req_output[4]),
    .src_req_hop     (req_hop[4]),
    .src_req_words   (req_words[4]),
    .src_next_valid  (next_valid[4]),
    .src_next_output (next_output[4]),
    .src_next_hop    (next_hop[4]),
    .src_next_high   (next_high[4]),
    .src_next_words  (next_words[4]),
    .src_grant       (grant[4]),
    .src_valid       (source_valid[4]),
    .src_data        (source_data[4]),
    .src_last        (source_last[4]),
    .src_abort       (source_abort[4]),
    .src_ready       (source_ready[4])
  );

  tl_adapter_out u_adapter_out_0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .enable       (all_cleared),
    .in_valid     (out_valid[4]),
    .in_data      (out_data[4]),
    .in_last      (out_last[4]),
    .in_abort     (out_abort[4]),
    .in_ready     (out_ready[4]),
    .room         (out_room[4]),
    .credits      (adapter_credits[4]),
    .ad_valid     (ad_out_valid_0),
    .ad_data      (ad_out_data_0),
    .ad_credit    (ad_out_credit_0),
    .ad_src_ready (ad_out_src_ready_0),
    .ad_dst_ready (ad_out_dst_ready_0),
    .up           (ad_out_up[0])
  );

  tl_adapter_in #(
    .INDEX (3'd5)
  ) u_adapter_in_1 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .enable          (all_cleared),
    .ad_valid        (ad_in_valid_1),
    .ad_data         (ad_in_data_1),
    .ad_credit       (ad_in_credit_1),
    .ad_src_ready    (ad_in_src_ready_1),
    .ad_dst_ready    (ad_in_dst_ready_1),
    .up              (ad_in_up[1]),
    .src_req_valid   (req_valid[5]),
    .src_req_output  (req_output[5]),
    .src_req_hop     (req_hop[5]),
    .src_req_words   (req_words[5]),
    .src_next_valid  (next_valid[5]),
    .src_next_output (next_output[5]),
    .src_next_hop    (next_hop[5]),
    .src_next_high   (next_high[5]),
    .src_next_words  (next_words[5]),
    .src_grant       (grant[5]),
    .src_valid       (source_valid[5]),
    .src_data        (source_data[5]),
    .src_last        (source_last[5]),
    .src_abort       (source_abort[5]),
    .src_ready       (source_ready[5])
  );

  tl_adapter_out u_adapter_out_1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .enable       (all_cleared),
    .in_valid     (out_valid[5]),
    .in_data      (out_data[5]),
    .in_last      (out_last[5]),
    .in_abort     (out_abort[5]),
    .in_ready     (out_ready[5]),
    .room         (out_room[5]),
    .credits      (adapter_credits[5]),
    .ad_valid     (ad_out_valid_1),
    .ad_data      (ad_out_data_1),
    .ad_credit    (ad_out_credit_1),
    .ad_src_ready (ad_out_src_ready_1),
    .ad_dst_ready (ad_out_dst_ready_1),
    .up           (ad_out_up[1])
  );

  tl_adapter_in #(
    .INDEX (3'd6)
  ) u_adapter_in_2 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .enable          (all_cleared),
    .ad_valid        (ad_in_valid_2),
    .ad_data         (ad_in_data_2),
    .ad_credit       (ad_in_credit_2),
    .ad_src_ready    (ad_in_src_ready_2),
    .ad_dst_ready    (ad_in_dst_ready_2),
    .up              (ad_in_up[2]),
    .src_req_valid   (req_valid[6]),
    .src_req_output  (req_output[6]),
    .src_req_hop     (req_hop[6]),
    .src_req_words   (req_words[6]),
    .src_next_valid  (next_valid[6]),
    .src_next_output (next_output[6]),
    .src_next_hop    (next_hop[6]),
    .src_next_high   (next_high[6]),
    .src_next_words  (next_words[6]),
    .src_grant       (grant[6]),
    .src_valid       (source_valid[6]),
    .src_data        (source_data[6]),
    .src_last        (source_last[6]),
    .src_abort       (source_abort[6]),
    .src_ready       (source_ready[6])
  );

  tl_adapter_out u_adapter_out_2 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .enable       (all_cleared),
    .in_valid     (out_valid[6]),
    .in_data      (out_data[6]),
    .in_last      (out_last[6]),
    .in_abort     (out_abort[6]),
    .in_ready     (out_ready[6]),
    .room         (out_room[6]),
    .credits      (adapter_credits[6]),
    .ad_valid     (ad_out_valid_2),
    .ad_data      (ad_out_data_2),
    .ad_credit    (ad_out_credit_2),
    .ad_src_ready (ad_out_src_ready_2),
    .ad_dst_ready (ad_out_dst_ready_2),
    .up           (ad_out_up[2])
  );

  tl_adapter_in #(
    .INDEX (3'd7)
  ) u_adapter_in_3 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .enable          (all_cleared),
    .ad_valid        (ad_in_valid_3),
    .ad_data         (ad_in_data_3),
    .ad_credit       (ad_in_credit_3),
    .ad_src_ready    (ad_in_src_ready_3),
    .ad_dst_ready    (ad_in_dst_ready_3),
    .up              (ad_in_up[3]),
    .src_req_valid   (req_valid[7]),
    .src_req_output  (req_output[7]),
    .src_req_hop     (req_hop[7]),
    .src_req_words   (req_words[7]),
    .src_next_valid  (next_valid[7]),
    .src_next_output (next_output[7]),
    .src_next_hop    (next_hop[7]),
    .src_next_high   (next_high[7]),
    .src_next_words  (next_words[7]),
    .src_grant       (grant[7]),
    .src_valid       (source_valid[7]),
    .src_data        (source_data[7]),
    .src_last        (source_last[7]),
    .src_abort       (source_abort[7]),
    .src_ready       (source_ready[7])
  );

  tl_adapter_out u_adapter_out_3 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .enable       (all_cleared),
    .in_valid     (out_valid[7]),
    .in_data      (out_data[7]),
    .in_last      (out_last[7]),
    .in_abort     (out_abort[7]),
    .in_ready     (out_ready[7]),
    .room         (out_room[7]),
    .credits      (adapter_credits[7]),
    .ad_valid     (ad_out_valid_3),
    .ad_data      (ad_out_data_3),
    .ad_credit    (ad_out_credit_3),
    .ad_src_ready (ad_out_src_ready_3),
    .ad_dst_ready (ad_out_dst_ready_3),
    .up           (ad_out_up[3])
  );

  // switch
  tl_alloc u_alloc (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .src_req_valid     (req_valid),
    .src_req_output    (req_output),
    .src_req_hop       (req_hop),
    .src_req_words     (req_words),
    .src_next_valid    (next_valid),
    .src_next_output   (next_output),
    .src_next_hop      (next_hop),
    .src_next_high     (next_high),
    .src_next_words    (next_words),
    .src_grant         (grant),
    .src_blocked       (blocked),
    .src_valid         (source_valid),
    .src_last          (source_last),
    .src_abort         (source_abort),
    .out_room          (out_room),
    .out_credit_hop    (avail_hop),
    .out_credit_granted (avail_granted),
    .out_credit_spent  (avail_spent),
    .out_adapter_credits (adapter_credits),
    .out_charge        (charge),
    .out_charge_hop    (charge_hop),
    .out_charge_words  (charge_words),
    .out_end           (out_end),
    .lock_valid        (lock_valid),
    .lock_waiting      (lock_waiting),
    .lock_source       (lock_source)
  );

  tl_xbar u_xbar (
    .src_valid   (source_valid),
    .src_data    (source_data),
    .src_last    (source_last),
    .src_abort   (source_abort),
    .src_ready   (source_ready),
    .lock_valid   (lock_valid),
    .lock_waiting (lock_waiting),
    .lock_source  (lock_source),
    .out_end     (out_end),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_abort   (out_abort),
    .out_ready   (out_ready)
  );

  // registers
  tl_regs u_regs (
    .cfg_clk               (cfg_clock),
    .cfg_rst_n             (cfg_reset_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .lane_fec_enable       (fec_enable),
    .table_write_valid     (table_write_valid),
    .table_write_port      (table_write_port),
    .table_write_path      (table_write_path),
    .table_write_entry     (table_write_entry),
    .table_write_set_valid (table_write_set_valid),
    .table_write_done      (table_write_done),
    .lane_rx_ready         (rx_ready),
    .lane_tx_ready         (tx_ready),
    .port_aligned          (port_aligned),
    .credit_cleared        (all_cleared),
    .ad_in_up              (ad_in_up),
    .ad_out_up             (ad_out_up),
    .path_valid            (path_valid),
    .hec_error             (hec_error),
    .dropped               (dropped),
    .lane_corrected        (corrected),
    .lane_uncorrectable    (uncorrectable),
    .lane_overflow         (overflow)
  );

`ifndef SYNTHESIS
  // credit return without contention: the credit word freed by an ingress read (cycle 0) is at the
  // partition's transmit input of the port's even lane by cycle 8. A free is not followed when the
  // port's own packets, locks or other credit words fall between cycle -63 and cycle 8, or a partner's
  // word taken by tl_credit or the egress, a table write, another free, or an align or sync word of the
  // egress falls between cycle -2 and cycle 8.
  for (genvar p = 0; p < 4; p++) begin : g_credit_return
    logic       waiting;
    logic [4:0] age;
    logic [4:0] path;
    logic       seen;
    logic       lanes_down;
    logic       egress_word;
    logic       free_now;
    logic       other_credit;
    logic       port_busy;
    logic       link_busy;
    logic [1:0] link_recent;
    logic [5:0] quiet;

    assign lanes_down = !tx_ready[2*p] || !tx_ready[2*p+1];
    assign free_now = free_valid[p] && free_ready[p];
    assign other_credit = credit_valid[p] && !(waiting && credit_hop[p] == {6'd0, path});
    assign port_busy = out_valid[p] || lock_valid[p] || other_credit;
    assign egress_word = lane_tx_valid[2*p]
                         && (lane_tx_data[2*p][11:8] == TYPE_ALIGN || lane_tx_data[2*p][11:8] == TYPE_SYNC);
    assign link_busy = update_valid[p] || link_credit_valid[p] || alloc_valid[p] || egress_word;
    assign seen = lane_tx_valid[2*p] && lane_tx_data[2*p][11:8] == TYPE_CREDIT
                  && lane_tx_data[2*p][22:12] == {6'd0, path};

    always_ff @(posedge core_clock) begin
      if (!core_reset_n || lanes_down || port_busy)
        quiet <= '0;
      else if (quiet != '1)
        quiet <= quiet + 6'd1;
    end

    always_ff @(posedge core_clock) begin
      if (!core_reset_n)
        link_recent <= '0;
      else
        link_recent <= {link_recent[0], link_busy || free_now};
    end

    // One free is followed at a time, from its cycle 0. A transmit reset stops the lane's credits some
    // cycles before its ready flag falls, so a word missing at cycle 8 is reported at cycle 20, and
    // not at all if a lane of the port has gone down by then.
    always_ff @(posedge core_clock) begin
      if (!core_reset_n || lanes_down || (waiting && ((seen && age <= 5'd8) || age == 5'd20)))
        waiting <= 1'b0;
      else if (waiting && age <= 5'd8 && (port_busy || link_busy || free_now))
        waiting <= 1'b0;
      else if (!waiting && free_now && quiet == '1 && !port_busy && !link_busy && link_recent == '0)
        waiting <= 1'b1;
    end

    always_ff @(posedge core_clock) begin
      if (!waiting) begin
        age <= 5'd1;
        path <= free_path[p];
      end else begin
        age <= age + 5'd1;
      end
    end

    assert property (@(posedge core_clock) disable iff (!core_reset_n) !(waiting && age == 5'd20))
      else $error("port %0d: credit word of path %0d later than 8 cycles after its free", p, path);
  end
`endif

endmodule
