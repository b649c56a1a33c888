module tl_fec_decoder
  import tl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fec_enable,
  input  logic         block_lock,

  input  logic         in_valid,
  input  logic [131:0] in_block,
  input  logic [3:0]   in_index,
  input  logic         in_held,

  output logic         frame_slip,
  output logic         lock_retry,
  output logic         frame_lock,
  output logic         corrected,
  output logic         uncorrectable,

  output logic         out_valid,
  output logic [127:0] out_payload,
  output logic         out_ctrl
);

  localparam int LAST_BLOCK = FRAME_BLOCKS - 1;
  localparam int LAST_SYMBOL = 197;
  localparam int SEARCH_FRAMES = 2 * FRAME_BLOCKS;

  function automatic logic [255:0][7:0] log_table();
    logic [7:0] power;
    log_table = '0;
    power = 8'h01;
    for (int n = 0; n < 255; n++) begin
      log_table[power] = 8'(n);
      power = gf_mul(power, 8'h02);
    end
  endfunction

  localparam logic [255:0][7:0] LOG = log_table();

  function automatic logic [7:0] minus_mod_255(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[8] ? difference[7:0] - 8'd1 : difference[7:0];
  endfunction

  logic         keep_syndrome;
  logic         wait_now;
  logic         frame_start;
  logic         frame_last;
  logic         frame_active;
  logic         waiting;

  logic [2:0][7:0] block_term;
  logic [2:0][7:0] header_term;
  logic [2:0][7:0] syndrome_payload;
  logic [2:0][7:0] syndrome_header;
  logic            frame_done;

  logic [2:0][7:0] syndrome;
  logic [2:0][7:0] syndrome_log;
  logic [2:0]      syndrome_zero;
  logic            logs_valid;

  logic [7:0]   distance;
  logic [7:0]   distance_check;
  logic [7:0]   position;
  logic         judge_valid;
  logic         judge_clean;
  logic         judge_single;
  logic         judge_payload;
  logic         judge_sync;
  logic [3:0]   judge_block;
  logic [3:0]   judge_symbol;
  logic [1:0]   judge_sync_symbol;
  logic [7:0]   judge_value;
  logic [7:0]   error_value;

  logic [1:0]   good_frames;
  logic [1:0]   bad_frames;
  logic [4:0]   search_frames;
  logic         deliver;
  logic         deliver_now;
  logic         lock_lost;

  logic [FRAME_BLOCKS-1:0]       slot_enable;
  logic [FRAME_BLOCKS-1:0]       slot_clock;
  logic [FRAME_BLOCKS-1:0][129:0] slot;

  logic         read_running;
  logic [4:0]   read_count;
  logic         read_now;
  logic [3:0]   read_block;
  logic [129:0] slot_read;
  logic         raw_valid;
  logic [3:0]   raw_index;
  logic [129:0] raw;
  logic [127:0] payload_mask;
  logic [1:0]   sync_mask;
  logic [1:0]   sync_corrected;

  // frame boundaries
  assign wait_now = waiting && !in_held;
  assign frame_start = in_valid && in_index == 4'd0 && !wait_now;
  assign frame_last = in_valid && in_index == 4'(LAST_BLOCK) && frame_active && !in_held && !wait_now;
  assign keep_syndrome = !frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock) begin
      frame_active <= 1'b0;
      waiting <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (in_valid) begin
        if (frame_start)
          frame_active <= 1'b1;
        else if (frame_last || in_held || wait_now)
          frame_active <= 1'b0;
        if (in_held)
          waiting <= 1'b0;
      end
      if (frame_slip)
        waiting <= 1'b1;
      frame_done <= frame_last;
    end
  end

  // syndrome terms of one block
  // the exponents carry the factor alpha^(6j) of the six header symbols that end
  // the code word, so the payload sum needs no final multiply
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      block_term[j] = '0;
      for (int k = 0; k < 16; k++)
        block_term[j] = block_term[j] ^ gf_mul(in_block[4 + 8 * k +: 8], gf_pow(j * (21 - k)));
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      header_term[j] = '0;
      for (int b = 0; b < FRAME_BLOCKS; b++) begin
        if (in_index == 4'(b)) begin
          header_term[j] = gf_mul(8'({in_block[1:0]} << (2 * (b % 4))), gf_pow(j * (5 - b / 4)))
                         ^ gf_mul(8'({in_block[3:2]} << (2 * (b % 4))), gf_pow(j * (2 - b / 4)));
        end
      end
    end
  end

  // syndrome accumulation
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int j = 0; j < 3; j++) begin
        syndrome_payload[j] <= (keep_syndrome ? gf_mul(syndrome_payload[j], gf_pow(16 * j)) : 8'h00)
                             ^ block_term[j];
        syndrome_header[j] <= (keep_syndrome ? syndrome_header[j] : 8'h00) ^ header_term[j];
      end
    end
  end

  // logarithms
  always_comb begin
    for (int j = 0; j < 3; j++)
      syndrome[j] = syndrome_payload[j] ^ syndrome_header[j];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock)
      logs_valid <= 1'b0;
    else
      logs_valid <= frame_done;
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      for (int j = 0; j < 3; j++) begin
        syndrome_log[j] <= LOG[syndrome[j]];
        syndrome_zero[j] <= syndrome[j] == 8'h00;
      end
      error_value <= syndrome[0];
    end
  end

  // error position
  assign distance = minus_mod_255(syndrome_log[1], syndrome_log[0]);
  assign distance_check = minus_mod_255(syndrome_log[2], syndrome_log[1]);
  assign position = 8'(LAST_SYMBOL) - distance;

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock)
      judge_valid <= 1'b0;
    else
      judge_valid <= logs_valid;
  end

  always_ff @(posedge clk) begin
    if (logs_valid) begin
      judge_clean <= &syndrome_zero;
      // a single error in a check symbol leaves nothing to correct and counts as uncorrectable
      judge_single <= !(|syndrome_zero) && distance == distance_check && distance <= 8'(LAST_SYMBOL)
                      && distance >= 8'd3;
      judge_payload <= position < 8'd192;
      judge_sync <= position >= 8'd192;
      judge_block <= position[7:4];
      judge_symbol <= position[3:0];
      judge_sync_symbol <= position[1:0];
      judge_value <= error_value;
    end
  end

  // frame lock
  // a frame is delivered when lock is held before and after its judgement
  assign lock_lost = !judge_clean && !judge_single && bad_frames == 2'd3;
  assign deliver_now = frame_lock && !lock_lost;

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock) begin
      frame_lock <= 1'b0;
      good_frames <= '0;
      bad_frames <= '0;
      deliver <= 1'b0;
      frame_slip <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      search_frames <= '0;
      lock_retry <= 1'b0;
    end else begin
      frame_slip <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      lock_retry <= 1'b0;
      if (judge_valid) begin
        deliver <= deliver_now;
        search_frames <= '0;
        if (!frame_lock) begin
          frame_slip <= !judge_clean;
          // two passes over every block position without a clean frame
          if (!judge_clean && search_frames == 5'(SEARCH_FRAMES - 1))
            lock_retry <= 1'b1;
          else if (!judge_clean)
            search_frames <= search_frames + 5'd1;
          if (!judge_clean)
            good_frames <= '0;
          else if (good_frames == 2'd3)
            frame_lock <= 1'b1;
          else
            good_frames <= good_frames + 2'd1;
          bad_frames <= '0;
        end else begin
          corrected <= judge_single;
          uncorrectable <= !judge_clean && !judge_single;
          if (judge_clean || judge_single)
            bad_frames <= '0;
          else if (bad_frames == 2'd3)
            frame_lock <= 1'b0;
          else
            bad_frames <= bad_frames + 2'd1;
          good_frames <= '0;
        end
      end
    end
  end

  // frame buffer, one slot per block index
  always_comb begin
    for (int b = 0; b < FRAME_BLOCKS; b++)
      slot_enable[b] = in_valid && in_index == 4'(b);
  end

  for (genvar b = 0; b < FRAME_BLOCKS; b++) begin : g_slot
    tl_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_enable[b]),
      .test_enable (scan_en),
      .gclk        (slot_clock[b])
    );

    logic [129:0] content;

    always_ff @(posedge slot_clock[b])
      content <= {in_block[131:4], in_block[1:0]};

    assign slot[b] = content;
  end

  // read out, one block every other cycle
  // slot b is read in the cycle in which block b of the next frame can be written at the earliest
  assign read_now = logs_valid || (read_running && !read_count[0]);
  assign read_block = logs_valid ? 4'd0 : read_count[4:1];

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock) begin
      read_running <= 1'b0;
      read_count <= '0;
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= read_now;
      if (logs_valid) begin
        read_running <= 1'b1;
        read_count <= 5'd1;
      end else if (read_running) begin
        read_count <= read_count + 5'd1;
        if (read_count == 5'(2 * LAST_BLOCK))
          read_running <= 1'b0;
      end
    end
  end

  always_comb begin
    slot_read = '0;
    for (int b = 0; b < FRAME_BLOCKS; b++)
      if (read_block == 4'(b))
        slot_read = slot[b];
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      raw <= slot_read;
      raw_index <= read_block;
    end
  end

  // correction
  always_comb begin
    payload_mask = '0;
    sync_mask = '0;
    if (fec_enable && judge_single) begin
      if (judge_payload && raw_index == judge_block)
        payload_mask = 128'(judge_value) << (8 * judge_symbol);
      if (judge_sync && raw_index[3:2] == judge_sync_symbol)
        sync_mask = 2'(judge_value >> (2 * raw_index[1:0]));
    end
  end

  assign sync_corrected = raw[1:0] ^ sync_mask;

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock)
      out_valid <= 1'b0;
    else
      out_valid <= raw_valid && (judge_valid ? deliver_now : deliver);
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      out_payload <= raw[129:2] ^ payload_mask;
      out_ctrl <= sync_corrected == SYNC_CTRL;
    end
  end

endmodule
