module tl_tx_fifo
  import tl_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         scan_en,

  input  logic         core_tx_valid,
  input  logic         core_tx_first,
  input  logic         core_tx_ctrl,
  input  logic [31:0]  core_tx_data,
  output logic         core_tx_credit,
  output logic         core_linked,

  input  logic         read,
  output logic [127:0] read_payload,
  output logic         read_ctrl
);

  localparam int DEPTH = TX_DEPTH;
  localparam int POINTER_BITS = $clog2(2 * DEPTH);
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int GRAY_OFFSET = (1 << (POINTER_BITS - 1)) - DEPTH;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [ADDRESS_BITS-1:0] address_t;

  // pointers count 0 to 2 * DEPTH - 1 and cross as the middle 2 * DEPTH codes
  // of a reflected Gray code, whose first and last codes differ in one bit
  function automatic pointer_t increment(input pointer_t pointer);
    return pointer == pointer_t'(2 * DEPTH - 1) ? '0 : pointer + pointer_t'(1);
  endfunction

  function automatic address_t address(input pointer_t pointer);
    return address_t'(pointer >= pointer_t'(DEPTH) ? pointer - pointer_t'(DEPTH) : pointer);
  endfunction

  function automatic pointer_t to_gray(input pointer_t pointer);
    pointer_t shifted;
    shifted = pointer + pointer_t'(GRAY_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary - pointer_t'(GRAY_OFFSET);
  endfunction

  function automatic pointer_t distance(input pointer_t ahead, input pointer_t behind);
    return ahead >= behind ? ahead - behind : ahead + pointer_t'(2 * DEPTH) - behind;
  endfunction

  function automatic pointer_t plus_depth(input pointer_t pointer);
    return pointer >= pointer_t'(DEPTH) ? pointer - pointer_t'(DEPTH) : pointer + pointer_t'(DEPTH);
  endfunction

  logic               core_up;
  logic               core_flush;
  logic               tx_armed;
  logic               tx_linked;
  logic               tx_pointer_clear;

  logic               in_valid;
  logic               in_first;
  logic               in_ctrl;
  logic [31:0]        in_data;
  logic [1:0]         word;
  logic [1:0]         word_next;
  logic               taking;
  logic               taking_now;
  logic               word_write;

  pointer_t           write_pointer;
  pointer_t           write_gray;
  pointer_t           read_gray_sync;
  pointer_t           read_pointer_core;
  pointer_t           credit_pointer;
  logic               full;

  pointer_t           write_gray_sync;
  pointer_t           write_pointer_tx;
  pointer_t           read_pointer;
  pointer_t           read_gray;
  logic               take;

  logic [DEPTH-1:0][3:0] word_enable;
  logic [DEPTH-1:0][3:0] word_clock;
  logic [DEPTH-1:0][127:0] entry_payload;
  logic [DEPTH-1:0]   entry_ctrl;

  // reset handshake
  tl_link_lane u_link_tx (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .enable        (1'b1),
    .core_up       (core_up),
    .armed         (tx_armed),
    .linked        (tx_linked),
    .pointer_clear (tx_pointer_clear)
  );

  tl_link_core u_link_core (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .lane_armed  (tx_armed),
    .lane_linked (tx_linked),
    .core_up     (core_up),
    .linked      (core_linked),
    .flush       (core_flush)
  );

  // core inputs
  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= core_tx_valid;
  end

  always_ff @(posedge clk_core) begin
    in_first <= core_tx_first;
    in_ctrl <= core_tx_ctrl;
    in_data <= core_tx_data;
  end

  // write side, one word a cycle
  tl_sync #(.WIDTH(POINTER_BITS)) u_sync_read_pointer (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign read_pointer_core = from_gray(read_gray_sync);
  assign full = distance(write_pointer, read_pointer_core) >= pointer_t'(DEPTH);
  assign word = in_first ? 2'd0 : word_next;
  assign taking_now = core_linked && (in_first ? !full : taking);
  assign word_write = in_valid && taking_now;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      word_next <= '0;
      taking <= 1'b0;
    end else if (in_valid) begin
      word_next <= word + 2'd1;
      taking <= taking_now;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      write_pointer <= read_pointer_core;
      write_gray <= read_gray_sync;
    end else if (word_write && word == 2'd3) begin
      write_pointer <= increment(write_pointer);
      write_gray <= to_gray(increment(write_pointer));
    end
  end

  // one credit for every entry freed, and one for each free entry at link up
  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      core_tx_credit <= 1'b0;
    else
      core_tx_credit <= core_linked && credit_pointer != plus_depth(read_pointer_core);
  end

  always_ff @(posedge clk_core) begin
    if (core_flush)
      credit_pointer <= read_pointer_core;
    else if (core_linked && credit_pointer != plus_depth(read_pointer_core))
      credit_pointer <= increment(credit_pointer);
  end

  // storage, one clock gate per word
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic [31:0] content;

      assign word_enable[e][w] = word_write && word == 2'(w) && address(write_pointer) == address_t'(e);

      tl_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (word_enable[e][w]),
        .test_enable (scan_en),
        .gclk        (word_clock[e][w])
      );

      always_ff @(posedge word_clock[e][w])
        content <= in_data;

      assign entry_payload[e][32 * w +: 32] = content;

      if (w == 0) begin : g_ctrl
        logic ctrl;

        always_ff @(posedge word_clock[e][w])
          ctrl <= in_ctrl;

        assign entry_ctrl[e] = ctrl;
      end
    end
  end

  // read side
  tl_sync #(.WIDTH(POINTER_BITS)) u_sync_write_pointer (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_pointer_tx = from_gray(write_gray_sync);
  assign take = read && tx_linked && read_pointer != write_pointer_tx;

  always_ff @(posedge tx_clk) begin
    if (tx_pointer_clear) begin
      read_pointer <= '0;
      read_gray <= to_gray('0);
    end else if (take) begin
      read_pointer <= increment(read_pointer);
      read_gray <= to_gray(increment(read_pointer));
    end
  end

  // an empty fifo sends a control block of zeros
  always_ff @(posedge tx_clk) begin
    if (read) begin
      read_payload <= take ? entry_payload[address(read_pointer)] : '0;
      read_ctrl <= take ? entry_ctrl[address(read_pointer)] : 1'b1;
    end
  end

endmodule
