module tl_ingress
  import tl_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_header,
  input  logic         word_last,
  input  logic [4:0]   word_path,
  input  logic [7:0]   word_base,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   word_size,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         word_abort,
  input  logic [5:0]   word_abort_free,

  input  logic         path_reset_valid,
  input  logic [4:0]   path_reset_path,
  input  logic [7:0]   path_reset_base,

  output logic         region_request,
  output logic [4:0]   region_path,
  input  logic         region_grant,
  input  logic         region_valid,
  input  logic [7:0]   region_base,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   region_size,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  input  logic [127:0] ram_read_data,

  output logic         free_valid,
  output logic [4:0]   free_path,
  output logic [5:0]   free_count,
  input  logic         free_ready,

  output logic         src_req_valid,
  output logic [2:0]   src_req_output,
  output logic [10:0]  src_req_hop,
  output logic [5:0]   src_req_words,
  input  logic         src_grant,
  output logic         src_valid,
  output logic [63:0]  src_data,
  output logic         src_last,
  input  logic         src_ready,
  output logic         src_abort
);

  // the empty half of a half row holds an idle word, so the reader can tell it from a header
  localparam logic [63:0] FILLER = {52'd0, TYPE_IDLE, 8'd0};

  function automatic logic [7:0] step_row(input logic [7:0] row, input logic [7:0] base, input logic [7:0] last);
    return (row == last) ? base : row + 8'd1;
  endfunction

  // a discarded packet stays in its queue as a marker header that the reader skips
  function automatic logic [63:0] marker(input logic [5:0] rows, input logic [5:0] free);
    return {26'd0, free, 3'd0, rows, 11'd0, TYPE_ABORT, 8'd0};
  endfunction

  // per-path queue state

  logic [7:0]  tail_row [PATHS];
  logic        tail_high [PATHS];
  logic [7:0]  head_row [PATHS];
  logic        head_high [PATHS];
  logic [31:0] ready;

  // write side

  logic        write_active;
  logic        write_pending;
  logic [4:0]  write_path;
  logic [7:0]  write_base;
  logic [7:0]  write_last;
  logic [7:0]  write_row;
  logic        write_half;
  logic [63:0] write_stage;
  logic [7:0]  header_row;
  logic        header_high;
  logic        header_staged;
  logic [5:0]  write_rows;
  logic [63:0] header_partner;

  logic        header_in;
  logic        follow_same;
  logic [7:0]  write_next;
  logic [7:0]  start_row;

  assign header_in = word_valid && word_header;
  assign follow_same = write_pending && header_in && (word_path == write_path);
  assign write_next = step_row(write_row, write_base, write_last);
  assign start_row = tail_row[word_path];

  logic         row_write;
  logic [7:0]   row_address;
  logic [127:0] row_data;
  logic         commit;
  logic [7:0]   commit_row;
  logic         commit_high;

  always_comb begin
    row_write = 1'b0;
    row_address = write_row;
    row_data = {FILLER, write_stage};
    commit = 1'b0;
    commit_row = write_next;
    commit_high = 1'b0;
    if (write_pending) begin
      row_write = 1'b1;
      commit = 1'b1;
      if (follow_same) begin
        row_data = {word_data, write_stage};
        if (!word_last) begin
          commit_row = write_row;
          commit_high = 1'b1;
        end
      end
    end else if (word_valid && !word_header && write_active && write_half) begin
      row_write = 1'b1;
      row_data = {word_data, write_stage};
      commit = word_last;
    end else if (word_abort && write_active) begin
      row_write = 1'b1;
      commit = 1'b1;
      if (header_staged) begin
        row_data = {FILLER, marker(6'd1, word_abort_free)};
      end else begin
        row_address = header_row;
        commit_row = write_row;
        if (header_high)
          row_data = {marker(write_rows, word_abort_free), header_partner};
        else
          row_data = {64'd0, marker(write_rows, word_abort_free)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_pending <= 1'b0;
      write_half <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      if (header_in) begin
        write_active <= !word_last;
        if (follow_same) begin
          write_half <= 1'b0;
        end else begin
          write_half <= 1'b1;
          write_pending <= word_last;
        end
      end else if (word_valid && write_active) begin
        write_half <= !write_half;
        if (word_last) begin
          write_active <= 1'b0;
          write_pending <= !write_half;
        end
      end else if (word_abort && write_active) begin
        write_active <= 1'b0;
        write_half <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_in) begin
      write_path <= word_path;
      write_base <= word_base;
      write_last <= word_base + word_size[7:0] - 8'd1;
      if (follow_same) begin
        header_row <= write_row;
        header_high <= 1'b1;
        header_staged <= 1'b0;
        header_partner <= write_stage;
        write_row <= write_next;
        write_rows <= 6'd1;
      end else begin
        header_row <= start_row;
        header_high <= 1'b0;
        header_staged <= 1'b1;
        write_stage <= word_data;
        write_row <= start_row;
        write_rows <= 6'd0;
      end
    end else if (word_valid && write_active) begin
      if (write_half) begin
        write_row <= write_next;
        write_rows <= write_rows + 6'd1;
        header_staged <= 1'b0;
      end else begin
        write_stage <= word_data;
      end
    end
  end

  // read side

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_HEADER,
    READ_OFFER,
    READ_GRANT,
    READ_STREAM,
    READ_SKIP
  } read_state_t;

  read_state_t read_state;

  logic         path_active;
  logic         path_dropped;
  logic [4:0]   path;
  logic [7:0]   read_row;
  logic         read_high;
  logic [7:0]   fetch_row;

  logic         region_ok;
  logic         region_wait;
  logic         region_expect;
  logic [4:0]   region_expect_path;
  logic [7:0]   region_first;
  logic [7:0]   region_last;

  logic [1:0]   slot_valid;
  logic [7:0]   slot_row [2];
  logic [127:0] slot_data [2];
  logic         in_flight;
  logic [7:0]   in_flight_row;

  logic [5:0]   words_left;
  logic [4:0]   rows_left;
  logic         packet_first;
  logic         packet_freed;
  logic [5:0]   packet_free;
  logic         packet_to_adapter;
  logic [5:0]   skip_rows;

  logic         free_hold;
  logic [4:0]   hold_path;
  logic [5:0]   hold_count;

  logic         select_valid;
  logic [4:0]   select_path;

  // fetch

  logic         fetch_want;
  logic         read_fire;
  logic [1:0]   rows_held;

  assign rows_held = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(in_flight);

  always_comb begin
    fetch_want = 1'b0;
    if (path_active && region_ok && rows_held < 2'd2) begin
      if (read_state == READ_HEADER)
        fetch_want = !slot_valid[0] && !in_flight && ready[path] && !path_dropped;
      else if (read_state == READ_OFFER || read_state == READ_GRANT || read_state == READ_STREAM)
        fetch_want = rows_left != 5'd0;
    end
  end

  assign read_fire = fetch_want && !row_write;

  assign ram_enable = row_write || read_fire;
  assign ram_write = row_write;
  assign ram_address = row_write ? row_address : fetch_row;
  assign ram_write_data = row_data;

  // head word and its row

  logic [127:0] front_data;
  logic [63:0]  front_word;
  logic [63:0]  front_other;
  logic [5:0]   front_words;
  logic [4:0]   front_rows;

  assign front_data = slot_data[0];
  assign front_word = read_high ? front_data[127:64] : front_data[63:0];
  assign front_other = front_data[127:64];
  assign front_words = word_length(front_word) + 6'd1;
  assign front_rows = 5'(({5'd0, read_high} + front_words - 6'd1) >> 1);

  // rows of the packet already held beyond its header row, after an offer that was not granted
  logic [4:0] rows_beyond;

  assign rows_beyond = 5'(slot_valid[1]) + 5'(in_flight);

  logic header_ready;
  logic output_free;
  logic decode;
  logic decode_marker;

  assign output_free = !src_valid || (src_ready && src_last);
  assign header_ready = (read_state == READ_HEADER) && slot_valid[0] && !free_hold && !path_dropped;
  assign decode_marker = word_type(front_word) == TYPE_ABORT;
  assign decode = header_ready && (decode_marker ? region_ok : output_free);

  // stream

  logic        load_word;
  logic        last_load;
  logic [63:0] out_word;
  logic        pop;
  logic [7:0]  after_row;
  logic        after_high;

  logic       streaming;
  logic [5:0] stream_words;

  assign streaming = (read_state == READ_STREAM) || (read_state == READ_GRANT && src_grant);
  assign stream_words = (read_state == READ_GRANT) ? src_req_words : words_left;
  assign load_word = streaming && (stream_words != 6'd0) && slot_valid[0] && (!src_valid || src_ready);
  assign last_load = load_word && (stream_words == 6'd1);

  always_comb begin
    out_word = front_word;
    if (read_state == READ_GRANT || packet_first)
      out_word[31:29] = packet_to_adapter ? 3'(PORT) : 3'd0;
  end

  always_comb begin
    pop = 1'b0;
    after_row = read_row;
    after_high = read_high;
    if (load_word) begin
      if (read_high || (last_load && word_type(front_other) == TYPE_IDLE)) begin
        pop = 1'b1;
        after_row = step_row(read_row, region_first, region_last);
        after_high = 1'b0;
      end else begin
        after_high = 1'b1;
      end
    end
  end

  // marker skip

  logic [7:0] to_end;
  logic [7:0] skip_row;

  assign to_end = region_last - read_row;

  always_comb begin
    if ({2'd0, skip_rows} > to_end)
      skip_row = region_first + {2'd0, skip_rows} - to_end - 8'd1;
    else
      skip_row = read_row + {2'd0, skip_rows};
  end

  logic skip;

  assign skip = (read_state == READ_SKIP) && !free_hold;

  // frees

  logic       free_now;
  logic [5:0] free_now_count;

  always_comb begin
    free_now = 1'b0;
    free_now_count = packet_free;
    if (skip) begin
      free_now = 1'b1;
    end else if (!packet_freed) begin
      if (read_state == READ_GRANT && src_grant)
        free_now = (rows_left == 5'd0) || (read_fire && rows_left == 5'd1);
      else if (read_state == READ_STREAM)
        free_now = read_fire && rows_left == 5'd1;
    end
  end

  assign free_valid = free_hold || free_now;
  assign free_path = free_hold ? hold_path : path;
  assign free_count = free_hold ? hold_count : free_now_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_hold <= 1'b0;
    end else if (free_hold) begin
      if (free_ready)
        free_hold <= 1'b0;
    end else if (free_now && !free_ready) begin
      free_hold <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!free_hold) begin
      hold_path <= path;
      hold_count <= free_now_count;
    end
  end

  // path choice, round robin after the current path

  logic [31:0] later_ready;
  logic [31:0] choose_from;
  logic [31:0] chosen_bit;
  logic [4:0]  chosen_index;
  logic [4:0]  rotate_start;

  assign rotate_start = path + 5'd1;
  assign later_ready = ready & ~((32'd1 << rotate_start) - 32'd1);
  assign choose_from = (later_ready != 32'd0) ? later_ready : ready;
  assign chosen_bit = choose_from & (~choose_from + 32'd1);

  always_comb begin
    chosen_index = 5'd0;
    for (int i = 0; i < 32; i++)
      if (chosen_bit[i])
        chosen_index = chosen_index | 5'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= ready != 32'd0;
  end

  always_ff @(posedge clk) begin
    select_path <= chosen_index;
  end

  logic take_path;
  logic switch_path;

  assign take_path = (read_state == READ_IDLE) && select_valid && ready[select_path] && !path_reset_valid;
  assign switch_path = take_path && (!path_active || path_dropped || select_path != path);

  // reader state

  logic reset_current;
  logic leave_ready;
  logic others_ready;
  logic continue_path;

  assign others_ready = (ready & ~(32'd1 << path)) != 32'd0;
  assign continue_path = leave_ready && !others_ready && !path_dropped && !reset_current;

  assign reset_current = path_reset_valid && path_active && (path_reset_path == path);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      path_active <= 1'b0;
      path_dropped <= 1'b0;
      src_req_valid <= 1'b0;
    end else begin
      src_req_valid <= 1'b0;
      if (reset_current)
        path_dropped <= 1'b1;
      case (read_state)
        READ_IDLE: begin
          if (take_path) begin
            read_state <= READ_HEADER;
            path_active <= 1'b1;
            if (switch_path)
              path_dropped <= 1'b0;
          end else if (path_dropped) begin
            path_active <= 1'b0;
            path_dropped <= 1'b0;
          end
        end
        READ_HEADER: begin
          if (path_dropped)
            read_state <= READ_IDLE;
          else if (decode && decode_marker)
            read_state <= READ_SKIP;
          else if (decode) begin
            read_state <= READ_OFFER;
            src_req_valid <= 1'b1;
          end
        end
        READ_OFFER: begin
          read_state <= READ_GRANT;
        end
        READ_GRANT: begin
          if (!src_grant)
            read_state <= READ_IDLE;
          else if (last_load)
            read_state <= continue_path ? READ_HEADER : READ_IDLE;
          else
            read_state <= READ_STREAM;
        end
        READ_STREAM: begin
          if (last_load)
            read_state <= continue_path ? READ_HEADER : READ_IDLE;
        end
        READ_SKIP: begin
          if (skip)
            read_state <= READ_IDLE;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      src_req_output <= word_select(front_word);
      src_req_hop <= word_hop(front_word);
      src_req_words <= front_words;
      packet_to_adapter <= front_word[31];
      packet_free <= decode_marker ? front_word[37:32] : front_words;
      skip_rows <= word_length(front_word);
      rows_left <= front_rows - rows_beyond;
      packet_freed <= 1'b0;
    end else begin
      if (read_fire && rows_left != 5'd0)
        rows_left <= rows_left - 5'd1;
      if (free_now)
        packet_freed <= 1'b1;
    end
    if (read_state == READ_GRANT) begin
      words_left <= src_req_words - 6'(load_word);
      packet_first <= !load_word;
    end else if (load_word) begin
      words_left <= words_left - 6'd1;
      packet_first <= 1'b0;
    end
  end

  // position, fetch row and region of the current path

  always_ff @(posedge clk) begin
    if (!rst_n)
      path <= 5'd0;
    else if (switch_path)
      path <= select_path;
  end

  always_ff @(posedge clk) begin
    if (switch_path) begin
      read_row <= head_row[select_path];
      read_high <= head_high[select_path];
      fetch_row <= head_row[select_path];
    end else if (skip) begin
      read_row <= skip_row;
      read_high <= 1'b0;
      fetch_row <= skip_row;
    end else begin
      read_row <= after_row;
      read_high <= after_high;
      if (read_fire)
        fetch_row <= step_row(fetch_row, region_first, region_last);
    end
  end

  // region of the path the scheduler will take next is read ahead, so a switch rarely waits for it

  logic       next_valid;
  logic [4:0] next_path;
  logic [7:0] next_first;
  logic [7:0] next_last;
  logic       next_hit;
  logic       read_ahead;

  assign next_hit = next_valid && next_path == select_path;
  assign read_ahead = !region_wait && !region_expect && select_valid && select_path != path && !next_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_ok <= 1'b0;
      region_wait <= 1'b0;
      region_expect <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (region_valid) begin
        region_expect <= 1'b0;
        next_valid <= 1'b1;
      end
      if (region_grant) begin
        region_wait <= 1'b0;
        region_expect <= 1'b1;
      end
      if (region_valid && region_expect && region_expect_path == path && !switch_path)
        region_ok <= 1'b1;
      if (switch_path) begin
        region_ok <= next_hit;
        region_wait <= !next_hit;
      end
      if (path_reset_valid)
        next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (region_grant)
      region_expect_path <= region_path;
    if (region_valid) begin
      next_path <= region_expect_path;
      next_first <= region_base;
      next_last <= region_base + region_size[7:0] - 8'd1;
    end
    if (region_valid && region_expect_path == path && !switch_path) begin
      region_first <= region_base;
      region_last <= region_base + region_size[7:0] - 8'd1;
    end else if (switch_path) begin
      region_first <= next_first;
      region_last <= next_last;
    end
  end

  assign region_request = region_wait || read_ahead;
  assign region_path = region_wait ? path : select_path;

  // prefetch rows, kept equal to the buffer when a row is rewritten

  logic         flush;
  logic         push;
  logic [127:0] push_data;
  logic [127:0] hit_data [2];
  logic         keep_valid [2];
  logic [7:0]   keep_row [2];
  logic [127:0] keep_data [2];

  assign flush = switch_path || skip || (read_state == READ_IDLE && path_dropped);
  assign push = in_flight && !flush;
  assign push_data = (row_write && row_address == in_flight_row) ? row_data : ram_read_data;

  always_comb begin
    for (int i = 0; i < 2; i++)
      hit_data[i] = (row_write && row_address == slot_row[i]) ? row_data : slot_data[i];
    keep_valid[0] = pop ? slot_valid[1] : slot_valid[0];
    keep_row[0] = pop ? slot_row[1] : slot_row[0];
    keep_data[0] = pop ? hit_data[1] : hit_data[0];
    keep_valid[1] = pop ? 1'b0 : slot_valid[1];
    keep_row[1] = slot_row[1];
    keep_data[1] = hit_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      in_flight <= 1'b0;
    end else if (flush) begin
      slot_valid <= 2'b00;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_fire;
      slot_valid[0] <= keep_valid[0] || push;
      slot_valid[1] <= keep_valid[1] || (push && keep_valid[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire)
      in_flight_row <= fetch_row;
    if (push && !keep_valid[0]) begin
      slot_row[0] <= in_flight_row;
      slot_data[0] <= push_data;
    end else begin
      slot_row[0] <= keep_row[0];
      slot_data[0] <= keep_data[0];
    end
    if (push && keep_valid[0]) begin
      slot_row[1] <= in_flight_row;
      slot_data[1] <= push_data;
    end else begin
      slot_row[1] <= keep_row[1];
      slot_data[1] <= keep_data[1];
    end
  end

  // crossbar output word

  always_ff @(posedge clk) begin
    if (!rst_n)
      src_valid <= 1'b0;
    else if (load_word)
      src_valid <= 1'b1;
    else if (src_ready)
      src_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      src_data <= out_word;
      src_last <= last_load;
    end
  end

  assign src_abort = 1'b0;

  // queue pointers and ready flags

  logic       leave;
  logic [7:0] leave_row;
  logic       leave_high;

  always_comb begin
    leave = 1'b0;
    leave_row = after_row;
    leave_high = after_high;
    if (last_load) begin
      leave = 1'b1;
    end else if (skip) begin
      leave = 1'b1;
      leave_row = skip_row;
      leave_high = 1'b0;
    end
  end

  assign leave_ready = (leave_row != tail_row[path]) || (leave_high != tail_high[path]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 32'd0;
    end else begin
      if (leave && !path_dropped && !reset_current)
        ready[path] <= leave_ready;
      if (commit)
        ready[write_path] <= 1'b1;
      if (path_reset_valid)
        ready[path_reset_path] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_path && path_active && !path_dropped) begin
      head_row[path] <= read_row;
      head_high[path] <= read_high;
    end
    if (commit) begin
      tail_row[write_path] <= commit_row;
      tail_high[write_path] <= commit_high;
    end
    if (path_reset_valid) begin
      head_row[path_reset_path] <= path_reset_base;
      head_high[path_reset_path] <= 1'b0;
      tail_row[path_reset_path] <= path_reset_base;
      tail_high[path_reset_path] <= 1'b0;
    end
  end

endmodule
