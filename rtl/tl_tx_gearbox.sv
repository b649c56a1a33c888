module tl_tx_gearbox
  import tl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [131:0] in_block,

  output logic [65:0]  phy_tx_data
);

  logic running;
  logic second_due;

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (in_valid)
      running <= 1'b1;
  end

  always_ff @(posedge clk) begin
    second_due <= in_valid && rst_n;
  end

  // first half in the cycle after a block arrives, second half in the next. A reset lets the block on
  // the line end, and from then until the first block after it every half is a control sync field
  // with zeros: the block register holds a stale block that the receiver would otherwise take as data.
  always_ff @(posedge clk) begin
    if (in_valid && rst_n)
      phy_tx_data <= in_block[65:0];
    else if (second_due || (running && rst_n))
      phy_tx_data <= in_block[131:66];
    else
      phy_tx_data <= 66'(SYNC_CTRL);
  end

endmodule
