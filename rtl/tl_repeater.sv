module tl_repeater (
  input  logic        clk,

  input  logic        top_rx_read,
  output logic        top_rx_written,
  output logic        top_rx_valid,
  output logic        top_rx_first,
  output logic        top_rx_ctrl,
  output logic [31:0] top_rx_data,
  input  logic        top_tx_valid,
  input  logic        top_tx_first,
  input  logic        top_tx_ctrl,
  input  logic [31:0] top_tx_data,
  output logic        top_tx_credit,
  input  logic        top_fec_enable,
  output logic        top_rx_ready,
  output logic        top_tx_ready,
  output logic        top_corrected,
  output logic        top_uncorrectable,
  output logic        top_overflow,

  output logic        lane_rx_read,
  input  logic        lane_rx_written,
  input  logic        lane_rx_valid,
  input  logic        lane_rx_first,
  input  logic        lane_rx_ctrl,
  input  logic [31:0] lane_rx_data,
  output logic        lane_tx_valid,
  output logic        lane_tx_first,
  output logic        lane_tx_ctrl,
  output logic [31:0] lane_tx_data,
  input  logic        lane_tx_credit,
  output logic        lane_fec_enable,
  input  logic        lane_rx_ready,
  input  logic        lane_tx_ready,
  input  logic        lane_corrected,
  input  logic        lane_uncorrectable,
  input  logic        lane_overflow
);

  // no reset: both ends are held in reset for longer than the one stage takes to fill

  // toward the lane
  always_ff @(posedge clk) begin
    lane_rx_read <= top_rx_read;
    lane_tx_valid <= top_tx_valid;
    lane_tx_first <= top_tx_first;
    lane_tx_ctrl <= top_tx_ctrl;
    lane_tx_data <= top_tx_data;
    lane_fec_enable <= top_fec_enable;
  end

  // toward the top
  always_ff @(posedge clk) begin
    top_rx_written <= lane_rx_written;
    top_rx_valid <= lane_rx_valid;
    top_rx_first <= lane_rx_first;
    top_rx_ctrl <= lane_rx_ctrl;
    top_rx_data <= lane_rx_data;
    top_tx_credit <= lane_tx_credit;
    top_rx_ready <= lane_rx_ready;
    top_tx_ready <= lane_tx_ready;
    top_corrected <= lane_corrected;
    top_uncorrectable <= lane_uncorrectable;
    top_overflow <= lane_overflow;
  end

endmodule
