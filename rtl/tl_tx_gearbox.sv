module tl_tx_gearbox (
  input  logic         clk,

  input  logic         in_valid,
  input  logic [131:0] in_block,

  output logic [65:0]  phy_tx_data
);

  // first half in the cycle after a block arrives, second half in the next
  always_ff @(posedge clk) begin
    phy_tx_data <= in_valid ? in_block[65:0] : in_block[131:66];
  end

endmodule
