package tl_pkg;

  // lane partition
  localparam int DESKEW_DEPTH = 12;
  localparam int TX_DEPTH = 4;
  localparam int RX_READ_LATENCY = 3;
  localparam int LANE_SCAN_CHAINS = 6;

  // top
  localparam int LANES = 8;
  localparam int PORTS = 4;
  localparam int ADAPTERS = 4;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int PATHS = 32;
  localparam int ADAPTER_FIFO_DEPTH = 8;
  localparam int ALIGN_INTERVAL = 64;
  localparam int SYNC_INTERVAL = 64;
  localparam int MAX_PAYLOAD = 32;

  // word types
  localparam logic [3:0] TYPE_DATA = 4'd0;
  localparam logic [3:0] TYPE_IDLE = 4'd1;
  localparam logic [3:0] TYPE_CREDIT = 4'd2;
  localparam logic [3:0] TYPE_SYNC = 4'd3;
  localparam logic [3:0] TYPE_ABORT = 4'd4;
  localparam logic [3:0] TYPE_ALIGN = 4'd5;

  // sync field
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CTRL = 2'b10;

  // header fields
  function automatic logic [3:0] word_type(input logic [63:0] word);
    return word[11:8];
  endfunction

  function automatic logic [10:0] word_hop(input logic [63:0] word);
    return word[22:12];
  endfunction

  function automatic logic [5:0] word_length(input logic [63:0] word);
    return word[28:23];
  endfunction

  function automatic logic [2:0] word_select(input logic [63:0] word);
    return word[31:29];
  endfunction

  function automatic logic [11:0] word_total(input logic [63:0] word);
    return word[43:32];
  endfunction

  // crc-8 x^8 + x^2 + x + 1 over bits 63:32 and 28:8, msb first
  function automatic logic [7:0] hec(input logic [63:0] word);
    logic [52:0] message;
    logic [7:0] crc;
    message = {word[63:32], word[28:8]};
    crc = 8'h00;
    for (int i = 52; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_header(input logic [3:0] kind, input logic [10:0] hop,
                                              input logic [5:0] length, input logic [2:0] select,
                                              input logic [31:0] user);
    logic [63:0] word;
    word = {user, select, length, hop, kind, 8'h00};
    word[7:0] = hec(word);
    return word;
  endfunction

  // fec frame and scrambler
  localparam int FRAME_BLOCKS = 12;
  localparam logic [7:0] GF_POLY = 8'h1d;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < exponent % 255; i++)
      power = {power[6:0], 1'b0} ^ (power[7] ? GF_POLY : 8'h00);
    return power;
  endfunction

  // key stream of one block, payload bit 0 first
  function automatic logic [127:0] scrambler_key(input int block);
    logic [57:0] state;
    logic [127:0] key;
    state = '1;
    key = '0;
    for (int b = 0; b <= block; b++) begin
      for (int i = 0; i < 128; i++) begin
        key[i] = state[57] ^ state[38];
        state = {state[56:0], key[i]};
      end
    end
    return key;
  endfunction

endpackage
