package usb4_tl_link_pkg;

  import tl_pkg::*;

  typedef struct {
    logic [131:0] raw;
    longint       cycle;
    realtime      stamp;
    longint       index;
  } line_block_t;

  typedef struct {
    logic         control;
    logic [127:0] payload;
    longint       cycle;
    realtime      stamp;
    longint       index;
    int           position;
  } lane_block_t;

  // key stream of one frame
  function automatic logic [127:0] frame_key(input int block);
    logic [57:0] state;
    logic [127:0] key;
    logic key_bit;
    state = '1;
    for (int b = 0; b <= block; b++) begin
      for (int i = 0; i < 128; i++) begin
        key_bit = state[57] ^ state[38];
        state = {state[56:0], key_bit};
        key[i] = key_bit;
      end
    end
    return key;
  endfunction

  function automatic logic [131:0] descramble(input logic [131:0] raw, input logic [127:0] key);
    return {raw[131:4] ^ key, raw[3:0]};
  endfunction

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  // {S2, S1, S0} of a descrambled frame
  function automatic logic [23:0] frame_syndromes(input logic [131:0] frame [FRAME_BLOCKS]);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] s2;
    logic [7:0] symbol;
    s0 = 8'h00;
    s1 = 8'h00;
    s2 = 8'h00;
    for (int i = 0; i < 198; i++) begin
      if (i < 192) begin
        symbol = frame[i / 16][8 * (i % 16) + 4 +: 8];
      end else begin
        for (int j = 0; j < 4; j++)
          symbol[2*j +: 2] = (i < 195) ? frame[4 * (i - 192) + j][1:0] : frame[4 * (i - 195) + j][3:2];
      end
      s0 = s0 ^ symbol;
      s1 = times_alpha(s1) ^ symbol;
      s2 = times_alpha(times_alpha(s2)) ^ symbol;
    end
    return {s2, s1, s0};
  endfunction

  function automatic logic sync_valid(input logic [131:0] raw);
    return raw[1:0] == SYNC_DATA || raw[1:0] == SYNC_CTRL;
  endfunction

  function automatic logic hec_ok(input logic [63:0] word);
    return hec(word) == word[7:0];
  endfunction

  function automatic logic [63:0] pair_word(input lane_block_t low, input lane_block_t high, input int i);
    return {high.payload[32*i +: 32], low.payload[32*i +: 32]};
  endfunction

  localparam logic [7:0] ALIGN_MARKER = 8'ha5;

  function automatic logic is_align_pair(input lane_block_t low, input lane_block_t high);
    logic [63:0] word;
    word = pair_word(low, high, 0);
    return low.control && high.control && word_type(word) == TYPE_ALIGN && word[63:56] == ALIGN_MARKER
           && hec_ok(word);
  endfunction

endpackage
