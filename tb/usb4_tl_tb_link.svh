  // restarts of paths, partners and lanes, each run as a task of its own (make check-link-restart)

  // restart_region_receiver
  localparam int REGION_ROWS = 33;
  localparam int REGION_LONG_PACKETS = 71;
  localparam int REGION_SHORT_PACKETS = 40;
  localparam int REGION_DRAIN_CYCLES = 2125;
  localparam int REGION_HOLD_CYCLES = 4250;

  bit watching;
  bit watch_sent [logic [31:0]];
  bit watch_delivered [logic [31:0]];

  // packets of port 0's HopID 1 whose headers leave on the link from a given cycle, and those that
  // adapter 0 receives
  task automatic watch_path_one(input longint from);
    longint seen;
    watching = 1;
    watch_sent.delete();
    watch_delivered.delete();
    seen = last_delivery_cycle[0];
    while (watching) begin
      @(posedge clk_core);
      foreach (lane_cycle[user])
        if (lane_cycle[user] >= from && tl_router_model::packets.exists(user) &&
            word_select(tl_router_model::packets[user].header) == 3'd0 &&
            word_hop(tl_router_model::packets[user].header) == 11'd1)
          watch_sent[user] = 1;
      if (last_delivery_cycle[0] != seen) begin
        seen = last_delivery_cycle[0];
        watch_delivered[last_delivered_user[0]] = 1;
      end
    end
  endtask

  // A path of port 0 is restarted at its receiver while its sender keeps sending. The valid write's
  // credit word of 33 meets the sender's spent total of about 2,400 words, which the modulo arithmetic
  // of the Interface turns into a window of about 1,700, and both adapter outputs take no word for
  // 4 us after the write. The packets that the other path holds in its own
  // rows must come out whole, and no word may leave the block that no source sent.
  task automatic run_restart_region_receiver();
    path_entry_t entry;
    path_entry_t closed;
    logic [31:0] errors_before;
    logic [31:0] errors_valid;
    logic [31:0] errors_after;
    logic [31:0] held [$];
    longint      spent;
    longint      valid_cycle;
    int          window;
    int          held_left;
    int          dropped;

    bring_up();
    entry = make_entry(4, 33, 0, REGION_ROWS);
    program_path(0, 1, entry);
    program_path(0, 2, make_entry(5, 34, REGION_ROWS, REGION_ROWS));
    adapters_up();
    while (out_given[1] < ADAPTER_BUFFER)
      @(posedge clk_core);
    out_blocked[1] = 1;
    register_read(8'(ADDRESS_PORT_ERRORS), errors_before);

    // adapter 1 spends its 40 credits, then three packets of path 2 stay in their rows
    for (int k = 0; k < 4; k++)
      manual[3].push_back(request(0, 2, 9));
    wait_cycles(1500);
    check(words_out[1] == 40, $sformatf("restart_region_receiver: adapter 1 took %0d words, expected its 40 credits",
                                        words_out[1]));
    for (int k = 0; k < 3; k++) begin
      held.push_back({2'd3, 30'(serial[3] + k)});
      manual[3].push_back(request(0, 2, 8));
    end

    // path 1 busy: whole packets, then 16-word packets as its credit allows
    for (int k = 0; k < REGION_LONG_PACKETS; k++)
      manual[2].push_back(request(0, 1, MAX_PAYLOAD));
    for (int k = 0; k < REGION_SHORT_PACKETS; k++)
      manual[2].push_back(request(0, 1, 15));
    while (manual[2].size() > REGION_SHORT_PACKETS - 4)
      @(posedge clk_core);
    wait_cycles(300);

    // invalid write, with path 1's source paused and adapter 0 blocked until the hold ends
    out_blocked[0] = 1;
    pause_left[2] = 1000000;
    foreach (tl_router_model::packets[user])
      if (int'(word_select(tl_router_model::packets[user].header)) == 0 &&
          int'(word_hop(tl_router_model::packets[user].header)) == 1)
        set_lossy(user);
    adapter_lossy[2] = 1;
    closed = entry;
    closed.valid = 1'b0;
    program_path(0, 1, closed);
    wait_cycles(REGION_DRAIN_CYCLES);

    // valid write with the same entry; the sender's totals were never cleared
    spent = link_words[0][1];
    window = int'((REGION_ROWS - spent + CREDIT_MODULUS) % CREDIT_MODULUS);
    register_read(8'(ADDRESS_PORT_ERRORS), errors_valid);
    program_path(0, 1, entry);
    valid_cycle = core_cycle;
    pause_left[2] = 0;
    fork
      watch_path_one(valid_cycle);
    join_none
    wait_cycles(REGION_HOLD_CYCLES);
    $display("restart_region_receiver: spent total %0d at the valid write, window %0d, %0d words of HopID 1 sent into %0d rows in the hold",
             spent, window, words_abs[0][1], REGION_ROWS);

    // the held packets of path 2 come out whole once adapter 1 takes words again
    out_blocked[0] = 0;
    out_blocked[1] = 0;
    manual[2].delete();
    drain(6000);
    held_left = 0;
    foreach (held[k])
      if (tl_router_model::packets.exists(held[k]))
        held_left++;
    check(held_left == 0, $sformatf("restart_region_receiver: %0d of path 2's %0d held packets not delivered", held_left,
                                    held.size()));
    register_read(8'(ADDRESS_PORT_ERRORS), errors_after);
    watching = 0;
    dropped = 0;
    foreach (watch_sent[user])
      if (!watch_delivered.exists(user))
        dropped++;
    $display("restart_region_receiver: PORT_ERRORS_0 %h before, %h at the valid write, %h after, adapter 2 and 3 took %0d words",
             errors_before, errors_valid, errors_after, words_out[2] + words_out[3]);
    $display("restart_region_receiver: %0d packets of HopID 1 on the link after the valid write, %0d of them not delivered",
             watch_sent.size(), dropped);
    check(16'(errors_after[31:16] - errors_valid[31:16]) == 16'(dropped),
          $sformatf("restart_region_receiver: %0d drops counted after the valid write for %0d packets of path 1 not delivered",
                    16'(errors_after[31:16] - errors_valid[31:16]), dropped));
    check(words_out[2] + words_out[3] == 0,
          $sformatf("restart_region_receiver: adapters 2 and 3, which no path of port 0 uses, took %0d words",
                    words_out[2] + words_out[3]));
  endtask

  // restart_region_partner
  localparam int RESTART_FILL_PAIRS = 61;
  localparam int RESTART_BURST_PAIR = RESTART_FILL_PAIRS + 3 * ALIGN_INTERVAL + 2;
  localparam int RESTART_BURST_PACKETS = 31;
  localparam int RESTART_PAIRS = RESTART_FILL_PAIRS + 44 * ALIGN_INTERVAL;
  localparam int RESTART_FLOW = 310000;
  localparam int RESTART_SLOW_CYCLES = 6000;

  logic [31:0] restart_users [$];

  // The partner's stream from its core reset: 400 ns of zero payload control blocks, then align pairs
  // every 64 pairs from sequence 0, idle control pairs and one credit sync in a control pair for a
  // HopID other than 1. Its sender restarted at zero and took the port's old granted total as credit,
  // so it sends 31 packets of 16 words on HopID 1 back to back, 496 words for a region of 33 rows.
  function automatic void build_restart_partner(input int p);
    logic [63:0] idle;
    logic [63:0] words [$];
    int          left [$];
    packet_t     expected;
    logic [31:0] user;
    int          align_number;
    idle = make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0);
    play_control.delete();
    play_words.delete();
    restart_users.delete();
    for (int k = 0; k < RESTART_BURST_PACKETS; k++) begin
      user = 32'h7100_0000 + 32'(k);
      restart_users.push_back(user);
      words.push_back(make_header(TYPE_DATA, 11'd1, 6'd15, 3'd0, user));
      left.push_back(15);
      for (int j = 0; j < 15; j++) begin
        words.push_back(payload_word(user, j));
        left.push_back(14 - j);
      end
      expected.user = user;
      expected.source = 4;
      expected.destination = 0;
      expected.header = make_header(TYPE_DATA, 11'd1, 6'd15, 3'd0, user);
      expected.expected_header = make_header(TYPE_DATA, 11'd33, 6'd15, 3'(p), user);
      expected.length = 15;
      expected.flow = RESTART_FLOW;
      expected.sent_cycle = core_cycle;
      expected.lossy = 1;
      expected.complete = 0;
      expect_packet(expected);
    end

    align_number = 0;
    for (int k = 0; k < RESTART_PAIRS; k++) begin
      if (k < RESTART_FILL_PAIRS) begin
        play_pair(1, 64'd0, 64'd0, 64'd0, 64'd0);
      end else if ((k - RESTART_FILL_PAIRS) % ALIGN_INTERVAL == 0) begin
        play_pair(1, make_header(TYPE_ALIGN, 11'd0, 6'd0, 3'd0,
                                 {ALIGN_MARKER, 10'd0, 6'(k >= RESTART_BURST_PAIR && words.size() > 0 ? left[0] + 1 : 1),
                                  8'(align_number)}), idle, idle, idle);
        align_number++;
      end else if (k == RESTART_FILL_PAIRS + 2) begin
        play_pair(1, make_header(TYPE_SYNC, 11'd8, 6'd0, 3'd0, 32'd0), idle, idle, idle);
      end else if (k >= RESTART_BURST_PAIR && words.size() > 0) begin
        play_pair(0, words[0], words[1], words[2], words[3]);
        repeat (4) begin
          void'(words.pop_front());
          void'(left.pop_front());
        end
      end else begin
        play_pair(1, idle, idle, idle, idle);
      end
    end
    build_played_lanes(p);
  endfunction

  // The partner on port 0 resets its core while three packets of path 1 wait in their rows for
  // ad_out_0, which is down, and then sends as the port's old granted total allows. ad_out_0 comes up
  // when the partner is up and takes one word every 350 cycles, so the region does not drain while the
  // burst arrives, and at full rate after it. The packets that path 1 held must then come out whole,
  // before the paths from the partner are restarted in the Interface's order. Path 2's packets held
  // in its own rows must come out whole too, and every word at the adapters must be one that a source
  // sent.
  task automatic run_restart_region_partner();
    int          low;
    int          high;
    path_entry_t entry;
    path_entry_t closed;
    logic [31:0] held [$];
    logic [31:0] waiting [$];
    logic [31:0] status;
    int          held_left;
    int          waiting_left;
    longint      words_before;
    int          granted;
    longint      wait_limit;
    logic [31:0] errors_before;
    logic [31:0] errors;
    int          burst_delivered;
    bit          slow;

    low = 0;
    high = 1;
    bring_up();
    entry = make_entry(4, 33, 0, REGION_ROWS);
    program_path(0, 1, entry);
    program_path(0, 2, make_entry(5, 34, REGION_ROWS, REGION_ROWS));
    adapters_up();
    while (out_given[1] < ADAPTER_BUFFER)
      @(posedge clk_core);
    out_blocked[1] = 1;

    // adapter 1 spends its 40 credits, then three packets of path 2 stay in their rows
    for (int k = 0; k < 4; k++)
      manual[3].push_back(request(0, 2, 9));
    for (int k = 0; k < 3; k++) begin
      held.push_back({2'd3, 30'(serial[3] + 4 + k)});
      manual[3].push_back(request(0, 2, 8));
    end

    // 40 whole packets of path 1, then three of 9 words held while ad_out_0 is down
    for (int k = 0; k < 40; k++)
      manual[2].push_back(request(0, 1, MAX_PAYLOAD));
    wait_limit = core_cycle + 60000;
    while (words_out[0] < 40 * MAX_PACKET && core_cycle < wait_limit)
      @(posedge clk_core);
    check(words_out[0] == 40 * MAX_PACKET, $sformatf("restart_region_partner: adapter 0 took %0d words of path 1's 40 packets",
                                                     words_out[0]));
    wait_cycles(200);
    out_enable[0] = 0;
    for (int k = 0; k < 3; k++) begin
      waiting.push_back({2'd2, 30'(serial[2] + k)});
      manual[2].push_back(request(0, 1, 8));
    end
    wait_cycles(1500);
    granted = link_granted[0][1];

    // the partner's core reset and restart, played in place of the loopback
    build_restart_partner(0);
    while (!(frame_lock[low] && frame_position[low] == FRAME_BLOCKS / 2))
      @(posedge clk_core);
    play_start[low] = -1;
    play_start[high] = -1;
    play_armed[low] = 1;
    play_armed[high] = 1;
    while (play_start[low] < 0 || play_start[high] < 0)
      @(posedge clk_core);
    mark_disturbed(4'h1);
    sync_exact[0] = 0;
    register_read(8'(ADDRESS_PORT_ERRORS), errors_before);
    fork
      watch_path_one(core_cycle);
    join_none
    while (popped[low] < play_start[low] + 2 * (RESTART_FILL_PAIRS + 2 * ALIGN_INTERVAL))
      @(posedge clk_core);
    register_read(ADDRESS_STATUS, status);
    check(status[16], $sformatf("restart_region_partner: port 0 not aligned to the partner after its reset, STATUS %h", status));

    // ad_out_0 up, one credit every 350 cycles
    out_blocked[0] = 1;
    out_enable[0] = 1;
    words_before = words_out[0];
    slow = 1;
    fork
      while (slow) begin
        wait_cycles(349);
        out_blocked[0] = 0;
        @(posedge clk_core);
        out_blocked[0] = slow;
      end
    join_none

    // the burst, then the connection manager's steps 1 to 4 at this end
    while (popped[low] < play_start[low] + 2 * (RESTART_BURST_PAIR + 2 * ALIGN_INTERVAL))
      @(posedge clk_core);
    wait_cycles(RESTART_SLOW_CYCLES);
    slow = 0;
    out_blocked[0] = 0;
    wait_cycles(3000);
    register_read(8'(ADDRESS_PORT_ERRORS), errors);
    watching = 0;
    burst_delivered = 0;
    foreach (restart_users[k])
      if (watch_delivered.exists(restart_users[k]))
        burst_delivered++;
    $display("restart_region_partner: PORT_ERRORS_0 %h before the partner's reset, %h after its burst, %0d of its %0d packets delivered",
             errors_before, errors, burst_delivered, RESTART_BURST_PACKETS);
    check(16'(errors[31:16] - errors_before[31:16]) == 16'(RESTART_BURST_PACKETS - burst_delivered),
          $sformatf("restart_region_partner: %0d drops counted for %0d packets of the partner not delivered",
                    16'(errors[31:16] - errors_before[31:16]), RESTART_BURST_PACKETS - burst_delivered));
    waiting_left = 0;
    foreach (waiting[k])
      if (tl_router_model::packets.exists(waiting[k]))
        waiting_left++;
    check(waiting_left == 0, $sformatf("restart_region_partner: %0d of the %0d packets that path 1 held through the partner's reset not delivered, adapter 0 took %0d words since",
                                       waiting_left, waiting.size(), words_out[0] - words_before));
    closed = entry;
    closed.valid = 1'b0;
    program_path(0, 1, closed);
    foreach (restart_users[k])
      set_lossy(restart_users[k]);
    wait_cycles(REGION_DRAIN_CYCLES);
    program_path(0, 1, entry);
    out_blocked[1] = 0;
    drain(4000);
    check(play_armed[low], "restart_region_partner: the partner's stream ended before the drain");
    held_left = 0;
    foreach (held[k])
      if (tl_router_model::packets.exists(held[k]))
        held_left++;
    $display("restart_region_partner: granted total %0d for HopID 1 before the partner's reset, %0d words of HopID 1 sent by the partner into %0d rows, %0d of path 2's %0d held packets lost, adapters 2 and 3 took %0d words",
             granted, 16 * RESTART_BURST_PACKETS, REGION_ROWS, held_left, held.size(), words_out[2] + words_out[3]);
    check(held_left == 0, $sformatf("restart_region_partner: %0d of path 2's %0d held packets not delivered", held_left,
                                    held.size()));
    check(words_out[2] + words_out[3] == 0,
          $sformatf("restart_region_partner: adapters 2 and 3, which no path of port 0 uses, took %0d words",
                    words_out[2] + words_out[3]));
  endtask

  // partner_sync_between_packets
  localparam int QUIET_HOP = 9;
  localparam int QUIET_CREDITS = 64;
  localparam int QUIET_INTERVALS = 16;
  localparam int QUIET_PACKETS = 10;
  localparam int FIRST_PACKET_MARGIN = 320;

  // The partner sends control block pairs for its align words alone. Its idle time is data block pairs
  // of idle words, its credit words ride in the align pairs and in data pairs, and its syncs, one in
  // every 64 pairs with the HopIDs in turn, go in data pairs. The align words give position 1.
  function automatic void build_quiet_partner(input int p);
    logic [63:0] idle;
    logic [63:0] credit;
    logic [63:0] align;
    logic [63:0] sync;
    int          turn;
    idle = make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0);
    credit = make_header(TYPE_CREDIT, 11'(QUIET_HOP), 6'd0, 3'd0, 32'(QUIET_CREDITS));
    play_control.delete();
    play_words.delete();
    turn = 0;
    for (int k = 0; k < QUIET_INTERVALS * ALIGN_INTERVAL; k++) begin
      if (k % ALIGN_INTERVAL == 0) begin
        align = make_header(TYPE_ALIGN, 11'd0, 6'd0, 3'd0, {ALIGN_MARKER, 10'd0, 6'd1, 8'(k / ALIGN_INTERVAL)});
        play_pair(1, align, credit, idle, idle);
      end else if (k % SYNC_INTERVAL == SYNC_INTERVAL / 2) begin
        sync = make_header(TYPE_SYNC, 11'(turn), 6'd0, 3'd0, 32'd0);
        turn = (turn + 1) % PATHS;
        play_pair(0, idle, sync, idle, idle);
      end else if (k % 16 == 8) begin
        play_pair(0, idle, idle, credit, idle);
      end else begin
        play_pair(0, idle, idle, idle, idle);
      end
    end
    build_played_lanes(p);
  endfunction

  // A core reset of 40 ns while port 1 receives the partner's stream, then the path from the partner
  // written valid and ten adapter packets queued for the partner's HopID 9. The first must be on the
  // link within one sync interval of the port's alignment plus the adapter-to-lane latency.
  task automatic run_partner_sync_between_packets();
    int          p;
    int          low;
    int          high;
    logic [31:0] first_user;
    logic [31:0] status;
    longint      aligned_cycle;
    longint      deadline;
    longint      seen;

    p = 1;
    low = 2 * p;
    high = low + 1;
    bring_up();
    build_quiet_partner(p);
    while (!(frame_lock[low] && frame_position[low] == FRAME_BLOCKS / 2))
      @(posedge clk_core);
    play_start[low] = -1;
    play_start[high] = -1;
    play_armed[low] = 1;
    play_armed[high] = 1;
    while (play_start[low] < 0 || play_start[high] < 0)
      @(posedge clk_core);

    // core reset, 40 ns
    lossy_window = 1;
    set_all_lossy();
    clear_adapter_queues();
    reset_active = 1;
    mark_disturbed(4'hf);
    @(posedge clk_core);
    core_rst_n = 1'b0;
    tl_router_model::reset_core();
    for (int q = 0; q < port_count; q++) begin
      in_packet[q] = 0;
      await_marker[q] = 1;
      marker_sent[q] = 0;
      for (int h = 0; h < path_count; h++)
        reset_credit_view(q, h);
    end
    wait_cycles(int'(40.0 / core_period_ns + 0.5));
    core_rst_n = 1'b1;
    mark_disturbed(4'hf);
    wait_cycles(40);
    reset_active = 0;
    lossy_window = 0;

    // restart in the Interface's order: the partner's credit word for HopID 9 is in its stream, and the
    // path from the partner is written valid here; the packets wait at the adapters
    program_path(p, 5, make_entry(6, 50, 0, 64));
    adapters_up();
    first_user = {2'd0, 30'(serial[0])};
    for (int k = 0; k < QUIET_PACKETS; k++)
      manual[k % adapter_count].push_back(request(p, QUIET_HOP, 3));

    aligned_cycle = -1;
    deadline = core_cycle + 10000;
    while (aligned_cycle < 0 && core_cycle < deadline) begin
      register_read(ADDRESS_STATUS, status);
      if (status[16 + p])
        aligned_cycle = core_cycle;
    end
    check(aligned_cycle >= 0, $sformatf("partner_sync_between_packets: port %0d not aligned to the partner, STATUS %h", p,
                                        status));
    if (aligned_cycle < 0)
      return;
    check(play_armed[low], "partner_sync_between_packets: the partner's stream ended before the port aligned");

    deadline = aligned_cycle + SYNC_STEP_CYCLES + tx_lag_bound() + FIRST_PACKET_MARGIN;
    while (!lane_cycle.exists(first_user) && play_armed[low] && core_cycle < deadline + 20000)
      @(posedge clk_core);
    seen = lane_cycle.exists(first_user) ? lane_cycle[first_user] : -1;
    if (seen >= 0)
      $display("partner_sync_between_packets: port %0d aligned at cycle %0d, first packet on the link at cycle %0d, %0d cycles later (bound %0d)",
               p, aligned_cycle, seen, seen - aligned_cycle, deadline - aligned_cycle);
    else
      $display("partner_sync_between_packets: port %0d aligned at cycle %0d, no packet on the link by cycle %0d", p,
               aligned_cycle, core_cycle);
    check(seen >= 0 && seen <= deadline,
          $sformatf("partner_sync_between_packets: no packet left port %0d within %0d cycles (%.2f us) of its alignment to a partner that syncs in data block pairs",
                    p, deadline - aligned_cycle, (deadline - aligned_cycle) * core_period_ns / 1000.0));

    // the partner's stream ends; the loopback comes back on a port that has lost its partner
    clear_adapter_queues();
    while (play_armed[low] || play_armed[high])
      @(posedge clk_core);
    mark_disturbed(4'h1 << p);
    wait_cycles(400);
  endtask

  // Adapter to lane: the block pair waits for the frame that holds it, one frame of blocks at the
  // encoder, and the transmit FIFO
  function automatic int tx_lag_bound();
    return 701 * (TX_DEPTH + 2 * FRAME_BLOCKS + 4) / 100 + 2 * MAX_PACKET;
  endfunction

  // transmit_reset_first_frame
  localparam int WATCH_RESET_NS = 100;
  localparam int WATCH_LANE = 2;
  localparam int FRAME_HALVES = 2 * FRAME_BLOCKS;
  localparam logic [65:0] FILL_HALF = {64'd0, SYNC_CTRL};

  int          watch_lane = -1;
  logic [65:0] watch_halves [$];

  for (genvar n = 0; n < LANES; n++) begin : reset_watch
    always @(posedge tx_clk[n])
      if (watch_lane == n)
        watch_halves.push_back(phy_tx_data[n]);
  end

  function automatic logic [23:0] watched_syndromes(input int from, output bit zero_payload,
                                                    output logic [23:0] check_fields);
    logic [131:0] plain [FRAME_BLOCKS];
    zero_payload = 1;
    for (int b = 0; b < frame_count; b++) begin
      plain[b] = descramble({watch_halves[from + 2 * b + 1], watch_halves[from + 2 * b]}, frame_keys[b]);
      zero_payload &= plain[b][131:4] == '0 && plain[b][1:0] == SYNC_CTRL;
      check_fields[2 * b +: 2] = plain[b][3:2];
    end
    return frame_syndromes(plain);
  endfunction

  // One transmit reset of at least 100 ns, watched from eight frames before it to eight frames after.
  // With keep set, the release waits for the edge that puts the first frame after the reset on the
  // frame boundary before it, given the latency from the release to that frame.
  task automatic watched_reset(input int n, input bit keep, input int latency, output int boundary, output int release_index,
                               output int fill_start, output int frame_start, output logic [23:0] first,
                               output logic [23:0] second);
    int          p;
    int          earliest;
    bit          zero_payload;
    logic [23:0] check_fields;
    p = n / 2;
    watch_halves.delete();
    watch_lane = n;
    repeat (8 * FRAME_HALVES)
      @(posedge tx_clk[n]);
    boundary = -1;
    for (int i = 0; i < FRAME_HALVES && boundary < 0; i++)
      if (watched_syndromes(i, zero_payload, check_fields) == 24'h0)
        boundary = i;
    check(boundary >= 0, $sformatf("transmit_reset_first_frame: no code word on lane %0d before its reset", n));
    reset_active = 1;
    mark_disturbed(4'h1 << p);
    sync_exact[p] = 0;
    @(posedge tx_clk[n]);
    fill_start = watch_halves.size();
    tx_rst_n[n] = 1'b0;
    earliest = watch_halves.size() + (WATCH_RESET_NS * 1000 + port_period_ps[p] - 1) / port_period_ps[p];
    while (watch_halves.size() < earliest ||
           (keep && (watch_halves.size() + latency - boundary) % FRAME_HALVES != 0))
      @(posedge tx_clk[n]);
    tx_rst_n[n] = 1'b1;
    release_index = watch_halves.size();
    mark_disturbed(4'h1 << p);
    reset_active = 0;
    repeat (8 * FRAME_HALVES)
      @(posedge tx_clk[n]);
    watch_lane = -1;

    // the fill halves, then the first frame at the first half that is not fill
    frame_start = -1;
    for (int i = fill_start; i < watch_halves.size() && frame_start < 0; i++) begin
      if (watch_halves[fill_start] !== FILL_HALF && watch_halves[i] === FILL_HALF)
        fill_start = i;
      else if (watch_halves[fill_start] === FILL_HALF && watch_halves[i] !== FILL_HALF)
        frame_start = i;
    end
    first = 24'hffffff;
    second = 24'hffffff;
    check(frame_start >= 0 && frame_start + 2 * FRAME_HALVES <= watch_halves.size(),
          $sformatf("transmit_reset_first_frame: lane %0d sent no fill halves and frames after its transmit reset", n));
    if (!(frame_start >= 0 && frame_start + 2 * FRAME_HALVES <= watch_halves.size()))
      return;
    first = watched_syndromes(frame_start, zero_payload, check_fields);
    $display("transmit_reset_first_frame: lane %0d sent %0d fill halves, then a frame of %s with check bits %h and syndromes %h",
             n, frame_start - fill_start, zero_payload ? "zero payload control blocks" : "other blocks", check_fields, first);
    second = watched_syndromes(frame_start + FRAME_HALVES, zero_payload, check_fields);
  endtask

  // Lane 2's transmit reset on an idle link, twice. The first frame after each reset must be a code word
  // of zero payload control blocks. The first reset moves the frame boundary, and the loopback receiver
  // loses frame lock and finds it again. The second is released so that its first frame lies on the
  // boundary the receiver holds, and the receiver may then count as uncorrectable only the frames that
  // hold the cut block or a fill half.
  task automatic run_transmit_reset_first_frame();
    int          n;
    int          p;
    int          release_index;
    int          fill_start;
    int          frame_start;
    int          latency;
    int          boundary;
    int          spoiled;
    int          rise;
    int          dropped [LANES];
    int          corrected [LANES];
    int          uncorrectable_before [LANES];
    int          uncorrectable_after [LANES];
    logic [23:0] first;
    logic [23:0] second;
    logic [31:0] status;

    n = WATCH_LANE;
    p = n / 2;
    bring_up();
    wait_cycles(2000);

    for (int round = 0; round < 2; round++) begin
      read_lane_errors(dropped, corrected, uncorrectable_before);
      watched_reset(n, round > 0, latency, boundary, release_index, fill_start, frame_start, first, second);
      if (frame_start < 0)
        return;
      check(first == 24'h0, $sformatf("transmit_reset_first_frame: the first frame after lane %0d's transmit reset is no code word, syndromes %h",
                                      n, first));
      check(second == 24'h0, $sformatf("transmit_reset_first_frame: the second frame after lane %0d's transmit reset is no code word, syndromes %h",
                                       n, second));
      wait_status(32'h0001_0000 << p, 32'h0001_0000 << p, 30, "transmit_reset_first_frame: port aligned again");
      wait_cycles(1000);
      read_lane_errors(dropped, corrected, uncorrectable_after);
      rise = (uncorrectable_after[n] - uncorrectable_before[n]) & 8'hff;
      if (round == 0) begin
        latency = frame_start - release_index;
        $display("transmit_reset_first_frame: first reset, first frame %0d halves after the release, receiver counted %0d uncorrectable frames",
                 latency, rise);
        continue;
      end

      // frames at the receiver's boundary from the one cut by the reset to the first after it
      spoiled = (frame_start - (fill_start - (fill_start - boundary + FRAME_HALVES) % FRAME_HALVES)) / FRAME_HALVES;
      $display("transmit_reset_first_frame: second reset, first frame at half %0d of the frame, receiver counted %0d uncorrectable frames, %0d hold the cut or fill",
               (frame_start - boundary + FRAME_HALVES) % FRAME_HALVES, rise, spoiled);
      check(frame_start % FRAME_HALVES == boundary,
            $sformatf("transmit_reset_first_frame: the second reset's first frame missed the receiver's boundary by %0d halves",
                      (frame_start - boundary + FRAME_HALVES) % FRAME_HALVES));
      check(rise <= spoiled,
            $sformatf("transmit_reset_first_frame: lane %0d's receiver counted %0d uncorrectable frames for a transmit reset that spoiled %0d",
                      n, rise, spoiled));
    end
    register_read(ADDRESS_STATUS, status);
    check(status[n] && status[8 + n], $sformatf("transmit_reset_first_frame: lane %0d not ready after the resets, STATUS %h",
                                                n, status));
  endtask

  // abort_syncs
  localparam int ABORT_PORT = 2;
  localparam int ABORT_SYNC_PAIRS = 16;
  localparam int ABORT_ROUNDS = 40;
  int abort_hops [ADAPTERS] = '{4, 8, 12, 16};

  // Rounds in which adapters 0 to 2 send one long packet each to port 2, on HopIDs 4, 8 and 12, and
  // drop ad_in_src_ready after 2 to 12 words. Each starts 1 to 4 cycles into the round, and one that
  // stalls at its eight credits drops in the cycle it would have handed its last word, so the drops fall
  // within a few cycles of one another. Adapter 3 sends 1-word packets on HopID 16 every 6 cycles,
  // whose credit words come back on the port and take slots next to the abort words. A round starts
  // right after a sync of the turn whose next HopID is none of the four, so that a sync within 16 block
  // pairs of an abort is never the turn's.
  task automatic run_abort_syncs();
    int     p;
    int     hop;
    int     cut [ADAPTERS];
    int     lead [ADAPTERS];
    int     hold [ADAPTERS];
    bit     dropped [ADAPTERS];
    longint drop_cycle [ADAPTERS];
    longint start;
    longint last_abort;
    longint aborts_seen;
    longint abort_cycle [PATHS];
    longint sync_cycle [PATHS];
    bit     near_turn;
    int     aborted;
    int     answered;

    p = ABORT_PORT;
    bring_up();
    sync_exact[p] = 0;
    for (int a = 0; a < adapter_count; a++)
      program_path(p, abort_hops[a], make_entry(4 + a, 20 + a, 64 * a, 64));
    adapters_up();
    wait_cycles(400);
    aborted = 0;
    answered = 0;

    for (int round = 0; round < ABORT_ROUNDS; round++) begin
      do begin
        start = last_sync_cycle[p];
        while (last_sync_cycle[p] == start)
          @(posedge clk_core);
        near_turn = 0;
        for (int a = 0; a < adapter_count; a++)
          near_turn |= (last_sync_hop[p] + 1) % PATHS == abort_hops[a];
      end while (near_turn);

      for (int a = 0; a < adapter_count; a++) begin
        cut[a] = $urandom_range(12, 2);
        lead[a] = $urandom_range(4, 1);
        hold[a] = cut[a] + 4;
        dropped[a] = a == adapter_count - 1;
      end
      for (int h = 0; h < path_count; h++) begin
        abort_cycle[h] = -1;
        sync_cycle[h] = -1;
      end

      // A packet granted and cut before any word left gets a sync of its own, which the Interface does
      // not name. The turn order and the sync totals are therefore not judged until the round is over.
      aborts_seen = abort_count[p];
      last_abort = -1;
      start = core_cycle;
      while (core_cycle < start + 600 && !(last_abort >= 0 && pairs[p] > last_abort + ABORT_SYNC_PAIRS + 2)) begin
        foreach (abort_hops[a])
          aborted_hop[p][abort_hops[a]] = 1;
        if ((core_cycle - start) % 6 == 0 && core_cycle < start + 300)
          manual[adapter_count - 1].push_back(request(p, abort_hops[adapter_count - 1], 0));
        @(posedge clk_core);
        for (int a = 0; a < adapter_count; a++) begin
          if (core_cycle == start + lead[a] && a < adapter_count - 1)
            manual[a].push_back(request(p, abort_hops[a], $urandom_range(MAX_PAYLOAD, 12)));
          if (!dropped[a] && core_cycle > start + lead[a] &&
              (send_index[a] >= cut[a] || core_cycle >= start + lead[a] + hold[a])) begin
            in_enable[a] = 0;
            dropped[a] = 1;
            drop_cycle[a] = core_cycle;
          end
          if (dropped[a] && a < adapter_count - 1 && core_cycle == drop_cycle[a] + 40)
            in_enable[a] = 1;
        end
        if (abort_count[p] > aborts_seen) begin
          aborts_seen = abort_count[p];
          hop = packet_hop[p];
          if (hop < PATHS && abort_cycle[hop] < 0) begin
            abort_cycle[hop] = core_cycle - 1;
            last_abort = pairs[p];
          end
        end
      end
      while (core_cycle < start + 600)
        @(posedge clk_core);
      foreach (abort_hops[a])
        aborted_hop[p][abort_hops[a]] = 0;
      for (int a = 0; a < adapter_count; a++)
        in_enable[a] = 1;

      // the monitor and this loop wake on the same edge, so an abort was parsed in its cycle or the one before
      for (int h = 0; h < path_count; h++)
        foreach (sync_cycles[p][h][k])
          if (abort_cycle[h] >= 0 && sync_cycle[h] < 0 && sync_cycles[p][h][k] >= abort_cycle[h])
            sync_cycle[h] = sync_cycles[p][h][k];
      for (int h = 0; h < path_count; h++) begin
        if (abort_cycle[h] < 0)
          continue;
        aborted++;
        if (sync_cycle[h] >= 0 && sync_cycle[h] - abort_cycle[h] <= ABORT_SYNC_PAIRS * BLOCK_CYCLES)
          answered++;
        else
          $display("abort_syncs: round %0d, cuts after %0d, %0d and %0d words: HopID %0d abort word at cycle %0d, %s", round,
                   cut[0], cut[1], cut[2], h, abort_cycle[h],
                   sync_cycle[h] >= 0 ? $sformatf("credit sync %0d cycles later", sync_cycle[h] - abort_cycle[h]) :
                                        "no credit sync in the round");
        check(sync_cycle[h] >= 0 && sync_cycle[h] - abort_cycle[h] <= ABORT_SYNC_PAIRS * BLOCK_CYCLES,
              $sformatf("abort_syncs: no credit sync for HopID %0d within %0d block pairs of its abort word on port %0d", h,
                        ABORT_SYNC_PAIRS, p));
      end
    end
    $display("abort_syncs: %0d rounds, %0d abort words on port %0d, %0d of them followed by a credit sync of their HopID within %0d block pairs",
             ABORT_ROUNDS, aborted, p, answered, ABORT_SYNC_PAIRS);
    check(aborted >= ABORT_ROUNDS / 2, $sformatf("abort_syncs: only %0d abort words in %0d rounds", aborted, ABORT_ROUNDS));
    drain(3000);
  endtask

  // credit_return_contention
  localparam int CONTENTION_CREDITS = 8;
  localparam int CONTENTION_QUIET = 3;
  localparam int CONTENTION_PROBES = 24;
  localparam int CONTENTION_FLOW = 300000;
  localparam int CONTENTION_SYNC_PAIR = 32;

  int contention_spent [PATHS];
  int contention_serial;

  // A 1-word packet of the partner on port 0, expected at the adapter of its path
  function automatic logic [63:0] contention_packet(input int hop);
    packet_t     expected;
    logic [31:0] user;
    user = 32'h7000_0000 + 32'(contention_serial);
    contention_serial++;
    contention_spent[hop]++;
    expected.user = user;
    expected.source = 4;
    expected.destination = hop % 4;
    expected.header = make_header(TYPE_DATA, 11'(hop), 6'd0, 3'd0, user);
    expected.expected_header = make_header(TYPE_DATA, 11'(64 + hop), 6'd0, 3'd0, user);
    expected.length = 0;
    expected.flow = CONTENTION_FLOW + hop;
    expected.sent_cycle = core_cycle;
    expected.lossy = 0;
    expected.complete = 0;
    expect_packet(expected);
    return expected.header;
  endfunction

  // The partner sends align pairs every 64 pairs and its syncs, HopIDs in turn, in word 0 of pair 32 of
  // every interval. After three quiet intervals, each interval places a 1-word packet of another path
  // one or two slots ahead of the sync, in the pair before, and two 1-word packets of the sync's own
  // path 1 to 3 slots after it, so that both frees meet the sync's answer.
  function automatic void build_contention_partner(input int p);
    logic [63:0] idle;
    logic [63:0] slots [$];
    int          hop;
    int          base;
    int          after;
    bit          probe;
    idle = make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0);
    play_control.delete();
    play_words.delete();
    contention_serial = 0;
    for (int h = 0; h < path_count; h++)
      contention_spent[h] = 0;
    for (int i = 0; i < CONTENTION_QUIET + CONTENTION_PROBES + 2; i++) begin
      hop = i % PATHS;
      slots.delete();
      for (int k = 0; k < 4 * ALIGN_INTERVAL; k++)
        slots.push_back(idle);
      base = 4 * CONTENTION_SYNC_PAIR;
      probe = i >= CONTENTION_QUIET && i < CONTENTION_QUIET + CONTENTION_PROBES;
      if (probe)
        slots[base - 1 - (i - CONTENTION_QUIET) % 2] = contention_packet((hop + 1 + i) % PATHS);
      slots[base] = make_header(TYPE_SYNC, 11'(hop), 6'd0, 3'd0, 32'(contention_spent[hop] % CREDIT_MODULUS));
      if (probe) begin
        after = 1 + (i - CONTENTION_QUIET) / 2 % 3;
        slots[base + after] = contention_packet(hop);
        slots[base + after + 1] = contention_packet(hop);
      end
      for (int k = 0; k < ALIGN_INTERVAL; k++) begin
        if (k == 0)
          play_pair(1, make_header(TYPE_ALIGN, 11'd0, 6'd0, 3'd0, {ALIGN_MARKER, 10'd0, 6'd1, 8'(i)}), idle, idle, idle);
        else
          play_pair(0, slots[4 * k], slots[4 * k + 1], slots[4 * k + 2], slots[4 * k + 3]);
      end
    end
    build_played_lanes(p);
  endfunction

  // Port 0 with all 32 paths valid, 8 credits each, to the adapters in turn. First one packet of port
  // 3's loopback into an idle link, whose credit word must leave within the bound of workload. Then
  // the partner's stream in place of port 0's loopback, whose packets free their credits next to the
  // answers to its syncs. The run must reach its end with every packet delivered.
  task automatic run_credit_return_contention();
    int          low;
    int          high;
    int          latency;
    logic [31:0] user;
    longint      delivered_cycle;

    low = 0;
    high = 1;
    bring_up();
    for (int h = 0; h < path_count; h++)
      program_path(0, h, make_entry(4 + h % 4, 64 + h, CONTENTION_CREDITS * h, CONTENTION_CREDITS));
    program_path(3, 7, make_entry(7, 71, 0, CONTENTION_CREDITS));
    adapters_up();
    wait_cycles(400);

    // no contention, on port 3, whose loopback stays
    user = {2'd1, 30'(serial[1])};
    manual[1].push_back(request(3, 7, 2));
    wait_delivery(3, user, 3000, delivered_cycle);
    wait_credits(3000, 4'h8);
    latency = int'(last_credit_cycle[3][7] - delivered_cycle);
    $display("credit_return_contention: credit word left port 3 %0d cycles after the delivery into an idle link (bound %0d)",
             latency, CREDIT_RETURN_BOUND);
    check(latency <= CREDIT_RETURN_BOUND,
          $sformatf("credit_return_contention: credit return took %0d cycles on an idle link, more than %0d", latency,
                    CREDIT_RETURN_BOUND));

    // the partner, armed in mid-frame so that both lanes start at the same frame
    build_contention_partner(0);
    while (!(frame_lock[low] && frame_position[low] == FRAME_BLOCKS / 2))
      @(posedge clk_core);
    play_start[low] = -1;
    play_start[high] = -1;
    play_armed[low] = 1;
    play_armed[high] = 1;
    while (play_start[low] < 0 || play_start[high] < 0)
      @(posedge clk_core);
    while (popped[low] < play_start[low] + 2 * ALIGN_INTERVAL * (CONTENTION_QUIET + CONTENTION_PROBES))
      @(posedge clk_core);

    // every packet of the partner delivered while its stream still plays; the loopback that follows
    // would restart the partner's totals with the port's own syncs
    drain(2 * ALIGN_INTERVAL * BLOCK_CYCLES);
    check(play_armed[low], "credit_return_contention: the partner's stream ended before its packets were delivered");
    $display("credit_return_contention: %0d packets of the partner on 32 paths of port 0 around %0d of its syncs, run to cycle %0d",
             contention_serial, CONTENTION_PROBES, core_cycle);
  endtask

  // search_depth
  localparam int SEARCH_BLOCKS = DESKEW_DEPTH + 4;

  // Receive resets of all lanes with every port's low lanes 11 to 16 blocks late, beyond the tolerated
  // skew but within the high-lane blocks that the search looks back over. The search must pair the
  // align blocks at their first meeting, and the aligner then holds the high lane, whose deskew FIFO
  // fills and drops blocks. A port whose search misses the pair drops nothing and stays unaligned, so
  // the high lane's drop count is what shows the match. Last, every port must align again at the
  // tolerated skew, with each lane late in turn.
  task automatic run_search_depth();
    logic [31:0] status;
    logic [31:0] errors;
    realtime     ready_at [PORTS];
    realtime     dropped_at [PORTS];
    realtime     deadline;
    int          counted [LANES];
    int          corrected [LANES];
    int          uncorrectable [LANES];
    bit          open;
    int          n;
    string       seen;

    bring_up();
    for (int blocks = DESKEW_DEPTH - 1; blocks <= SEARCH_BLOCKS; blocks++) begin
      rx_rst_n = '0;
      for (int p = 0; p < port_count; p++) begin
        skew_halves[p] = -2 * blocks;
        set_skew(p);
        ready_at[p] = -1.0;
        dropped_at[p] = -1.0;
      end

      // counts taken while the lanes are held, after the drops of the round before
      wait_cycles(60);
      read_lane_errors(counted, corrected, uncorrectable);
      release_due = '1;
      wait_released(20);

      // each port's high lane until it drops a block or the alignment time has passed
      deadline = $realtime + 30000.0;
      do begin
        register_read(ADDRESS_STATUS, status);
        open = 0;
        for (int p = 0; p < port_count; p++) begin
          n = 2 * p + 1;
          if (ready_at[p] < 0.0 && status[2 * p +: 2] == 2'b11)
            ready_at[p] = $realtime;
          if (ready_at[p] >= 0.0 && dropped_at[p] < 0.0 && $realtime <= ready_at[p] + ALIGN_LIMIT_NS) begin
            register_read(8'(ADDRESS_LANE_ERRORS + 4 * n), errors);
            if (error_field(errors, 2) != counted[n])
              dropped_at[p] = $realtime;
          end
          open |= ready_at[p] < 0.0 || (dropped_at[p] < 0.0 && $realtime <= ready_at[p] + ALIGN_LIMIT_NS);
        end
      end while (open && $realtime < deadline);

      seen = "";
      for (int p = 0; p < port_count; p++)
        seen = {seen, p == 0 ? "" : p == port_count - 1 ? " and " : ", ",
                dropped_at[p] < 0.0 ? "none" : $sformatf("%.0f", dropped_at[p] - ready_at[p])};
      $display("search_depth: low lanes %0d blocks late, high lanes' first drop seen %s ns after both lanes were ready",
               blocks, seen);
      for (int p = 0; p < port_count; p++)
        check(ready_at[p] >= 0.0 && dropped_at[p] >= 0.0,
              $sformatf("search_depth: low lanes %0d blocks late: lane %0d of port %0d dropped no block within %.0f ns of both lanes being ready, STATUS %h",
                        blocks, 2 * p + 1, p, ALIGN_LIMIT_NS, status));
    end

    // The high lanes are made late first so that no line is shortened, because a line whose depth falls
    // by two or more halves keeps one half more than its depth.
    realign_timed(2 * (DESKEW_DEPTH - 2), 60, "search_depth: high lanes at the tolerated skew");
    realign_timed(-2 * (DESKEW_DEPTH - 2), 60, "search_depth: low lanes at the tolerated skew");
  endtask
