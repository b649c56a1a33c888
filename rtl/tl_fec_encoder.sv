module tl_fec_encoder
  import tl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         read,
  input  logic [127:0] in_payload,
  input  logic         in_ctrl,

  output logic         out_valid,
  output logic [131:0] out_block,
  output logic [3:0]   out_index
);

  localparam int LAST_BLOCK = FRAME_BLOCKS - 1;

  typedef logic [2:0][7:0] remainder_t;

  // x^n mod g(x), for n = 0 to 21
  function automatic logic [21:0][2:0][7:0] remainder_table();
    logic [7:0] g2;
    logic [7:0] g1;
    logic [7:0] g0;
    logic [7:0] carry;
    remainder_t r;
    // g(x) = (x + 1)(x + alpha)(x + alpha^2) = x^3 + g2 x^2 + g1 x + g0
    g2 = 8'h01 ^ 8'h02 ^ 8'h04;
    g1 = gf_mul(8'h01, 8'h02) ^ gf_mul(8'h01, 8'h04) ^ gf_mul(8'h02, 8'h04);
    g0 = gf_mul(gf_mul(8'h01, 8'h02), 8'h04);
    r = '0;
    r[0] = 8'h01;
    for (int n = 0; n < 22; n++) begin
      remainder_table[n] = r;
      carry = r[2];
      r[2] = r[1] ^ gf_mul(carry, g2);
      r[1] = r[0] ^ gf_mul(carry, g1);
      r[0] = gf_mul(carry, g0);
    end
  endfunction

  localparam logic [21:0][2:0][7:0] REMAINDER = remainder_table();

  // check symbols of a frame of zero-payload control blocks, sent until the first frame is buffered
  function automatic remainder_t control_parity();
    remainder_t r;
    r = '0;
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < 3; t++)
        r[t] = r[t] ^ gf_mul({4{SYNC_CTRL}}, REMAINDER[5 - s][t]);
    return r;
  endfunction

  localparam remainder_t CONTROL_PARITY = control_parity();

  function automatic remainder_t times_symbol(input logic [7:0] symbol, input int exponent);
    remainder_t product;
    for (int t = 0; t < 3; t++)
      product[t] = gf_mul(symbol, REMAINDER[exponent][t]);
    return product;
  endfunction

  logic         phase;
  logic         absorb;
  logic [3:0]   index;
  logic         primed;
  logic [1:0]   in_sync;
  remainder_t   block_term;
  remainder_t   header_term;
  remainder_t   shifted;
  remainder_t   payload_next;
  remainder_t   header_next;
  remainder_t   payload_remainder;
  remainder_t   header_remainder;
  remainder_t   parity;
  logic [1:0]   check;
  logic [129:0] slot_read;

  logic [FRAME_BLOCKS-1:0]        slot_enable;
  logic [FRAME_BLOCKS-1:0]        slot_clock;
  logic [FRAME_BLOCKS-1:0][129:0] slot;

  // block timing, one block every other cycle
  assign absorb = !phase;
  assign read = phase;
  assign in_sync = in_ctrl ? SYNC_CTRL : SYNC_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b1;
      index <= '0;
      primed <= 1'b0;
    end else begin
      phase <= !phase;
      if (absorb) begin
        index <= index == 4'(LAST_BLOCK) ? '0 : index + 4'd1;
        if (index == 4'(LAST_BLOCK))
          primed <= 1'b1;
      end
    end
  end

  // check symbols, remainder of the frame times x^3 by g(x)
  always_comb begin
    block_term = '0;
    for (int k = 0; k < 16; k++)
      block_term = block_term ^ times_symbol(in_payload[8 * k +: 8], 21 - k);
    shifted = times_symbol(payload_remainder[2], 18)
            ^ times_symbol(payload_remainder[1], 17)
            ^ times_symbol(payload_remainder[0], 16);
    payload_next = (index == 4'd0 ? '0 : shifted) ^ block_term;
  end

  always_comb begin
    header_term = '0;
    for (int b = 0; b < FRAME_BLOCKS; b++)
      if (index == 4'(b))
        header_term = times_symbol(8'({in_sync} << (2 * (b % 4))), 5 - b / 4);
    header_next = (index == 4'd0 ? '0 : header_remainder) ^ header_term;
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      payload_remainder <= payload_next;
      header_remainder <= header_next;
      if (index == 4'(LAST_BLOCK))
        parity <= payload_next ^ header_next;
    end
  end

  // frame buffer, one slot per block index
  always_comb begin
    for (int b = 0; b < FRAME_BLOCKS; b++)
      slot_enable[b] = absorb && index == 4'(b);
  end

  for (genvar b = 0; b < FRAME_BLOCKS; b++) begin : g_slot
    logic [129:0] content;

    tl_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_enable[b]),
      .test_enable (scan_en),
      .gclk        (slot_clock[b])
    );

    always_ff @(posedge slot_clock[b])
      content <= {in_payload, in_sync};

    assign slot[b] = content;
  end

  // the previous frame leaves as this one fills, slot b read before it is written
  always_comb begin
    slot_read = '0;
    for (int b = 0; b < FRAME_BLOCKS; b++)
      if (index == 4'(b))
        slot_read = slot[b];
  end

  always_comb begin
    check = '0;
    for (int s = 0; s < 3; s++)
      if (index[3:2] == 2'(s))
        check = 2'((primed ? parity[2 - s] : CONTROL_PARITY[2 - s]) >> (2 * index[1:0]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= absorb;
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      out_block <= primed ? {slot_read[129:2], check, slot_read[1:0]} : {128'd0, check, SYNC_CTRL};
      out_index <= index;
    end
  end

endmodule
