  // adapter stream tasks

  localparam int STREAM_WAIT = 400;
  localparam int PATH_WAIT = 8000;
  localparam real FULL_RATE_FLOOR = 0.99;
  localparam real EGRESS_SHARE_FLOOR = 0.97;

  function automatic logic [31:0] next_user(input int a, input int ahead);
    return {2'(a), 30'(serial[a] + ahead)};
  endfunction

  // a packet is delivered once its adapter has started it and the model has retired it
  function automatic bit packet_done(input logic [31:0] user);
    return int'(user[29:0]) < serial[int'(user[31:30])] && !tl_router_model::packets.exists(user);
  endfunction

  task automatic wait_done(input logic [31:0] user, input int limit, output int waited);
    waited = 0;
    while (!packet_done(user) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // Adapter a's ad_in stream is dropped in the cycle after the given number of words has crossed. The
  // words are counted at the falling edge, where the bench has handed them to the pins, so that the
  // stream is low at the next edge but one and no further word leaves.
  task automatic drop_after(input int a, input int words, output longint first, output longint last);
    longint start;
    int waited;
    start = in_handed[a];
    first = -1;
    waited = 0;
    while (in_handed[a] - start < words && waited < 2000) begin
      @(negedge clk_core);
      if (first < 0 && in_handed[a] > start)
        first = core_cycle;
      waited++;
    end
    in_enable[a] = 0;
    last = core_cycle;
    check(in_handed[a] - start == words,
          $sformatf("adapter %0d handed %0d words before its stream was to drop, not %0d", a, in_handed[a] - start, words));
  endtask

  task automatic raise_after(input int a, input int cycles);
    int waited;
    wait_cycles(cycles);
    in_enable[a] = 1;
    waited = 0;
    while (in_credits[a] != ADAPTER_FIFO_DEPTH && waited < STREAM_WAIT) begin
      @(posedge clk_core);
      waited++;
    end
    check(in_credits[a] == ADAPTER_FIFO_DEPTH, $sformatf("adapter %0d did not get its eight credits back", a));
  endtask

  // The adapter's ad_out stream goes down and comes up again offering the given credits, one a cycle
  // from the first cycle in which both ready flags are high. The bench model offers ADAPTER_BUFFER and
  // the rest is added within its first cycles, so the credits stay consecutive.
  task automatic offer_credits(input int a, input int credits);
    int waited;
    out_enable[a] = 0;
    wait_cycles(10);
    out_enable[a] = 1;
    waited = 0;
    while (!out_was_up[a] && waited < STREAM_WAIT) begin
      @(posedge clk_core);
      waited++;
    end
    check(out_was_up[a], $sformatf("adapter %0d's ad_out stream did not come up", a));
    out_pending[a] += credits - ADAPTER_BUFFER;
    wait_cycles(credits + 4);
    check(out_given[a] - out_received[a] == credits,
          $sformatf("adapter %0d holds %0d credits given less words taken, not %0d", a, out_given[a] - out_received[a], credits));
  endtask

  // more credits than a 6-bit count holds
  task automatic run_adapter_credit_wide();
    int offers [3];
    int lengths [3];
    int waited;
    logic [31:0] user;
    string taken;
    offers = '{64, 66, 300};
    lengths = '{0, 3, 32};
    bring_up();
    adapters_up();
    foreach (offers[k]) begin
      offer_credits(1, offers[k]);
      taken = "";
      foreach (lengths[j]) begin
        user = next_user(0, 0);
        manual[0].push_back(request(5, 5, lengths[j]));
        wait_done(user, STREAM_WAIT, waited);
        taken = {taken, $sformatf("%s %0d-word in %0d cycles", taken == "" ? "" : ",", lengths[j] + 1, waited)};
        if (!packet_done(user)) begin
          fail($sformatf("adapter_credit_wide: a %0d-word packet from adapter 0 did not reach adapter 1 within %0d cycles with %0d credits offered",
                         lengths[j] + 1, STREAM_WAIT, offers[k]));
          break;
        end
      end

      // the stream behind such a packet
      user = next_user(0, 0);
      manual[0].push_back(request(6, 5, 3));
      wait_done(user, STREAM_WAIT, waited);
      check(packet_done(user),
            $sformatf("adapter_credit_wide: adapter 0's next packet, to adapter 2, was held back with %0d credits offered at adapter 1",
                      offers[k]));
      $display("adapter_credit_wide: %0d credits offered on consecutive cycles, packets to adapter 1:%s", offers[k], taken);
    end
    drain(2000);
  endtask

  // Splits the words that adapter a got into packets by their length fields. Every packet that the model
  // expects must come whole. The void one (cut, where has_cut is set) must bring the payload words that
  // crossed ad_in (taken), all-zero words up to its length and then an abort word of its HopID and select
  // field with length 0 and bits 63:32 zero. No packet may hold an abort word of its HopID.
  function automatic bit abort_of(input logic [63:0] word, input int hop);
    return hec_ok(word) && word_type(word) == TYPE_ABORT && int'(word_hop(word)) == hop;
  endfunction

  function automatic void frame_words(input string what, input int a, ref logic [63:0] words [$], input bit has_cut,
                                      input logic [31:0] cut, input int taken, ref bit seen [logic [31:0]],
                                      output bit cut_seen, output bit cut_marked);
    logic [63:0] word;
    logic [63:0] abort_word;
    logic [63:0] due;
    logic [31:0] user;
    string message;
    int length;
    int hop;
    int index;
    int present;
    cut_seen = 0;
    cut_marked = 0;
    index = 0;
    while (index < words.size()) begin
      word = words[index];
      if (!hec_ok(word) || word_type(word) != TYPE_DATA) begin
        fail($sformatf("%s: adapter %0d got %h where a header was due (word %0d of %0d)", what, a, word, index + 1,
                       words.size()));
        index++;
        continue;
      end
      user = word[63:32];
      hop = int'(word_hop(word));
      length = int'(word_length(word));
      present = words.size() - index - 1 < length ? words.size() - index - 1 : length;
      for (int j = 1; j <= present; j++)
        if (abort_of(words[index + j], hop))
          fail($sformatf("%s: adapter %0d got abort word %h as payload word %0d of packet %h of length %0d", what, a,
                         words[index + j], j, user, length));
      if (has_cut && user == cut)
        cut_seen = 1;
      if (present < length) begin
        fail($sformatf("%s: adapter %0d got packet %h of %0d payload words with only %0d words after its header", what, a,
                       user, length, present));
        break;
      end
      if (has_cut && user == cut) begin
        for (int j = 0; j < length; j++) begin
          due = j < taken ? expected_payload(cut, j) : 64'h0;
          if (words[index + 1 + j] != due) begin
            fail($sformatf("%s: payload word %0d of packet %h, cut at ad_in after %0d payload words, is %h at adapter %0d, expected %h",
                           what, j + 1, cut, taken, words[index + 1 + j], a, due));
            break;
          end
        end
        index += length + 1;
        abort_word = make_header(TYPE_ABORT, 11'(hop), 6'd0, word_select(word), 32'h0);
        if (index < words.size() && words[index] == abort_word) begin
          cut_marked = 1;
          index++;
        end else begin
          fail($sformatf("%s: packet %h, cut at ad_in, is followed by %h at adapter %0d, not the abort word %h",
                         what, cut, index < words.size() ? words[index] : 64'h0, a, abort_word));
        end
        continue;
      end
      index += length + 1;
      message = tl_router_model::packets.exists(user) ? arrival(a, word) : $sformatf("adapter %0d got unknown packet %h", a, word);
      for (int j = 0; j < length && message == ""; j++)
        if (words[index - length + j] != expected_payload(user, j))
          message = $sformatf("adapter %0d packet %h payload word %0d is %h, expected %h", a, user, j + 1,
                              words[index - length + j], expected_payload(user, j));
      if (message != "") begin
        fail({what, ": ", message});
      end else begin
        retire(user);
        seen[user] = 1;
      end
    end
  endfunction

  // a packet sent whole, and the stream dropped in the next cycle
  task automatic run_stream_down_after_packet();
    longint first;
    longint last;
    longint aborts;
    logic [31:0] user;
    logic [63:0] words [$];
    bit seen [logic [31:0]];
    bit cut_seen;
    bit cut_marked;
    int waited;
    bring_up();
    program_path(2, 8, make_entry(7, 20, 0, 64));
    adapters_up();
    waited = 0;
    while (!link_granted_seen[2][8] && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    check(link_granted_seen[2][8], "stream_down_after_packet: port 2 sent no credit word for HopID 8");

    // the credit word reaches port 2's egress only through the loopback, so the packet waits for it
    wait_cycles(STREAM_WAIT);

    // to port 2, whose path leads to adapter 3
    aborts = abort_count[2];
    user = next_user(0, 0);
    manual[0].push_back(request(2, 8, 25));
    drop_after(0, 26, first, last);
    raise_after(0, 20);
    wait_done(user, 3000, waited);
    $display("stream_down_after_packet: 26 words to port 2 crossed ad_in in %0d cycles, stream dropped in the next", last - first + 1);
    check(packet_done(user),
          $sformatf("stream_down_after_packet: packet %h, sent whole to port 2, did not reach adapter 3 within 3000 cycles", user));
    wait_cycles(200);
    check(abort_count[2] == aborts,
          $sformatf("stream_down_after_packet: port 2 sent %0d abort word(s) after packet %h, which crossed ad_in whole",
                    abort_count[2] - aborts, user));

    // straight to adapter 1, whose words the task frames
    out_to_task[1] = 1;
    user = next_user(0, 0);
    manual[0].push_back(request(5, 5, 25));
    drop_after(0, 26, first, last);
    raise_after(0, 20);
    wait_cycles(STREAM_WAIT);
    words = task_words[1];
    task_words[1].delete();
    out_to_task[1] = 0;
    $display("stream_down_after_packet: 26 words to adapter 1 crossed ad_in in %0d cycles, stream dropped in the next", last - first + 1);
    frame_words("stream_down_after_packet", 1, words, 0, '0, 0, seen, cut_seen, cut_marked);
    check(seen.exists(user),
          $sformatf("stream_down_after_packet: packet %h, sent whole to adapter 1, was not delivered whole (%0d words at adapter 1)",
                    user, words.size()));
    drain(3000);
  endtask

  // Framing at ad_out after a source cut in mid-packet. The task takes adapter 1's words itself,
  // because a void packet reaches it with its header and the bench's receiver would reject it.
  task automatic run_stream_down_mid_packet();
    longint first;
    longint last;
    logic [31:0] cut;
    logic [31:0] later [2];
    logic [63:0] words [$];
    bit seen [logic [31:0]];
    bit cut_seen;
    bit cut_marked;
    bring_up();
    adapters_up();
    out_to_task[1] = 1;

    cut = next_user(0, 0);
    manual[0].push_back(request(5, 5, 30));
    drop_after(0, 12, first, last);
    raise_after(0, 20);
    later[0] = next_user(0, 0);
    later[1] = next_user(2, 0);
    manual[0].push_back(request(5, 6, 4));
    manual[2].push_back(request(5, 7, 2));
    wait_cycles(STREAM_WAIT);
    words = task_words[1];
    task_words[1].delete();
    out_to_task[1] = 0;

    frame_words("stream_down_mid_packet", 1, words, 1, cut, 11, seen, cut_seen, cut_marked);
    foreach (later[k])
      check(seen.exists(later[k]),
            $sformatf("stream_down_mid_packet: packet %h, sent after the cut packet, was not delivered whole to adapter 1", later[k]));
    abandon(cut);
    check(cut_seen, $sformatf("stream_down_mid_packet: no word of packet %h, cut at ad_in after 12 words, reached adapter 1", cut));
    if (cut_seen)
      $display("stream_down_mid_packet: the cut packet reached adapter 1 %s", cut_marked ? "with its length and its abort word after it"
                                                                                      : "without its abort word after it");
    $display("stream_down_mid_packet: adapter 1 got %0d words, %0d of 2 later packets whole", words.size(), seen.size());
    drain(2000);
  endtask

  // Adapter 1's ad_out stream goes down for a few cycles inside a 33-word packet from adapter 0 and comes
  // up while the crossbar still has words of it to move. The words before the drop are a fragment that
  // the adapter discards. From the stream's return the rest of the cut packet must not appear, and every
  // later packet must come whole behind its header.
  task automatic run_output_down_mid_packet();
    int before_drop [2];
    int cycles_down [2];
    logic [31:0] cut;
    logic [31:0] later [2];
    logic [63:0] fragment [$];
    logic [63:0] words [$];
    logic [63:0] rest [$];
    bit seen [logic [31:0]];
    bit cut_seen;
    bit cut_marked;
    int stray;
    int stray_cut;
    int waited;
    before_drop = '{8, 14};
    cycles_down = '{1, 4};
    bring_up();
    adapters_up();
    out_to_task[1] = 1;

    foreach (before_drop[k]) begin
      task_words[1].delete();
      seen.delete();
      cut = next_user(0, 0);
      manual[0].push_back(request(5, 5, 32));
      waited = 0;
      while (task_words[1].size() < before_drop[k] && waited < STREAM_WAIT) begin
        @(negedge clk_core);
        waited++;
      end
      check(task_words[1].size() == before_drop[k],
            $sformatf("output_down_mid_packet: adapter 1 got %0d words of packet %h before its stream was to go down, not %0d",
                      task_words[1].size(), cut, before_drop[k]));

      // words taken while the bench sees the stream down are not kept
      out_enable[1] = 0;
      waited = 0;
      while (out_was_up[1] && waited < 20) begin
        @(negedge clk_core);
        waited++;
      end
      check(!out_was_up[1], "output_down_mid_packet: adapter 1's ad_out stream did not go down");
      fragment = task_words[1];
      task_words[1].delete();
      wait_cycles(cycles_down[k] - 1);
      @(negedge clk_core);
      out_enable[1] = 1;
      waited = 0;
      while (!out_was_up[1] && waited < STREAM_WAIT) begin
        @(negedge clk_core);
        waited++;
      end
      check(out_was_up[1], "output_down_mid_packet: adapter 1's ad_out stream did not come up");

      // the fragment is the cut packet's header and the start of its payload
      check(fragment.size() > 0 && fragment[0] == tl_router_model::packets[cut].expected_header,
            $sformatf("output_down_mid_packet: adapter 1's words before the drop do not start with the header of packet %h", cut));
      check(fragment.size() <= 32,
            $sformatf("output_down_mid_packet: packet %h reached adapter 1 whole before its stream went down", cut));
      for (int j = 1; j < fragment.size(); j++)
        check(fragment[j] == expected_payload(cut, j - 1),
              $sformatf("output_down_mid_packet: payload word %0d of packet %h before the drop is %h, expected %h", j, cut,
                        fragment[j], expected_payload(cut, j - 1)));
      abandon(cut);

      later[0] = next_user(0, 0);
      later[1] = next_user(2, 0);
      manual[0].push_back(request(5, 6, 4));
      manual[2].push_back(request(5, 7, 2));
      wait_cycles(STREAM_WAIT);
      words = task_words[1];
      task_words[1].delete();

      // words ahead of the first header after the return
      stray = 0;
      stray_cut = 0;
      while (stray < words.size() && !(hec_ok(words[stray]) && word_type(words[stray]) == TYPE_DATA)) begin
        for (int j = fragment.size() - 1; j < 32; j++)
          if (words[stray] == expected_payload(cut, j)) begin
            stray_cut++;
            break;
          end
        stray++;
      end
      if (stray > 0)
        fail($sformatf("output_down_mid_packet: adapter 1 got %0d words without a header after its stream came up again, %0d of them payload words of packet %h, cut by the stream after %0d words",
                       stray, stray_cut, cut, fragment.size()));
      rest.delete();
      for (int j = stray; j < words.size(); j++)
        rest.push_back(words[j]);
      frame_words("output_down_mid_packet", 1, rest, 0, '0, 0, seen, cut_seen, cut_marked);
      foreach (later[k2])
        check(seen.exists(later[k2]),
              $sformatf("output_down_mid_packet: packet %h, sent after the cut packet, was not delivered whole to adapter 1", later[k2]));
      $display("output_down_mid_packet: stream down %0d cycle(s) after %0d words of packet %h, then %0d words at adapter 1, %0d without a header, %0d of 2 later packets whole",
               cycles_down[k], fragment.size(), cut, words.size(), stray, seen.size());
    end
    out_to_task[1] = 0;
    drain(2000);
  endtask

  // Packets of one path wait for their output while another path of the same ingress keeps going.
  // Adapter 0 sends on the waiting path and adapter 1 on the other, so that neither adapter queue holds
  // the other path's packets.
  function automatic void queue_packets(input int a, input int port, input int hop, input int count,
                                        ref logic [31:0] users [$]);
    for (int k = 0; k < count; k++) begin
      users.push_back(next_user(a, k));
      manual[a].push_back(request(port, hop, $urandom_range(2, 0)));
    end
  endfunction

  function automatic int done_count(ref logic [31:0] users [$]);
    int count;
    count = 0;
    foreach (users[k])
      count += packet_done(users[k]);
    return count;
  endfunction

  task automatic wait_path(input string what, input int hop, input int blocked, ref logic [31:0] users [$]);
    int waited;
    waited = 0;
    while (done_count(users) < users.size() && waited < PATH_WAIT) begin
      @(posedge clk_core);
      waited++;
    end
    $display("%s: %0d of %0d packets of port 1's path %0d delivered in %0d cycles while path %0d waited", what,
             done_count(users), users.size(), hop, waited, blocked);
    check(done_count(users) == users.size(),
          $sformatf("%s: %0d of %0d packets of port 1's path %0d reached adapter 3 within %0d cycles while path %0d waited",
                    what, done_count(users), users.size(), hop, PATH_WAIT, blocked));
  endtask

  task automatic run_output_down_adapter();
    logic [31:0] path_a [$];
    logic [31:0] path_b [$];
    longint words_down;
    bring_up();
    program_path(1, 10, make_entry(6, 21, 0, 8));
    program_path(1, 11, make_entry(7, 22, 8, 8));
    adapters_up();
    out_enable[2] = 0;
    wait_cycles(20);
    words_down = words_out[2];
    queue_packets(0, 1, 10, 24, path_a);
    queue_packets(1, 1, 11, 24, path_b);
    wait_path("output_down_adapter", 11, 10, path_b);
    check(words_out[2] == words_down, "output_down_adapter: adapter 2 got words while its stream was down");
    out_enable[2] = 1;
    drain(PATH_WAIT);
    $display("output_down_adapter: %0d of %0d packets of path 10 delivered once adapter 2 was up", done_count(path_a),
             path_a.size());
  endtask

  // Port 3 loses its alignment by a receive reset of lane 7 held low, after its path's credit word has
  // reached its egress. Port 1's path 8 leads through port 3 to adapter 0.
  task automatic run_output_down_port();
    logic [31:0] path_a [$];
    logic [31:0] path_b [$];
    int waited;
    bring_up();
    program_path(3, 9, make_entry(4, 23, 0, 64));
    program_path(1, 8, make_entry(3, 9, 0, 8));
    program_path(1, 12, make_entry(7, 24, 8, 8));
    waited = 0;
    while (!link_granted_seen[3][9] && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    check(link_granted_seen[3][9], "output_down_port: port 3 sent no credit word for HopID 9");
    adapters_up();

    reset_active = 1;
    @(posedge rx_clk[7]);
    rx_rst_n[7] = 1'b0;
    wait_status(32'h0008_0000, 32'h0000_0000, 5, "output_down_port: port 3 with lane 7's receiver held in reset");
    queue_packets(0, 1, 8, 24, path_a);
    queue_packets(1, 1, 12, 24, path_b);
    wait_path("output_down_port", 12, 8, path_b);
    check(done_count(path_a) == 0, "output_down_port: a packet of port 1's path 8 crossed port 3 while it was not aligned");

    release_due[7] = 1'b1;
    wait (!release_due[7]);
    reset_active = 0;
    wait_status(32'h0008_0080, 32'h0008_0080, 30, "output_down_port: port 3 after lane 7's receive reset");
    drain(PATH_WAIT);
    $display("output_down_port: %0d of %0d packets of path 8 delivered once port 3 was aligned", done_count(path_a),
             path_a.size());
  endtask

  // header-only packets adapter to adapter, then into each port's egress
  task automatic run_header_only_rate();
    int lengths [5];
    longint start_words [ADAPTERS];
    real rate;
    real lowest;
    real share;
    real lowest_share;
    int waited;
    bit all;
    lengths = '{0, 1, 2, 3, 32};
    bring_up();
    for (int p = 0; p < port_count; p++)
      program_path(p, 8, make_entry(4 + (p + 1) % 4, 16 + p, 0, 256));
    adapters_up();

    // 63-word receive buffers, every credit returned at once
    for (int a = 0; a < adapter_count; a++)
      out_pending[a] += 63 - ADAPTER_BUFFER;
    foreach (lengths[k]) begin
      for (int a = 0; a < adapter_count; a++) begin
        gen_targets[a].delete();
        gen_targets[a].push_back(request(4 + (a + 1) % 4, 5, lengths[k]));
      end
      start_traffic(0);
      wait_cycles(100);
      for (int a = 0; a < adapter_count; a++)
        start_words[a] = words_out[a];
      wait_cycles(500);
      lowest = 1.0;
      for (int a = 0; a < adapter_count; a++) begin
        rate = real'(words_out[a] - start_words[a]) / 500.0;
        if (rate < lowest)
          lowest = rate;
      end
      $display("header_only_rate: %0d-word packets adapter to adapter, %.3f words a cycle at the slowest output",
               lengths[k] + 1, lowest);
      check(lowest >= FULL_RATE_FLOOR,
            $sformatf("header_only_rate: %0d-word packets crossed from adapter to adapter at %.3f words a cycle, not 1.000",
                      lengths[k] + 1, lowest));
    end
    drain(2000);

    // Into each port's egress while the path still holds most of its 256 credits, so that only the
    // supply can leave a link slot idle. The window is taken on the lanes, from 40 cycles after the
    // first header there, and ends before the path has spent 256 words.
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      all = 1;
      for (int p = 0; p < port_count; p++)
        all &= link_granted_seen[p][8] && credit_available(p, 8) == 256;
    end while (!all && waited < 3000);
    check(all, "header_only_rate: the ports' egresses did not hold 256 credits for HopID 8");
    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      gen_targets[a].push_back(request(a, 8, 0));
    end
    for (int p = 0; p < port_count; p++)
      start_words[p] = words_abs[p][8];
    start_traffic(0);
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      all = 1;
      for (int p = 0; p < port_count; p++)
        all &= words_abs[p][8] > start_words[p];
    end while (!all && waited < 1000);
    check(all, "header_only_rate: a port sent no header of HopID 8 within 1000 cycles");
    wait_cycles(40);
    for (int p = 0; p < port_count; p++) begin
      slots[p] = 0;
      data_slots[p] = 0;
      idle_slots[p] = 0;
      credit_slots[p] = 0;
      align_slots[p] = 0;
    end
    measuring = 1;
    wait_cycles(300);
    measuring = 0;
    lowest = 1.0;
    lowest_share = 1.0;
    for (int p = 0; p < port_count; p++) begin
      rate = real'(data_slots[p]) / 300.0;
      share = real'(data_slots[p]) / real'(slots[p] - align_slots[p] - credit_slots[p] > 0 ? slots[p] - align_slots[p] - credit_slots[p] : 1);
      $display("header_only_rate: port %0d egress %.3f data words a cycle (link rate %.3f), data in %.3f of %0d link slots and in %.3f of the %0d that align and credit words leave",
               p, rate, LINK_RATE, real'(data_slots[p]) / real'(slots[p] > 0 ? slots[p] : 1), slots[p], share,
               slots[p] - align_slots[p] - credit_slots[p]);
      if (share < lowest_share)
        lowest_share = share;
      if (rate < lowest)
        lowest = rate;
    end
    $display("header_only_rate: slowest egress %.3f data words a cycle, lowest share of free link slots %.3f", lowest,
             lowest_share);
    check(lowest_share >= EGRESS_SHARE_FLOOR,
          $sformatf("header_only_rate: 1-word packets filled %.3f of a port's free link slots, so less than the link rate reached its egress",
                    lowest_share));
    for (int p = 0; p < port_count; p++)
      check(credit_available(p, 8) > 0, $sformatf("header_only_rate: port %0d ran out of credit inside the window", p));
    drain(PATH_WAIT);
  endtask


  // header_only_fill
  localparam int FILL_CYCLES = 3188;
  localparam int FILL_WARMUP = 300;
  localparam int FILL_INTERVALS = 20;
  localparam int FILL_CREDITS = 256;
  localparam real FILL_FLOOR = 0.975;

  int fill_percent = 50;

  // The partner of every port sends no packets. Its align pairs and syncs are those of the quiet partner,
  // and every other word is a credit word of HopIDs 0 to 7 in turn. Each granted total runs 256 ahead
  // of the most words that the port can have sent on its HopID by then, as from a partner that frees
  // every packet at once, so credit never holds a packet back and credit words reach the egress at the
  // link rate.
  function automatic void build_credit_partner(input int percent);
    logic [63:0] idle;
    logic [63:0] words [4];
    int          turn;
    int          sync_turn;
    int          credit_count;
    idle = make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0);
    play_control.delete();
    play_words.delete();
    turn = 0;
    sync_turn = 0;
    credit_count = 0;
    for (int k = 0; k < FILL_INTERVALS * ALIGN_INTERVAL; k++) begin
      for (int i = 0; i < 4; i++) begin
        words[i] = idle;
        if ($urandom_range(99, 0) < percent) begin
          words[i] = make_header(TYPE_CREDIT, 11'(turn), 6'd0, 3'd0,
                                 32'((FILL_CREDITS + 100 * credit_count / (8 * percent) + 1) % CREDIT_MODULUS));
          turn = (turn + 1) % 8;
          credit_count++;
        end
      end
      if (k % ALIGN_INTERVAL == 0) begin
        words[0] = make_header(TYPE_ALIGN, 11'd0, 6'd0, 3'd0, {ALIGN_MARKER, 10'd0, 6'd1, 8'(k / ALIGN_INTERVAL)});
        play_pair(1, words[0], words[1], words[2], words[3]);
      end else begin
        if (k % SYNC_INTERVAL == SYNC_INTERVAL / 2) begin
          words[1] = make_header(TYPE_SYNC, 11'(sync_turn), 6'd0, 3'd0, 32'd0);
          sync_turn = (sync_turn + 1) % PATHS;
        end
        play_pair(0, words[0], words[1], words[2], words[3]);
      end
    end
    for (int p = 0; p < port_count; p++)
      build_played_lanes(p);
  endfunction

  // data words in the link slots that align and credit words leave, lowest over the ports
  task automatic measure_fill(input string name, input int length, output real lowest_share);
    real share;
    int  free_slots;
    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      for (int h = 0; h < 8; h++)
        gen_targets[a].push_back(request(a, h, length));
      gen_in_turn[a] = 1;
      gen_turn[a] = 0;
    end
    start_traffic(0);
    wait_cycles(FILL_WARMUP);
    for (int p = 0; p < port_count; p++) begin
      slots[p] = 0;
      data_slots[p] = 0;
      idle_slots[p] = 0;
      credit_slots[p] = 0;
      align_slots[p] = 0;
    end
    measuring = 1;
    wait_cycles(FILL_CYCLES);
    measuring = 0;
    for (int a = 0; a < adapter_count; a++)
      gen_on[a] = 0;
    lowest_share = 1.0;
    for (int p = 0; p < port_count; p++) begin
      free_slots = slots[p] - align_slots[p] - credit_slots[p];
      share = real'(data_slots[p]) / real'(free_slots > 0 ? free_slots : 1);
      $display("%s: %0d-word packets, port %0d: %0d link slots, %0d align and %0d credit words, data in %.3f of the %0d left",
               name, length + 1, p, slots[p], align_slots[p], credit_slots[p], share, free_slots);
      check(play_armed[2 * p] && play_armed[2 * p + 1],
            $sformatf("%s: the partner's stream on port %0d ended inside the window", name, p));
      if (share < lowest_share)
        lowest_share = share;
    end
  endtask

  // Each adapter a sends to port a on HopIDs 0 to 7 in turn, on every cycle in which it holds an ad_in
  // credit, first 2-word and then header-only packets, each for 3 us. The partners' credit words meet
  // the egress charges at random phases, which the played streams' start on each port's own frame
  // boundary gives. header_only_fill takes a partner whose credit words take half of its words by
  // default (+fill_percent), header_only_fill_full one whose credit words take every word.
  task automatic run_header_only_fill(input string name, input int percent);
    real header_only;
    real two_words;
    bit  started;
    bring_up();
    adapters_up();
    for (int a = 0; a < adapter_count; a++)
      adapter_lossy[a] = 1;
    wait_cycles($urandom_range(200, 0));
    build_credit_partner(percent);
    for (int n = 0; n < lane_count; n++) begin
      play_start[n] = -1;
      play_armed[n] = 1;
    end
    do begin
      @(posedge clk_core);
      started = 1;
      for (int n = 0; n < lane_count; n++)
        started &= play_start[n] >= 0;
    end while (!started);
    wait_cycles(2 * FRAME_BLOCKS * BLOCK_CYCLES);

    measure_fill(name, 1, two_words);
    measure_fill(name, 0, header_only);
    $display("%s: credit words in %0d%% of the partner's words, lowest share of free link slots %.3f for 2-word packets, %.3f for header-only packets",
             name, percent, two_words, header_only);
    check(two_words >= FILL_FLOOR, $sformatf("%s: 2-word packets filled %.3f of a port's free link slots, less than %.3f",
                                             name, two_words, FILL_FLOOR));
    check(header_only >= FILL_FLOOR,
          $sformatf("%s: header-only packets filled %.3f of a port's free link slots, less than %.3f (2-word packets %.3f)",
                    name, header_only, FILL_FLOOR, two_words));
    clear_adapter_queues();
  endtask

  // Port 1's ingress is refused a record while the granted record ahead of it still waits for its free,
  // which headers arriving on the link hold back in tl_credit. Adapter 0 sends header-only packets on port
  // 1's paths 8 to 11 in turn. Path 9 leads to adapter 1, which returns no credits during a round, and the
  // others to adapters 3, 0 and 3. Adapters 0 and 3 take no credits back for 150 cycles in every 300, so
  // that the ingress builds a backlog and then retires a record every two cycles while the link still
  // brings headers.
  task automatic run_refusal_free_wait();
    bring_up();
    program_path(1, 8, make_entry(7, 24, 0, 64));
    program_path(1, 9, make_entry(5, 25, 64, 64));
    program_path(1, 10, make_entry(4, 26, 128, 64));
    program_path(1, 11, make_entry(7, 27, 192, 64));
    adapters_up();
    gen_targets[0].delete();
    for (int h = 8; h < 12; h++)
      gen_targets[0].push_back(request(1, h, 0));
    gen_in_turn[0] = 1;
    gen_turn[0] = 0;
    for (int round = 0; round < 6; round++) begin
      out_blocked[1] = 1;
      gen_left[0] = 4 * 100;
      gen_on[0] = 1;
      repeat (5) begin
        out_blocked[0] = 1;
        out_blocked[3] = 1;
        wait_cycles(150);
        out_blocked[0] = 0;
        out_blocked[3] = 0;
        wait_cycles(150);
      end
      out_blocked[1] = 0;
      drain(PATH_WAIT);
    end
    wait_credits(4000, 4'b0010);
    $display("refusal_free_wait: adapter 0 sent %0d packets on port 1's paths 8 to 11 in six rounds", serial[0]);
  endtask

  // Port 3's ingress is refused a record while the last word of the packet before it waits at the
  // crossbar for port 0's egress, which runs at the link rate. Adapter 1 sends on port 3's paths in
  // turn: 5 to 33 words on path 8, which leads through port 0 to adapter 0, then header-only packets on
  // path 9 to adapter 2, whose stream is down, and on paths 10 and 11 to adapter 3.
  task automatic run_refusal_last_word();
    int waited;
    bring_up();
    program_path(3, 8, make_entry(0, 12, 0, 128));
    program_path(0, 12, make_entry(4, 20, 0, 128));
    program_path(3, 9, make_entry(6, 21, 128, 64));
    program_path(3, 10, make_entry(7, 22, 192, 32));
    program_path(3, 11, make_entry(7, 23, 224, 32));
    adapters_up();
    out_enable[2] = 0;
    wait_cycles(20);
    gen_targets[1].delete();
    gen_targets[1].push_back(request(3, 8, -1));
    for (int h = 9; h < 12; h++)
      gen_targets[1].push_back(request(3, h, 0));
    gen_in_turn[1] = 1;
    gen_turn[1] = 0;
    gen_min_payload[1] = 4;
    gen_max_payload[1] = 32;
    gen_left[1] = 4 * 60;
    gen_on[1] = 1;
    waited = 0;
    while ((gen_left[1] != 0 || send_words[1].size() > 0) && waited < PATH_WAIT) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(400);
    out_enable[2] = 1;
    drain(PATH_WAIT);
    wait_credits(4000, 4'b1001);
    $display("refusal_last_word: adapter 1 sent %0d packets on port 3's paths 8 to 11, path 9's delivered once adapter 2 was up",
             serial[1]);
  endtask
