module tl_scrambler
  import tl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [131:0] in_block,
  input  logic [3:0]   in_index,

  output logic         out_valid,
  output logic [131:0] out_block
);

  // the register restarts at every frame, so each block index has a fixed key
  function automatic logic [FRAME_BLOCKS-1:0][127:0] key_table();
    for (int b = 0; b < FRAME_BLOCKS; b++)
      key_table[b] = scrambler_key(b);
  endfunction

  localparam logic [FRAME_BLOCKS-1:0][127:0] KEYS = key_table();

  logic [127:0] key;

  always_comb begin
    key = '0;
    for (int b = 0; b < FRAME_BLOCKS; b++)
      if (in_index == 4'(b))
        key = KEYS[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      out_block <= {in_block[131:4] ^ key, in_block[3:0]};
  end

endmodule
