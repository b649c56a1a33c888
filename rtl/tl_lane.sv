module tl_lane
  import tl_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        core_rst_n,
  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic                        tx_clk,
  input  logic                        tx_rst_n,

  input  logic [65:0]                 phy_rx_data,
  output logic [65:0]                 phy_tx_data,

  output logic                        core_rx_written,
  input  logic                        core_rx_read,
  output logic                        core_rx_valid,
  output logic                        core_rx_first,
  output logic                        core_rx_ctrl,
  output logic [31:0]                 core_rx_data,

  input  logic                        core_tx_valid,
  input  logic                        core_tx_first,
  input  logic                        core_tx_ctrl,
  input  logic [31:0]                 core_tx_data,
  output logic                        core_tx_credit,

  input  logic                        lane_fec_enable,
  output logic                        lane_rx_ready,
  output logic                        lane_tx_ready,
  output logic                        lane_corrected,
  output logic                        lane_uncorrectable,
  output logic                        lane_overflow,

  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

endmodule
