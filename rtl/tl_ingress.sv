module tl_ingress
  import tl_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_header,
  input  logic         word_last,
  input  logic [4:0]   word_path,
  input  logic [7:0]   word_base,
  input  logic [7:0]   word_end,
  input  logic         word_abort,
  input  logic [4:0]   lookup_path,
  input  logic         refused,

  input  logic         path_reset_valid,
  input  logic [4:0]   path_reset_path,
  input  logic [7:0]   path_reset_base,

  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         free_valid,
  output logic [4:0]   free_path,
  output logic [5:0]   free_count,
  input  logic         free_ready,

  output logic         src_req_valid,
  output logic [2:0]   src_req_output,
  output logic [10:0]  src_req_hop,
  output logic [5:0]   src_req_words,
  input  logic         src_grant,
  input  logic         src_blocked,
  output logic         src_valid,
  output logic [63:0]  src_data,
  output logic         src_last,
  input  logic         src_ready,
  output logic         src_abort
);

  // the region ends before end_row; the compare with end_row - 1 runs beside the increment
  function automatic logic [7:0] step_row(input logic [7:0] row, input logic [7:0] base, input logic [7:0] end_row);
    return (row == end_row - 8'd1) ? base : row + 8'd1;
  endfunction

  // per-path queues; head and tail are rows, ready marks a path with a packet at its head, and a
  // fresh path starts its next packet at the region base instead of its tail
  logic [7:0]       head [PATHS];
  logic [7:0]       tail [PATHS];
  logic [PATHS-1:0] ready;
  logic [PATHS-1:0] fresh;

  // write side: every packet starts a row of its own, the header alone with its region in the high half.
  // The header row is written a cycle late, when tl_credit has checked the packet against the path's
  // free room, and a refused packet writes nothing at all. The half row of a one-word payload that
  // arrives in that cycle waits a cycle in turn.

  logic        write_active;
  logic [4:0]  write_path;
  logic [7:0]  write_row;
  logic [7:0]  write_base;
  logic [7:0]  write_end;
  logic        write_half;
  logic [63:0] write_stage;

  logic       header_in;
  logic       payload_in;
  logic       start_fresh;
  logic [7:0] start_tail;
  logic [7:0] start_row;
  logic [7:0] write_next;

  assign header_in = word_valid && word_header;
  assign payload_in = word_valid && !word_header && write_active;
  assign start_row = start_fresh ? word_base : start_tail;
  assign write_next = step_row(write_row, write_base, write_end);

  logic header_due;
  logic header_only;
  logic half_due;
  logic write_refused;
  logic refused_now;
  logic half_in;

  assign refused_now = header_due ? refused : write_refused;
  assign half_in = payload_in && word_last && !write_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_due <= 1'b0;
      half_due <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      header_due <= header_in;
      half_due <= half_in && header_due;
      write_refused <= refused_now;
    end
  end

  always_ff @(posedge clk) begin
    if (header_in)
      header_only <= word_last;
  end

  logic         row_write;
  logic         row_slot;
  logic [7:0]   row_address;
  logic [127:0] row_data;
  logic         commit;
  logic [4:0]   commit_path;
  logic [7:0]   commit_row;

  // the slot is kept for the header row whether or not it is refused, so that the late answer only
  // reaches the buffer's write enable and not the read side
  assign row_slot = header_due || half_due || (payload_in && write_half) || (half_in && !header_due);
  assign row_write = row_slot && !refused_now;
  assign row_address = write_row;
  assign row_data[127:80] = word_data[63:16];
  assign row_data[79:64] = header_due ? {write_end, write_base} : word_data[15:0];
  assign row_data[63:0] = (header_due || half_due || (payload_in && write_half)) ? write_stage : word_data;

  assign commit = !refused_now
                  && ((header_due && header_only) || half_due || (payload_in && word_last && !header_due));
  assign commit_path = write_path;
  assign commit_row = write_next;

  // the tail of the path being looked up is read a cycle ahead of its header
  always_ff @(posedge clk) begin
    if (path_reset_valid && path_reset_path == lookup_path) begin
      start_fresh <= 1'b1;
    end else if (commit && commit_path == lookup_path) begin
      start_fresh <= 1'b0;
      start_tail <= commit_row;
    end else begin
      start_fresh <= fresh[lookup_path];
      start_tail <= tail[lookup_path];
    end
  end

  logic reset_write;

  assign reset_write = path_reset_valid && path_reset_path == write_path;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_active <= 1'b0;
    else if (header_in)
      write_active <= !word_last;
    else if (word_abort || reset_write || (payload_in && word_last))
      write_active <= 1'b0;
  end

  // a commit in the cycle of the next header moves the tail that the header read a cycle before
  always_ff @(posedge clk) begin
    if (header_in) begin
      write_path <= word_path;
      write_base <= word_base;
      write_end <= word_end;
      write_row <= (commit && commit_path == word_path) ? commit_row : start_row;
      write_half <= 1'b0;
    end else begin
      if (payload_in)
        write_half <= !write_half;
      if (header_due || (payload_in && write_half))
        write_row <= write_next;
    end
  end

  logic stage_clock;

  tl_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (header_in || (payload_in && !write_half)),
    .test_enable (test_enable),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    write_stage <= word_data;
  end

  // packet records, oldest first: fetched from the buffer, requested, granted, then retired with a free

  logic [1:0]  record_valid;
  logic [1:0][4:0]  record_path;
  logic [1:0]  record_decoded;
  logic [1:0][5:0]  record_words;
  logic [1:0][2:0]  record_output;
  logic [1:0][10:0] record_hop;
  logic [1:0]  record_granted;
  logic [1:0]  record_fetched;
  logic [1:0][7:0]  record_after;
  logic [1:0]  record_more;
  logic [1:0]  record_stale;
  logic        youngest;
  logic        oldest;
  logic        retire;

  assign youngest = record_valid[1];
  assign oldest = record_granted[0];

  // row prefetch

  logic [1:0]   slot_valid;
  logic [127:0] slot_front;
  logic [127:0] slot_back;
  logic         in_flight;
  logic [7:0]   in_flight_row;
  logic         room;

  assign room = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(in_flight) < 2'd2;

  // fetch of the youngest record

  logic       fetch_active;
  logic       fetch_header;
  logic [4:0] fetch_path;
  logic [7:0] fetch_row;
  logic [4:0] fetch_rows;
  logic [7:0] fetch_base;
  logic [7:0] fetch_end;
  logic       fetch_follow;
  logic       fetch_more;
  logic       check_valid;
  logic       check_more;

  logic        header_back;
  logic [5:0]  back_length;
  logic [7:0]  back_base;
  logic [7:0]  back_end;
  logic [7:0]  back_next;
  logic [4:0]  rows_now;
  logic [7:0]  row_now;
  logic [7:0]  base_now;
  logic [7:0]  end_now;
  logic [7:0]  row_after;

  logic flush;
  logic drop;

  assign header_back = fetch_active && fetch_header && !flush;
  assign back_length = word_length(ram_read_data[63:0]);
  assign back_base = ram_read_data[71:64];
  assign back_end = ram_read_data[79:72];
  assign back_next = step_row(in_flight_row, back_base, back_end);
  assign rows_now = header_back ? 5'((back_length + 6'd1) >> 1) : fetch_rows;
  assign row_now = header_back ? back_next : fetch_row;
  assign base_now = header_back ? back_base : fetch_base;
  assign end_now = header_back ? back_end : fetch_end;
  assign row_after = step_row(row_now, base_now, end_now);

  // next packet: another path in turn, else the following packet of the path just fetched

  logic             candidate_valid;
  logic [4:0]       candidate_path;
  logic [4:0]       pointer;
  logic             candidate_ok;
  logic             follow_ok;
  logic             record_free;
  logic             fetch_idle;
  logic             payload_want;
  logic             start_want;
  logic [4:0]       start_path;
  logic [7:0]       start_address;
  logic             read_free;
  logic             payload_fire;
  logic             read_fire;
  logic             start;

  assign candidate_ok = candidate_valid && ready[candidate_path]
                        && !(record_valid[0] && record_path[0] == candidate_path)
                        && !(record_valid[1] && record_path[1] == candidate_path);
  assign follow_ok = fetch_follow && (check_valid ? check_more : fetch_more);
  assign record_free = !record_valid[1];
  assign fetch_idle = !fetch_active || (header_back && rows_now == 5'd0);
  assign payload_want = fetch_active && !(fetch_header && !header_back) && rows_now != 5'd0;
  assign start_want = fetch_idle && record_free && (candidate_ok || (!fetch_active && follow_ok));
  assign start_path = candidate_ok ? candidate_path : fetch_path;
  assign start_address = candidate_ok ? head[candidate_path] : fetch_row;

  assign read_free = !row_slot && room && !flush;
  assign payload_fire = payload_want && read_free;
  assign start = start_want && !payload_want && read_free;
  assign read_fire = payload_fire || start;

  assign ram_enable = row_write || read_fire;
  assign ram_write = row_write;
  assign ram_address = row_slot ? row_address : (payload_want ? row_now : start_address);
  assign ram_write_data = row_data;

  // a packet is fetched when its last row is read; a one-word packet when its header row comes back

  logic       complete;
  logic [7:0] complete_after;

  assign complete = (header_back && rows_now == 5'd0) || (payload_fire && rows_now == 5'd1);
  assign complete_after = (header_back && rows_now == 5'd0) ? back_next : row_after;

  // whether the path has another packet after the one just fetched: compared with the tail in the
  // next cycle, off the buffer's read path, and kept up by later commits

  logic       check_index;
  logic [4:0] check_path;
  logic [7:0] check_after;
  logic       commit_check;

  assign commit_check = commit && commit_path == check_path;
  assign check_more = check_after != tail[check_path] || commit_check;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= complete && !flush;
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      check_path <= fetch_path;
      check_after <= complete_after;
      check_index <= youngest && !retire && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid)
      fetch_more <= check_more;
    else if (commit && commit_path == fetch_path)
      fetch_more <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_header <= 1'b0;
      fetch_follow <= 1'b0;
    end else if (flush) begin
      fetch_active <= 1'b0;
      fetch_header <= 1'b0;
      fetch_follow <= 1'b0;
    end else begin
      if (start) begin
        fetch_active <= 1'b1;
        fetch_header <= 1'b1;
        fetch_follow <= 1'b0;
      end else if (complete) begin
        fetch_active <= 1'b0;
        fetch_header <= 1'b0;
        fetch_follow <= !record_stale[youngest];
      end else if (read_fire || header_back) begin
        fetch_header <= 1'b0;
      end
      if (path_reset_valid && path_reset_path == (start ? start_path : fetch_path))
        fetch_follow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_path <= start_path;
    end else begin
      if (header_back) begin
        fetch_base <= back_base;
        fetch_end <= back_end;
      end
      if (complete) begin
        fetch_row <= complete_after;
        fetch_rows <= 5'd0;
      end else if (payload_fire) begin
        fetch_row <= row_after;
        fetch_rows <= rows_now - 5'd1;
      end else if (header_back) begin
        fetch_row <= back_next;
        fetch_rows <= rows_now;
      end
    end
  end

  // crossbar request: the oldest record not yet granted, once its header is known. The allocator
  // may grant it once the current packet's last word is offered, and a second grant then waits for
  // that word to move. The request stays up until it is granted or refused for credit. The allocator
  // grants this input nothing in the cycle after a refusal, in which the request may be given up.
  // A refused record with a younger record of another path behind it is dropped alone and its words
  // are discarded from the prefetch, so the younger packet is requested at once. Otherwise every
  // record not granted is flushed, but only when another path is waiting.

  logic [1:0] open_packets;
  logic last_moves;
  logic denied;
  logic discard;
  logic stale_waiting;
  logic stale_flush;

  assign last_moves = src_valid && src_ready && src_last;
  assign denied = src_blocked;
  assign drop = denied && record_valid[1] && !record_granted[0] && record_path[1] != record_path[0] && !discard;

  // A record of a reset path stops requesting; once no grant can follow and the prefetch holds no word of
  // a granted packet, as after a refusal, it is flushed with the records behind it.
  assign stale_waiting = record_valid[oldest] && !record_granted[oldest] && record_stale[oldest];
  assign stale_flush = stale_waiting && !src_req_valid && !src_grant && !denied
                       && (open_packets == 2'd0 || (open_packets == 2'd1 && src_valid && src_last));
  assign flush = (denied && candidate_valid && !drop) || stale_flush;

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_packets <= 2'd0;
    else
      open_packets <= open_packets + 2'(src_grant) - 2'(last_moves);
  end

  // record updates, then retirement or a drop, allocation and the flush of records not granted

  logic [1:0]  next_valid;
  logic [1:0][4:0]  next_path;
  logic [1:0]  next_decoded;
  logic [1:0][5:0]  next_words;
  logic [1:0][2:0]  next_output;
  logic [1:0][10:0] next_hop;
  logic [1:0]  next_granted;
  logic [1:0]  next_fetched;
  logic [1:0][7:0]  next_after;
  logic [1:0]  next_more;
  logic [1:0]  next_stale;
  logic        retire_stale;
  logic        slot;

  assign retire_stale = record_stale[0];
  assign retire = record_valid[0] && (record_granted[0] || src_grant) && record_fetched[0] && !path_reset_valid
                  && (retire_stale || !free_valid || free_ready);

  always_comb begin
    next_valid = record_valid;
    next_path = record_path;
    next_decoded = record_decoded;
    next_words = record_words;
    next_output = record_output;
    next_hop = record_hop;
    next_granted = record_granted;
    next_fetched = record_fetched;
    next_after = record_after;
    next_more = record_more;
    next_stale = record_stale;

    if (header_back) begin
      next_decoded[youngest] = 1'b1;
      next_words[youngest] = back_length + 6'd1;
      next_output[youngest] = word_select(ram_read_data[63:0]);
      next_hop[youngest] = word_hop(ram_read_data[63:0]);
    end
    if (complete) begin
      next_fetched[youngest] = 1'b1;
      next_after[youngest] = complete_after;
    end
    if (check_valid)
      next_more[check_index] = check_more;
    for (int i = 0; i < 2; i++)
      if (commit && record_path[i] == commit_path)
        next_more[i] = 1'b1;
    if (src_grant)
      next_granted[oldest] = 1'b1;
    for (int i = 0; i < 2; i++)
      if (path_reset_valid && record_path[i] == path_reset_path)
        next_stale[i] = 1'b1;

    if (retire || drop) begin
      next_valid = {1'b0, next_valid[1]};
      next_path[0] = next_path[1];
      next_decoded = {1'b0, next_decoded[1]};
      next_words[0] = next_words[1];
      next_output[0] = next_output[1];
      next_hop[0] = next_hop[1];
      next_granted = {1'b0, next_granted[1]};
      next_fetched = {1'b0, next_fetched[1]};
      next_after[0] = next_after[1];
      next_more = {1'b0, next_more[1]};
      next_stale = {1'b0, next_stale[1]};
    end

    slot = next_valid[0];
    if (start) begin
      next_valid[slot] = 1'b1;
      next_path[slot] = start_path;
      next_decoded[slot] = 1'b0;
      next_granted[slot] = 1'b0;
      next_fetched[slot] = 1'b0;
      next_stale[slot] = 1'b0;
    end

    if (flush)
      next_valid = next_valid & next_granted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_valid <= 2'b00;
    else
      record_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    record_path <= next_path;
    record_decoded <= next_decoded;
    record_words <= next_words;
    record_output <= next_output;
    record_hop <= next_hop;
    record_granted <= next_granted;
    record_fetched <= next_fetched;
    record_after <= next_after;
    record_more <= next_more;
    record_stale <= next_stale;
  end

  // request register, loaded from the next state of the records

  logic       request_index;
  logic       request_exists;

  assign request_index = next_valid[0] && next_granted[0];
  assign request_exists = next_valid[request_index] && next_decoded[request_index] && !next_granted[request_index]
                          && !next_stale[request_index];

  always_ff @(posedge clk) begin
    if (!rst_n)
      src_req_valid <= 1'b0;
    else
      src_req_valid <= request_exists && !flush;
  end

  always_ff @(posedge clk) begin
    src_req_output <= next_output[request_index];
    src_req_hop <= next_hop[request_index];
    src_req_words <= next_words[request_index];
  end

  // candidate path, round robin after the last path started

  logic [PATHS-1:0] busy_paths;
  logic [PATHS-1:0] open_paths;
  logic [PATHS-1:0] later_paths;
  logic [4:0]       chosen_index;

  // lowest set bit, found by a tree of pairs because a 32-bit carry chain here is too slow
  function automatic logic [4:0] first_path(input logic [PATHS-1:0] paths);
    logic [PATHS-1:0]      any;
    logic [PATHS-1:0][4:0] index;
    any = paths;
    index = '0;
    for (int level = 0; level < 5; level++)
      for (int i = 0; i < (PATHS >> (level + 1)); i++) begin
        index[i] = any[2 * i] ? index[2 * i] : (index[2 * i + 1] | 5'(1 << level));
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    return index[0];
  endfunction

  always_comb begin
    busy_paths = '0;
    for (int i = 0; i < 2; i++)
      if (record_valid[i])
        busy_paths[record_path[i]] = 1'b1;
  end

  assign open_paths = ready & ~busy_paths;
  assign later_paths = open_paths & ~((PATHS'(2) << pointer) - PATHS'(1));
  assign chosen_index = (later_paths != '0) ? first_path(later_paths) : first_path(open_paths);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      pointer <= 5'd0;
    end else begin
      candidate_valid <= open_paths != '0;
      if (start)
        pointer <= start_path;
      else if (flush || drop)
        pointer <= record_path[oldest];
    end
  end

  always_ff @(posedge clk) begin
    candidate_path <= chosen_index;
  end

  // prefetch rows

  logic         load_ready;
  logic         advance;
  logic         load;
  logic         pop;
  logic         push;
  logic         keep_valid;
  logic [5:0]   load_left;
  logic         load_high;
  logic [127:0] front;
  logic [63:0]  front_word;
  logic         front_header;
  logic         front_last;

  assign load_ready = !src_valid || src_ready;
  assign advance = slot_valid[0] && !flush && !drop && (discard || load_ready);
  assign load = advance && !discard;
  assign front = slot_front;
  assign front_header = load_left == 6'd0;
  assign front_word = load_high ? front[127:64] : front[63:0];
  assign front_last = front_header ? word_length(front[63:0]) == 6'd0 : load_left == 6'd1;
  assign pop = advance && (front_header || load_high || load_left == 6'd1);
  assign push = in_flight && !flush;
  assign keep_valid = pop ? slot_valid[1] : slot_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      in_flight <= 1'b0;
    end else if (flush) begin
      slot_valid <= 2'b00;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_fire;
      slot_valid[0] <= keep_valid || push;
      slot_valid[1] <= (!pop && slot_valid[1]) || (push && keep_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire)
      in_flight_row <= ram_address;
  end

  logic front_clock;
  logic back_clock;

  tl_clock_gate u_front_gate (
    .clk         (clk),
    .enable      ((push && !keep_valid) || pop),
    .test_enable (test_enable),
    .gclk        (front_clock)
  );

  tl_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (push && keep_valid),
    .test_enable (test_enable),
    .gclk        (back_clock)
  );

  always_ff @(posedge front_clock) begin
    slot_front <= (push && !keep_valid) ? ram_read_data : slot_back;
  end

  always_ff @(posedge back_clock) begin
    slot_back <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_left <= 6'd0;
      load_high <= 1'b0;
    end else if (flush) begin
      load_left <= 6'd0;
      load_high <= 1'b0;
    end else if (advance) begin
      if (front_header) begin
        load_left <= word_length(front[63:0]);
        load_high <= 1'b0;
      end else begin
        load_left <= load_left - 6'd1;
        load_high <= !load_high && load_left != 6'd1;
      end
    end
  end

  // words of a dropped record still in the prefetch; its header may already be on the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      discard <= 1'b0;
    else if (drop)
      discard <= load_left != 6'd0 || !(open_packets == 2'd0 && src_valid);
    else if (advance && front_last)
      discard <= 1'b0;
  end

  // crossbar word; the select field of a header to an adapter carries the port

  always_ff @(posedge clk) begin
    if (!rst_n)
      src_valid <= 1'b0;
    else if ((flush || drop) && open_packets == 2'd0)
      src_valid <= 1'b0;
    else if (load)
      src_valid <= 1'b1;
    else if (src_ready)
      src_valid <= 1'b0;
  end

  logic word_clock;

  tl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_ready && slot_valid[0] && !discard),
    .test_enable (test_enable),
    .gclk        (word_clock)
  );

  always_ff @(posedge word_clock) begin
    src_data[63:32] <= front_word[63:32];
    src_data[31:29] <= front_header ? (front_word[31] ? 3'(PORT) : 3'd0) : front_word[31:29];
    src_data[28:0] <= front_word[28:0];
    src_last <= front_last;
  end

  assign src_abort = 1'b0;

  // frees

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else if (retire && !retire_stale)
      free_valid <= 1'b1;
    else if (free_ready)
      free_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      free_path <= record_path[0];
      free_count <= record_words[0];
    end
  end

  // queue pointers and ready flags; a commit in the cycle a path empties keeps it ready

  logic retire_update;
  logic retire_empty;

  assign retire_update = retire && !retire_stale;
  assign retire_empty = (check_valid && !check_index) ? !check_more : !record_more[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      if (retire_update && retire_empty)
        ready[record_path[0]] <= 1'b0;
      if (commit)
        ready[commit_path] <= 1'b1;
      if (path_reset_valid)
        ready[path_reset_path] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      if (commit)
        fresh[commit_path] <= 1'b0;
      if (path_reset_valid)
        fresh[path_reset_path] <= 1'b1;
    end
  end

  // one gate per entry; a path reset and a retirement never write in one cycle
  logic [7:0] head_write;

  assign head_write = path_reset_valid ? path_reset_base : record_after[0];

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic head_clock;
    logic tail_clock;

    tl_clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((path_reset_valid && path_reset_path == 5'(p)) || (retire_update && record_path[0] == 5'(p))),
      .test_enable (test_enable),
      .gclk        (head_clock)
    );

    tl_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (commit && commit_path == 5'(p)),
      .test_enable (test_enable),
      .gclk        (tail_clock)
    );

    logic [7:0] head_row;
    logic [7:0] tail_row;

    always_ff @(posedge head_clock) begin
      head_row <= head_write;
    end

    always_ff @(posedge tail_clock) begin
      tail_row <= commit_row;
    end

    assign head[p] = head_row;
    assign tail[p] = tail_row;
  end

endmodule
