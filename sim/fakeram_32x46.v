module fakeram_32x46 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [4:0]  addr_in,
  input      [45:0] wd_in,
  output reg [45:0] rd_out
);

  reg [45:0] memory [0:31];

  // a write replaces the word, and read data is held while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
