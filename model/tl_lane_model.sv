package tl_lane_model;

  localparam int FRAME_BLOCKS = 12;
  localparam int FRAME_SYMBOLS = 198;
  localparam int MESSAGE_SYMBOLS = 195;
  localparam int PAYLOAD_SYMBOLS = 192;
  localparam int BLOCK_BITS = 132;
  localparam int BEAT_BITS = 66;
  localparam int FRAME_BITS = FRAME_BLOCKS * BLOCK_BITS;
  localparam int KEY_BITS = FRAME_BLOCKS * 128;

  localparam logic [7:0] FIELD_POLY = 8'h1d;
  localparam logic [7:0] ALPHA = 8'h02;

  typedef logic [131:0] block_t;
  typedef logic [7:0] symbol_t;
  typedef block_t frame_t [FRAME_BLOCKS];
  typedef symbol_t codeword_t [FRAME_SYMBOLS];

  typedef enum int {
    FRAME_CLEAN = 0,
    FRAME_SINGLE = 1,
    FRAME_UNCORRECTABLE = 2
  } frame_status_t;

  // field arithmetic
  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    symbol_t product;
    symbol_t term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ term;
      term = {term[6:0], 1'b0} ^ (term[7] ? FIELD_POLY : 8'h00);
    end
    return product;
  endfunction

  function automatic symbol_t gf_power(int exponent);
    symbol_t value;
    value = 8'h01;
    for (int i = 0; i < exponent % 255; i++)
      value = gf_mul(value, ALPHA);
    return value;
  endfunction

  function automatic int gf_log(symbol_t value);
    symbol_t power;
    power = 8'h01;
    for (int i = 0; i < 255; i++) begin
      if (power == value)
        return i;
      power = gf_mul(power, ALPHA);
    end
    return -1;
  endfunction

  // g(x) = (x + 1)(x + alpha)(x + alpha^2), returned as {g2, g1, g0} under x^3
  function automatic logic [23:0] generator();
    symbol_t g [4];
    symbol_t root;
    g[0] = 8'h01;
    g[1] = 8'h00;
    g[2] = 8'h00;
    g[3] = 8'h00;
    for (int r = 0; r < 3; r++) begin
      root = gf_power(r);
      for (int d = 3; d > 0; d--)
        g[d] = g[d-1] ^ gf_mul(g[d], root);
      g[0] = gf_mul(g[0], root);
    end
    return {g[2], g[1], g[0]};
  endfunction

  // one key stream serves every frame, because the register restarts at block 0
  function automatic logic [KEY_BITS-1:0] key_stream();
    logic [57:0] state;
    logic [KEY_BITS-1:0] key;
    logic key_bit;
    state = '1;
    for (int n = 0; n < KEY_BITS; n++) begin
      key_bit = state[57] ^ state[38];
      state = {state[56:0], key_bit};
      key[n] = key_bit;
    end
    return key;
  endfunction

  function automatic void scramble(inout frame_t frame);
    logic [KEY_BITS-1:0] key;
    key = key_stream();
    for (int b = 0; b < FRAME_BLOCKS; b++)
      frame[b][131:4] = frame[b][131:4] ^ key[128*b +: 128];
  endfunction

  // code word symbols of an unscrambled frame
  function automatic void frame_symbols(input frame_t plain, output codeword_t symbols);
    for (int b = 0; b < FRAME_BLOCKS; b++)
      for (int k = 0; k < 16; k++)
        symbols[16*b + k] = plain[b][8*k + 4 +: 8];
    for (int s = 0; s < 3; s++) begin
      for (int j = 0; j < 4; j++) begin
        symbols[192 + s][2*j +: 2] = plain[4*s + j][1:0];
        symbols[195 + s][2*j +: 2] = plain[4*s + j][3:2];
      end
    end
  endfunction

  function automatic logic [23:0] remainder(input codeword_t symbols);
    logic [23:0] g;
    symbol_t r2;
    symbol_t r1;
    symbol_t r0;
    symbol_t feedback;
    g = generator();
    r2 = 8'h00;
    r1 = 8'h00;
    r0 = 8'h00;
    for (int i = 0; i < MESSAGE_SYMBOLS; i++) begin
      feedback = symbols[i] ^ r2;
      r2 = r1 ^ gf_mul(feedback, g[23:16]);
      r1 = r0 ^ gf_mul(feedback, g[15:8]);
      r0 = gf_mul(feedback, g[7:0]);
    end
    return {r2, r1, r0};
  endfunction

  // {S2, S1, S0}
  function automatic logic [23:0] syndromes(input codeword_t symbols);
    symbol_t s [3];
    symbol_t root;
    for (int j = 0; j < 3; j++) begin
      root = gf_power(j);
      s[j] = 8'h00;
      for (int i = 0; i < FRAME_SYMBOLS; i++)
        s[j] = gf_mul(s[j], root) ^ symbols[i];
    end
    return {s[2], s[1], s[0]};
  endfunction

  function automatic logic [1:0] sync_field(logic control);
    return control ? 2'b10 : 2'b01;
  endfunction

  // line frame from payloads and block types
  function automatic void encode(input logic [127:0] payload [FRAME_BLOCKS],
                                 input logic control [FRAME_BLOCKS],
                                 output frame_t line);
    codeword_t symbols;
    logic [23:0] check;
    for (int b = 0; b < FRAME_BLOCKS; b++)
      line[b] = {payload[b], 2'b00, sync_field(control[b])};
    frame_symbols(line, symbols);
    check = remainder(symbols);
    for (int s = 0; s < 3; s++) begin
      symbol_t value;
      value = check[8*(2-s) +: 8];
      for (int j = 0; j < 4; j++)
        line[4*s + j][3:2] = value[2*j +: 2];
    end
    scramble(line);
  endfunction

  function automatic void add_error(inout frame_t frame, input int position, input symbol_t value);
    if (position < PAYLOAD_SYMBOLS) begin
      frame[position / 16][8*(position % 16) + 4 +: 8] ^= value;
    end else begin
      int s;
      s = (position - PAYLOAD_SYMBOLS) % 3;
      for (int j = 0; j < 4; j++) begin
        if (position < MESSAGE_SYMBOLS)
          frame[4*s + j][1:0] ^= value[2*j +: 2];
        else
          frame[4*s + j][3:2] ^= value[2*j +: 2];
      end
    end
  endfunction

  // receiver view of a line frame: descramble, classify, correct when enabled
  function automatic frame_status_t decode(input frame_t line, input logic enable,
                                           output frame_t plain, output int position);
    codeword_t symbols;
    logic [23:0] s;
    int distance;
    plain = line;
    scramble(plain);
    frame_symbols(plain, symbols);
    s = syndromes(symbols);
    position = -1;
    if (s == 24'h0)
      return FRAME_CLEAN;
    if (s[7:0] == 8'h00 || s[15:8] == 8'h00)
      return FRAME_UNCORRECTABLE;
    if (gf_mul(s[23:16], s[7:0]) != gf_mul(s[15:8], s[15:8]))
      return FRAME_UNCORRECTABLE;
    distance = (gf_log(s[15:8]) - gf_log(s[7:0]) + 255) % 255;
    if (distance >= FRAME_SYMBOLS)
      return FRAME_UNCORRECTABLE;
    position = FRAME_SYMBOLS - 1 - distance;
    if (position >= MESSAGE_SYMBOLS)
      return FRAME_UNCORRECTABLE;
    if (enable)
      add_error(plain, position, s[7:0]);
    return FRAME_SINGLE;
  endfunction

  function automatic logic frame_clean(input frame_t plain);
    codeword_t symbols;
    frame_symbols(plain, symbols);
    return syndromes(symbols) == 24'h0;
  endfunction

endpackage
