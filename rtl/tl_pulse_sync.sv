module tl_pulse_sync (
  input  logic source_clk,
  input  logic source_clear,
  input  logic source_pulse,

  input  logic destination_clk,
  input  logic destination_rst_n,
  input  logic destination_enable,
  output logic destination_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  // cleared under the same rule as the fifo pointers, never while the
  // destination counts its edges
  always_ff @(posedge source_clk) begin
    if (source_clear)
      toggle <= 1'b0;
    else if (source_pulse)
      toggle <= !toggle;
  end

  tl_sync u_sync_toggle (
    .clk (destination_clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge destination_clk) begin
    toggle_seen <= toggle_sync;
  end

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n)
      destination_pulse <= 1'b0;
    else
      destination_pulse <= destination_enable && toggle_sync != toggle_seen;
  end

endmodule
