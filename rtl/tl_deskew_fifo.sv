module tl_deskew_fifo
  import tl_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         frame_lock,
  input  logic         write_valid,
  input  logic [127:0] write_payload,
  input  logic         write_ctrl,
  output logic         overflow,
  output logic         rx_pointer_clear,

  output logic         core_linked,
  output logic         core_rx_written,
  input  logic         core_rx_read,
  output logic         core_rx_valid,
  output logic         core_rx_first,
  output logic         core_rx_ctrl,
  output logic [31:0]  core_rx_data
);

  localparam int DEPTH = DESKEW_DEPTH;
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

  logic               rx_armed;
  logic               rx_linked;
  logic               core_up;
  logic               core_flush;

  pointer_t           write_pointer;
  pointer_t           write_gray;
  pointer_t           read_gray_sync;
  pointer_t           read_pointer_rx;
  logic               full;
  logic               attempt;
  logic               retry;
  logic               write;

  pointer_t           write_gray_sync;
  pointer_t           write_pointer_core;
  pointer_t           written_pointer;
  pointer_t           read_pointer;
  pointer_t           read_gray;
  logic               read_request;
  logic               read_start;
  logic [DEPTH-1:0]   read_select;
  logic [128:0]       read_buffer;
  logic [128:0]       read_entry;
  logic               emit;
  logic [1:0]         emit_word;

  logic [DEPTH-1:0]   entry_enable;
  logic [DEPTH-1:0]   entry_clock;
  logic [DEPTH-1:0][128:0] entry;

  // reset handshake, where a loss of lock acts as a receive reset and empties the fifo
  tl_link_lane u_link_rx (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .enable        (frame_lock),
    .core_up       (core_up),
    .armed         (rx_armed),
    .linked        (rx_linked),
    .pointer_clear (rx_pointer_clear)
  );

  tl_link_core u_link_core (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .lane_armed  (rx_armed),
    .lane_linked (rx_linked),
    .core_up     (core_up),
    .linked      (core_linked),
    .flush       (core_flush)
  );

  // write side
  tl_sync #(.WIDTH(POINTER_BITS)) u_sync_read_pointer (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign read_pointer_rx = from_gray(read_gray_sync);
  assign full = distance(write_pointer, read_pointer_rx) >= pointer_t'(DEPTH);
  assign attempt = (write_valid || retry) && rx_linked;
  assign write = attempt && !full;

  always_ff @(posedge rx_clk) begin
    if (rx_pointer_clear) begin
      write_pointer <= '0;
      write_gray <= to_gray('0);
    end else if (write) begin
      write_pointer <= increment(write_pointer);
      write_gray <= to_gray(increment(write_pointer));
    end
  end

  // a full fifo gets one more cycle, which blocks two cycles apart leave free,
  // before the block is dropped
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      retry <= 1'b0;
      overflow <= 1'b0;
    end else begin
      retry <= attempt && full && !retry;
      overflow <= attempt && full && retry;
    end
  end

  // storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [128:0] content;

    assign entry_enable[e] = write && address(write_pointer) == address_t'(e);

    tl_clock_gate u_clock_gate (
      .clk         (rx_clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gclk        (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e])
      content <= {write_ctrl, write_payload};

    assign entry[e] = content;
  end

  // read side
  tl_sync #(.WIDTH(POINTER_BITS)) u_sync_write_pointer (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_pointer_core = from_gray(write_gray_sync);

  // blocks become visible one a cycle
  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      core_rx_written <= 1'b0;
    else
      core_rx_written <= core_linked && written_pointer != write_pointer_core;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      read_request <= 1'b0;
    else
      read_request <= core_rx_read;
  end

  // the whole block is taken at once, so its entry is released at the start
  assign read_start = read_request && read_pointer != written_pointer;

  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      written_pointer <= write_pointer_core;
      read_pointer <= write_pointer_core;
      read_gray <= write_gray_sync;
    end else begin
      if (core_linked && written_pointer != write_pointer_core)
        written_pointer <= increment(written_pointer);
      if (read_start) begin
        read_pointer <= increment(read_pointer);
        read_gray <= to_gray(increment(read_pointer));
      end
    end
  end

  // one-hot copy of the read address, for a short path into the buffer
  always_ff @(posedge clk_core) begin
    if (core_flush)
      read_select <= DEPTH'(1) << address(write_pointer_core);
    else if (read_start)
      read_select <= DEPTH'(1) << address(increment(read_pointer));
  end

  always_comb begin
    read_entry = '0;
    for (int e = 0; e < DEPTH; e++)
      read_entry = read_entry | ({129{read_select[e]}} & entry[e]);
  end

  always_ff @(posedge clk_core) begin
    if (read_start)
      read_buffer <= read_entry;
  end

  // four words, the first three cycles after the request at the pin
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      emit <= 1'b0;
      emit_word <= '0;
    end else if (read_start) begin
      emit <= 1'b1;
      emit_word <= '0;
    end else if (emit) begin
      emit <= emit_word != 2'd3;
      emit_word <= emit_word + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_rx_valid <= 1'b0;
      core_rx_first <= 1'b0;
      core_rx_ctrl <= 1'b0;
    end else begin
      core_rx_valid <= emit;
      core_rx_first <= emit && emit_word == 2'd0;
      if (emit)
        core_rx_ctrl <= read_buffer[128];
    end
  end

  always_ff @(posedge clk_core) begin
    core_rx_data <= read_buffer[32 * emit_word +: 32];
  end

endmodule
