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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic rx_reset_n;
  logic tx_reset_n;
  logic core_reset_n;

  logic         fec_enable_core;
  logic         fec_enable_rx;

  logic         frame_slip;
  logic         lock_retry;
  logic         block_lock;
  logic         block_valid;
  logic [131:0] block_data;
  logic [3:0]   block_index;
  logic         block_held;

  logic         clear_valid;
  logic [131:0] clear_block;
  logic [3:0]   clear_index;
  logic         clear_held;

  logic         frame_lock;
  logic         corrected;
  logic         uncorrectable;
  logic         decoded_valid;
  logic [127:0] decoded_payload;
  logic         decoded_ctrl;

  logic         overflow;
  logic         rx_pointer_clear;
  logic         core_rx_linked;
  logic         core_tx_linked;

  logic         tx_read;
  logic [127:0] tx_payload;
  logic         tx_ctrl;
  logic         encoded_valid;
  logic [131:0] encoded_block;
  logic [3:0]   encoded_index;
  logic         scrambled_valid;
  logic [131:0] scrambled_block;

  // resets
  tl_reset_sync u_reset_sync_rx (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_reset_n)
  );

  tl_reset_sync u_reset_sync_tx (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_reset_n)
  );

  tl_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // control in
  always_ff @(posedge clk_core) begin
    fec_enable_core <= lane_fec_enable;
  end

  tl_sync u_sync_fec_enable (
    .clk (rx_clk),
    .d   (fec_enable_core),
    .q   (fec_enable_rx)
  );

  // receive
  tl_block_sync u_block_sync (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .phy_rx_data (phy_rx_data),
    .frame_slip  (frame_slip),
    .lock_retry  (lock_retry),
    .block_lock  (block_lock),
    .block_valid (block_valid),
    .block_data  (block_data),
    .block_index (block_index),
    .block_held  (block_held)
  );

  tl_descrambler u_descrambler (
    .clk       (rx_clk),
    .rst_n     (rx_reset_n),
    .in_valid  (block_valid),
    .in_block  (block_data),
    .in_index  (block_index),
    .in_held   (block_held),
    .out_valid (clear_valid),
    .out_block (clear_block),
    .out_index (clear_index),
    .out_held  (clear_held)
  );

  tl_fec_decoder u_fec_decoder (
    .clk           (rx_clk),
    .rst_n         (rx_reset_n),
    .scan_en       (scan_en),
    .fec_enable    (fec_enable_rx),
    .block_lock    (block_lock),
    .in_valid      (clear_valid),
    .in_block      (clear_block),
    .in_index      (clear_index),
    .in_held       (clear_held),
    .frame_slip    (frame_slip),
    .lock_retry    (lock_retry),
    .frame_lock    (frame_lock),
    .corrected     (corrected),
    .uncorrectable (uncorrectable),
    .out_valid     (decoded_valid),
    .out_payload   (decoded_payload),
    .out_ctrl      (decoded_ctrl)
  );

  tl_deskew_fifo u_deskew_fifo (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_reset_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .frame_lock       (frame_lock),
    .write_valid      (decoded_valid),
    .write_payload    (decoded_payload),
    .write_ctrl       (decoded_ctrl),
    .overflow         (overflow),
    .rx_pointer_clear (rx_pointer_clear),
    .core_linked      (core_rx_linked),
    .core_rx_written  (core_rx_written),
    .core_rx_read     (core_rx_read),
    .core_rx_valid    (core_rx_valid),
    .core_rx_first    (core_rx_first),
    .core_rx_ctrl     (core_rx_ctrl),
    .core_rx_data     (core_rx_data)
  );

  // receive status
  always_ff @(posedge clk_core) begin
    if (!core_reset_n)
      lane_rx_ready <= 1'b0;
    else
      lane_rx_ready <= core_rx_linked;
  end

  tl_pulse_sync u_pulse_sync_corrected (
    .source_clk         (rx_clk),
    .source_clear       (rx_pointer_clear),
    .source_pulse       (corrected),
    .destination_clk    (clk_core),
    .destination_rst_n  (core_reset_n),
    .destination_enable (core_rx_linked),
    .destination_pulse  (lane_corrected)
  );

  tl_pulse_sync u_pulse_sync_uncorrectable (
    .source_clk         (rx_clk),
    .source_clear       (rx_pointer_clear),
    .source_pulse       (uncorrectable),
    .destination_clk    (clk_core),
    .destination_rst_n  (core_reset_n),
    .destination_enable (core_rx_linked),
    .destination_pulse  (lane_uncorrectable)
  );

  tl_pulse_sync u_pulse_sync_overflow (
    .source_clk         (rx_clk),
    .source_clear       (rx_pointer_clear),
    .source_pulse       (overflow),
    .destination_clk    (clk_core),
    .destination_rst_n  (core_reset_n),
    .destination_enable (core_rx_linked),
    .destination_pulse  (lane_overflow)
  );

  // transmit
  tl_tx_fifo u_tx_fifo (
    .clk_core       (clk_core),
    .core_rst_n     (core_reset_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_reset_n),
    .scan_en        (scan_en),
    .core_tx_valid  (core_tx_valid),
    .core_tx_first  (core_tx_first),
    .core_tx_ctrl   (core_tx_ctrl),
    .core_tx_data   (core_tx_data),
    .core_tx_credit (core_tx_credit),
    .core_linked    (core_tx_linked),
    .read           (tx_read),
    .read_payload   (tx_payload),
    .read_ctrl      (tx_ctrl)
  );

  tl_fec_encoder u_fec_encoder (
    .clk        (tx_clk),
    .rst_n      (tx_reset_n),
    .scan_en    (scan_en),
    .read       (tx_read),
    .in_payload (tx_payload),
    .in_ctrl    (tx_ctrl),
    .out_valid  (encoded_valid),
    .out_block  (encoded_block),
    .out_index  (encoded_index)
  );

  tl_scrambler u_scrambler (
    .clk       (tx_clk),
    .rst_n     (tx_reset_n),
    .in_valid  (encoded_valid),
    .in_block  (encoded_block),
    .in_index  (encoded_index),
    .out_valid (scrambled_valid),
    .out_block (scrambled_block)
  );

  tl_tx_gearbox u_tx_gearbox (
    .clk         (tx_clk),
    .rst_n       (tx_reset_n),
    .in_valid    (scrambled_valid),
    .in_block    (scrambled_block),
    .phy_tx_data (phy_tx_data)
  );

  always_ff @(posedge clk_core) begin
    if (!core_reset_n)
      lane_tx_ready <= 1'b0;
    else
      lane_tx_ready <= core_tx_linked;
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
