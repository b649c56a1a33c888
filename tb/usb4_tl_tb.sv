`timescale 1ns / 1ps

module usb4_tl_tb;

  import tl_pkg::*;
  import usb4_tl_link_pkg::*;
  import tl_router_model::*;

  localparam int SYNC_RUN = 16;
  localparam int PAIR_WINDOW = 100;
  localparam int MAX_PACKET = MAX_PAYLOAD + 1;
  localparam int ADAPTER_BUFFER = 40;
  localparam int BLOCK_CYCLES = 7;

  localparam int LATENCY_MARGIN = 16;
  localparam int RESUME_CYCLES = 300;

  typedef struct {
    int select;
    int hop;
    int length;
  } request_t;

  typedef struct {
    longint cycle;
    int     value;
  } event_t;

  // run settings
  string test_name;
  real   core_period_ns;
  int    seed;
  real   watchdog_us;

  // clocks and resets
  logic             clk_core = 1'b0;
  logic             cfg_clk = 1'b0;
  logic             scan_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             cfg_rst_n = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] tx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [LANES-1:0] tx_rst_n = '0;
  bit               clocks_configured = 0;
  int               port_period_ps [PORTS];
  int               tx_start_ps [LANES];
  int               rx_phase_ps [LANES];
  int               rx_slip_ps [LANES];

  // ports of the design
  logic [65:0]          phy_rx_data [LANES] = '{default: '0};
  logic [65:0]          phy_tx_data [LANES];
  logic [ADAPTERS-1:0]  ad_in_valid = '0;
  logic [63:0]          ad_in_data [ADAPTERS];
  logic [ADAPTERS-1:0]  ad_in_credit;
  logic [ADAPTERS-1:0]  ad_in_src_ready = '0;
  logic [ADAPTERS-1:0]  ad_in_dst_ready;
  logic [ADAPTERS-1:0]  ad_out_valid;
  logic [63:0]          ad_out_data [ADAPTERS];
  logic [ADAPTERS-1:0]  ad_out_credit = '0;
  logic [ADAPTERS-1:0]  ad_out_src_ready;
  logic [ADAPTERS-1:0]  ad_out_dst_ready = '0;
  logic                 reg_req = 1'b0;
  logic                 reg_write = 1'b0;
  logic [7:0]           reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  usb4_tl dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .phy_rx_data_0(phy_rx_data[0]),
    .tx_clk_0(tx_clk[0]),
    .tx_rst_n_0(tx_rst_n[0]),
    .phy_tx_data_0(phy_tx_data[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .phy_rx_data_1(phy_rx_data[1]),
    .tx_clk_1(tx_clk[1]),
    .tx_rst_n_1(tx_rst_n[1]),
    .phy_tx_data_1(phy_tx_data[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .phy_rx_data_2(phy_rx_data[2]),
    .tx_clk_2(tx_clk[2]),
    .tx_rst_n_2(tx_rst_n[2]),
    .phy_tx_data_2(phy_tx_data[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .phy_rx_data_3(phy_rx_data[3]),
    .tx_clk_3(tx_clk[3]),
    .tx_rst_n_3(tx_rst_n[3]),
    .phy_tx_data_3(phy_tx_data[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .phy_rx_data_4(phy_rx_data[4]),
    .tx_clk_4(tx_clk[4]),
    .tx_rst_n_4(tx_rst_n[4]),
    .phy_tx_data_4(phy_tx_data[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .phy_rx_data_5(phy_rx_data[5]),
    .tx_clk_5(tx_clk[5]),
    .tx_rst_n_5(tx_rst_n[5]),
    .phy_tx_data_5(phy_tx_data[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .phy_rx_data_6(phy_rx_data[6]),
    .tx_clk_6(tx_clk[6]),
    .tx_rst_n_6(tx_rst_n[6]),
    .phy_tx_data_6(phy_tx_data[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .phy_rx_data_7(phy_rx_data[7]),
    .tx_clk_7(tx_clk[7]),
    .tx_rst_n_7(tx_rst_n[7]),
    .phy_tx_data_7(phy_tx_data[7]),
    .ad_in_valid_0(ad_in_valid[0]),
    .ad_in_data_0(ad_in_data[0]),
    .ad_in_credit_0(ad_in_credit[0]),
    .ad_in_src_ready_0(ad_in_src_ready[0]),
    .ad_in_dst_ready_0(ad_in_dst_ready[0]),
    .ad_out_valid_0(ad_out_valid[0]),
    .ad_out_data_0(ad_out_data[0]),
    .ad_out_credit_0(ad_out_credit[0]),
    .ad_out_src_ready_0(ad_out_src_ready[0]),
    .ad_out_dst_ready_0(ad_out_dst_ready[0]),
    .ad_in_valid_1(ad_in_valid[1]),
    .ad_in_data_1(ad_in_data[1]),
    .ad_in_credit_1(ad_in_credit[1]),
    .ad_in_src_ready_1(ad_in_src_ready[1]),
    .ad_in_dst_ready_1(ad_in_dst_ready[1]),
    .ad_out_valid_1(ad_out_valid[1]),
    .ad_out_data_1(ad_out_data[1]),
    .ad_out_credit_1(ad_out_credit[1]),
    .ad_out_src_ready_1(ad_out_src_ready[1]),
    .ad_out_dst_ready_1(ad_out_dst_ready[1]),
    .ad_in_valid_2(ad_in_valid[2]),
    .ad_in_data_2(ad_in_data[2]),
    .ad_in_credit_2(ad_in_credit[2]),
    .ad_in_src_ready_2(ad_in_src_ready[2]),
    .ad_in_dst_ready_2(ad_in_dst_ready[2]),
    .ad_out_valid_2(ad_out_valid[2]),
    .ad_out_data_2(ad_out_data[2]),
    .ad_out_credit_2(ad_out_credit[2]),
    .ad_out_src_ready_2(ad_out_src_ready[2]),
    .ad_out_dst_ready_2(ad_out_dst_ready[2]),
    .ad_in_valid_3(ad_in_valid[3]),
    .ad_in_data_3(ad_in_data[3]),
    .ad_in_credit_3(ad_in_credit[3]),
    .ad_in_src_ready_3(ad_in_src_ready[3]),
    .ad_in_dst_ready_3(ad_in_dst_ready[3]),
    .ad_out_valid_3(ad_out_valid[3]),
    .ad_out_data_3(ad_out_data[3]),
    .ad_out_credit_3(ad_out_credit[3]),
    .ad_out_src_ready_3(ad_out_src_ready[3]),
    .ad_out_dst_ready_3(ad_out_dst_ready[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // loop bounds kept in variables, so that loops in the run code stay loops
  int     port_count = PORTS;
  int     path_count = PATHS;
  int     lane_count = LANES;
  int     adapter_count = ADAPTERS;
  int     frame_count = FRAME_BLOCKS;

  // results
  int     checks = 0;
  int     errors = 0;
  bit     finished = 0;
  longint core_cycle = 0;
  bit     reset_active;
  bit     lossy_window;
  bit     adapter_lossy [ADAPTERS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t ns cycle %0d: %s", $time, core_cycle, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("delivered %0d packets, %0d lost where allowed, %0d checks, %0d errors",
             tl_router_model::delivered, tl_router_model::lost, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  initial begin : core_clock
    wait (clocks_configured);
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin : register_clock
    wait (clocks_configured);
    #1.3;
    forever begin
      cfg_clk = 1'b1;
      #2.5;
      cfg_clk = 1'b0;
      #2.5;
    end
  end

  initial begin : test_clock
    wait (clocks_configured);
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // loopback and transmit monitor state
  logic [127:0]  frame_keys [FRAME_BLOCKS];
  logic [65:0]   line [LANES][$];
  longint        pushed [LANES];
  longint        popped [LANES];
  int            line_depth [LANES];
  int            line_slip [LANES];
  logic [65:0]   first_half [LANES];
  bit            have_first [LANES];
  int            valid_run [LANES];
  bit            block_lock [LANES];
  bit            frame_lock [LANES];
  int            frame_position [LANES];
  int            frame_bad [LANES];
  int            lane_epoch [LANES];
  line_block_t   window [LANES][$];
  logic [131:0]  frame_plain [LANES][FRAME_BLOCKS];
  lane_block_t   decoded [LANES][$];

  for (genvar n = 0; n < LANES; n++) begin : lane
    initial begin
      wait (clocks_configured);
      #(tx_start_ps[n] / 1000.0);
      forever begin
        tx_clk[n] = 1'b1;
        #((port_period_ps[n / 2] / 2) / 1000.0);
        tx_clk[n] = 1'b0;
        #((port_period_ps[n / 2] - port_period_ps[n / 2] / 2) / 1000.0);
      end
    end

    // the receive clock is the transmit clock delayed by the line
    initial begin
      wait (clocks_configured);
      #((tx_start_ps[n] + rx_phase_ps[n]) / 1000.0);
      forever begin
        rx_clk[n] = 1'b1;
        #((port_period_ps[n / 2] / 2) / 1000.0);
        rx_clk[n] = 1'b0;
        #((port_period_ps[n / 2] - port_period_ps[n / 2] / 2 + rx_slip_ps[n]) / 1000.0);
        rx_slip_ps[n] = 0;
      end
    end

    always @(posedge tx_clk[n]) begin
      logic [65:0] half;
      half = phy_tx_data[n];
      if ($isunknown(half))
        half = '0;
      line[n].push_back(half);
      pushed[n]++;
      monitor_half(n, half);
    end

    always @(posedge rx_clk[n]) begin
      logic [65:0] current;
      logic [65:0] following;
      while (line[n].size() > line_depth[n] + 2) begin
        void'(line[n].pop_front());
        popped[n]++;
      end
      if (line[n].size() > line_depth[n]) begin
        current = line[n].pop_front();
        popped[n]++;
        following = line[n][0];
        phy_rx_data[n] <= 66'({following, current} >> line_slip[n]);
      end
    end
  end

  // flips bits of one half block still in the line; false when it has left
  function automatic bit corrupt_half(input int n, input longint index, input logic [65:0] mask);
    longint position;
    position = index - 1 - popped[n];
    if (position < 1 || position >= line[n].size())
      return 0;
    line[n][position] = line[n][position] ^ mask;
    return 1;
  endfunction

  // flips payload bits of one block given by the index of its second half
  function automatic bit corrupt_block(input int n, input longint index, input logic [131:0] mask);
    if (index - 2 - popped[n] < 1)
      return 0;
    void'(corrupt_half(n, index - 1, mask[65:0]));
    void'(corrupt_half(n, index, mask[131:66]));
    return 1;
  endfunction

  function automatic void lane_unlock(input int n);
    block_lock[n] = 0;
    frame_lock[n] = 0;
    valid_run[n] = 0;
    window[n].delete();
    lane_epoch[n]++;
  endfunction

  function automatic void emit_block(input int n, input line_block_t block, input logic [131:0] plain);
    lane_block_t lane_block;
    lane_block.control = plain[1:0] == SYNC_CTRL;
    lane_block.payload = plain[131:4];
    lane_block.cycle = block.cycle;
    lane_block.stamp = block.stamp;
    lane_block.index = block.index;
    decoded[n].push_back(lane_block);
  endfunction

  function automatic void frame_search(input int n, input line_block_t block);
    logic [131:0] plain [FRAME_BLOCKS];
    window[n].push_back(block);
    if (window[n].size() < FRAME_BLOCKS)
      return;
    for (int b = 0; b < frame_count; b++)
      plain[b] = descramble(window[n][b].raw, frame_keys[b]);
    if (frame_syndromes(plain) != 24'h0) begin
      void'(window[n].pop_front());
      return;
    end
    frame_lock[n] = 1;
    frame_bad[n] = 0;
    frame_position[n] = 0;
    for (int b = 0; b < frame_count; b++)
      emit_block(n, window[n][b], plain[b]);
    window[n].delete();
  endfunction

  function automatic void frame_track(input int n, input line_block_t block);
    logic [131:0] plain;
    logic [131:0] frame [FRAME_BLOCKS];
    plain = descramble(block.raw, frame_keys[frame_position[n]]);
    frame_plain[n][frame_position[n]] = plain;
    emit_block(n, block, plain);
    frame_position[n]++;
    if (frame_position[n] < FRAME_BLOCKS)
      return;
    frame_position[n] = 0;
    for (int b = 0; b < frame_count; b++)
      frame[b] = frame_plain[n][b];
    if (frame_syndromes(frame) == 24'h0) begin
      frame_bad[n] = 0;
    end else begin
      frame_bad[n]++;
      if (frame_bad[n] >= 2)
        lane_unlock(n);
    end
  endfunction

  function automatic void monitor_half(input int n, input logic [65:0] half);
    line_block_t block;
    if (!have_first[n]) begin
      first_half[n] = half;
      have_first[n] = 1;
      return;
    end
    have_first[n] = 0;
    block.raw = {half, first_half[n]};
    block.cycle = core_cycle;
    block.stamp = $realtime;
    block.index = pushed[n];
    if (!sync_valid(block.raw)) begin
      if (block_lock[n])
        lane_unlock(n);
      valid_run[n] = 0;
      first_half[n] = half;
      have_first[n] = 1;
      return;
    end
    if (!block_lock[n]) begin
      valid_run[n]++;
      if (valid_run[n] >= SYNC_RUN)
        block_lock[n] = 1;
      return;
    end
    if (!frame_lock[n])
      frame_search(n, block);
    else
      frame_track(n, block);
  endfunction

  // transmit stream of each port, decoded from its two lanes
  bit          paired [PORTS];
  int          seen_epoch [LANES];
  bit          disturbed [PORTS];
  longint      resume_cycle [PORTS];
  int          aligns_since_pair [PORTS];
  bit          sync_exact [PORTS];
  bit          in_packet [PORTS];
  logic [31:0] packet_user [PORTS];
  int          packet_hop [PORTS];
  int          packet_length [PORTS];
  int          packet_index [PORTS];
  bit          packet_known [PORTS];
  realtime     lane_skew [PORTS];
  longint      pairs [PORTS];
  longint      sync_count [PORTS];
  longint      abort_count [PORTS];
  longint      lane_cycle [logic [31:0]];

  // slot counts while measuring
  bit          measuring;
  longint      slots [PORTS];
  longint      lost_slots [PORTS];
  longint      data_slots [PORTS];
  longint      idle_slots [PORTS];
  longint      idle_events [PORTS][$];

  // credit view of each path, unwrapped
  bit          hop_active [PORTS][PATHS];
  longint      words_abs [PORTS][PATHS];
  longint      granted_abs [PORTS][PATHS];
  int          granted_raw [PORTS][PATHS];
  event_t      credit_events [PORTS][PATHS][$];
  longint      ready_abs [PORTS][PATHS];
  event_t      ready_events [PORTS][PATHS][$];
  longint      last_credit_cycle [PORTS][PATHS];
  int          first_credit [PORTS][PATHS];
  longint      tx_min = 64'd1000000;
  longint      rx_lag = 64'd1000000;

  // corruption requests, served by the parser
  int          corrupt_credit_port = -1;
  int          corrupt_header_port = -1;
  int          corrupt_header_hop;
  int          expected_hec_errors [PORTS];
  bit          doomed [logic [31:0]];

  function automatic void reset_credit_view(input int p, input int h);
    words_abs[p][h] = 0;
    granted_abs[p][h] = 0;
    granted_raw[p][h] = 0;
    credit_events[p][h].delete();
    ready_abs[p][h] = 0;
    ready_events[p][h].delete();
    first_credit[p][h] = -1;
    hop_active[p][h] = 0;
  endfunction

  // an idle word at cycle t was lost when a whole packet was waiting and the egress held credit for
  // any packet: credit words seen on the lane before t less the credit return lag, minus the words on
  // the lane by t plus the grant-to-lane latency and two packet times (judged that much later)
  function automatic bit port_waiting(input int p, input longint t);
    event_t item;
    for (int h = 0; h < path_count; h++) begin
      if (!hop_active[p][h])
        continue;
      while (ready_events[p][h].size() > 0 && ready_events[p][h][0].cycle + tx_min <= t) begin
        item = ready_events[p][h].pop_front();
        ready_abs[p][h] += item.value;
      end
      while (credit_events[p][h].size() > 0 && credit_events[p][h][0].cycle + rx_lag - LATENCY_MARGIN <= t) begin
        item = credit_events[p][h].pop_front();
        granted_abs[p][h] += (item.value - granted_raw[p][h] + CREDIT_MODULUS) % CREDIT_MODULUS;
        granted_raw[p][h] = item.value;
      end
      if (ready_abs[p][h] > words_abs[p][h] && granted_abs[p][h] - words_abs[p][h] >= MAX_PACKET)
        return 1;
    end
    return 0;
  endfunction

  function automatic void judge_idle(input int p);
    longint t;
    while (idle_events[p].size() > 0 && idle_events[p][0] + tx_min - LATENCY_MARGIN + 2 * MAX_PACKET <= core_cycle) begin
      t = idle_events[p].pop_front();
      if (port_waiting(p, t))
        lost_slots[p]++;
    end
  endfunction

  // flips one bit in each of two symbols of a word's low half, which the FEC cannot correct
  function automatic bit corrupt_word(input int p, input lane_block_t low, input int i);
    logic [131:0] mask;
    mask = '0;
    mask[32 * i + 4 + 12] = 1'b1;
    mask[32 * i + 4 + 20] = 1'b1;
    return corrupt_block(2 * p, low.index, mask);
  endfunction

  function automatic void idle_word(input int p);
    if (!measuring)
      return;
    idle_slots[p]++;
    idle_events[p].push_back(core_cycle);
  endfunction

  function automatic void credit_word(input int p, input int hop, input int total, input lane_block_t low, input int i);
    if (hop >= PATHS) begin
      if (!disturbed[p])
        fail($sformatf("port %0d sent a credit word for HopID %0d", p, hop));
      return;
    end
    if (!link_granted_seen[p][hop])
      first_credit[p][hop] = total;
    link_granted[p][hop] = total;
    link_granted_seen[p][hop] = 1;
    credit_events[p][hop].push_back('{cycle: core_cycle, value: total});
    last_credit_cycle[p][hop] = core_cycle;
    if (corrupt_credit_port == p && corrupt_word(p, low, i)) begin
      corrupt_credit_port = -1;
      expected_hec_errors[p]++;
      $display("corrupted credit word of port %0d HopID %0d total %0d at cycle %0d", p, hop, total, core_cycle);
    end
  endfunction

  function automatic void sync_word(input int p, input int hop, input int total);
    sync_count[p]++;
    if (hop >= PATHS) begin
      if (!disturbed[p])
        fail($sformatf("port %0d sent a credit sync for HopID %0d", p, hop));
      return;
    end
    if (sync_exact[p] && !disturbed[p])
      check(total == link_words[p][hop],
            $sformatf("port %0d credit sync for HopID %0d carries %0d, %0d words were sent", p, hop, total, link_words[p][hop]));
    link_words[p][hop] = total;
  endfunction

  function automatic void start_link_packet(input int p, input logic [63:0] word, input lane_block_t low, input int i);
    logic [31:0] user;
    int hop;
    int length;
    bit known;
    user = word[63:32];
    hop = int'(word_hop(word));
    length = int'(word_length(word));
    known = tl_router_model::packets.exists(user);
    if (!disturbed[p]) begin
      check(word_select(word) == 3'd0, $sformatf("port %0d header %h has a select field on the link", p, word));
      check(length <= MAX_PAYLOAD, $sformatf("port %0d header %h is longer than %0d words", p, word, MAX_PACKET));
      if (known)
        check(length == tl_router_model::packets[user].length,
              $sformatf("port %0d header %h changed the packet length", p, word));
      else if (!doomed.exists(user))
        fail($sformatf("port %0d sent unknown header %h", p, word));
      if (hop < PATHS && link_granted_seen[p][hop] && sync_exact[p])
        check(credit_available(p, hop) >= length + 1,
              $sformatf("port %0d sent %0d words on HopID %0d holding %0d credits", p, length + 1, hop, credit_available(p, hop)));
    end
    if (known && !lane_cycle.exists(user)) begin
      lane_cycle[user] = core_cycle;
      if (core_cycle - tl_router_model::packets[user].sent_cycle < tx_min)
        tx_min = core_cycle - tl_router_model::packets[user].sent_cycle;
    end
    if (hop < PATHS) begin
      words_abs[p][hop]++;
      link_words[p][hop] = (link_words[p][hop] + 1) % CREDIT_MODULUS;
    end
    if (corrupt_header_port == p && hop == corrupt_header_hop && known && corrupt_word(p, low, i)) begin
      corrupt_header_port = -1;
      doomed[user] = 1;
      set_lossy(user);
      expected_hec_errors[p] += 1 + length;
      $display("corrupted header %h on port %0d at cycle %0d", word, p, core_cycle);
    end
    if (measuring)
      data_slots[p]++;
    if (length > 0) begin
      in_packet[p] = 1;
      packet_user[p] = user;
      packet_hop[p] = hop;
      packet_length[p] = length;
      packet_index[p] = 0;
      packet_known[p] = known || doomed.exists(user);
    end
  endfunction

  function automatic void parse_word(input int p, input int i, input logic [63:0] word, input bit control,
                                     input bit align, input lane_block_t low);
    logic [3:0] kind;
    int hop;
    int total;
    bit strict;
    kind = word_type(word);
    hop = int'(word_hop(word));
    total = int'(word_total(word));
    strict = !disturbed[p];
    if (measuring)
      slots[p]++;

    // payload
    if (!control && in_packet[p]) begin
      if (strict && packet_known[p] && word != payload_word(packet_user[p], packet_index[p])) begin
        if (hec_ok(word) && kind == TYPE_IDLE)
          fail($sformatf("port %0d sent an idle word inside packet %h", p, packet_user[p]));
        else
          fail($sformatf("port %0d packet %h word %0d is %h", p, packet_user[p], packet_index[p] + 1, word));
      end
      if (packet_hop[p] < PATHS) begin
        words_abs[p][packet_hop[p]]++;
        link_words[p][packet_hop[p]] = (link_words[p][packet_hop[p]] + 1) % CREDIT_MODULUS;
      end
      if (measuring)
        data_slots[p]++;
      packet_index[p]++;
      if (packet_index[p] == packet_length[p])
        in_packet[p] = 0;
      return;
    end

    if (!hec_ok(word)) begin
      if (strict)
        fail($sformatf("port %0d sent word %h with a bad HEC", p, word));
      return;
    end
    if (strict)
      checks++;

    if (control) begin
      if (align && i > 0 && kind != TYPE_IDLE && kind != TYPE_CREDIT && strict)
        fail($sformatf("port %0d align block pair carries word %h", p, word));
      case (kind)
        TYPE_IDLE: idle_word(p);
        TYPE_CREDIT: credit_word(p, hop, total, low, i);
        TYPE_SYNC: begin
          if (in_packet[p] && strict)
            fail($sformatf("port %0d sent a credit sync inside packet %h", p, packet_user[p]));
          sync_word(p, hop, total);
        end
        TYPE_ABORT: begin
          abort_count[p]++;
          if (in_packet[p] && packet_hop[p] < PATHS)
            link_words[p][packet_hop[p]] = (link_words[p][packet_hop[p]] + packet_length[p] - packet_index[p]) % CREDIT_MODULUS;
          in_packet[p] = 0;
        end
        TYPE_ALIGN: begin
          if (i != 0 && strict)
            fail($sformatf("port %0d sent an align word in place %0d", p, i));
        end
        TYPE_DATA: idle_word(p);
        default: begin
          if (strict)
            fail($sformatf("port %0d sent word %h in a control block pair", p, word));
        end
      endcase
      return;
    end

    case (kind)
      TYPE_DATA: start_link_packet(p, word, low, i);
      TYPE_IDLE: idle_word(p);
      TYPE_CREDIT: credit_word(p, hop, total, low, i);
      TYPE_SYNC: sync_word(p, hop, total);
      default: begin
        if (strict)
          fail($sformatf("port %0d sent word %h in a data block pair", p, word));
      end
    endcase
  endfunction

  function automatic void parse_pair(input int p, input lane_block_t low, input lane_block_t high);
    bit align;
    if (low.control != high.control) begin
      if (!disturbed[p])
        fail($sformatf("port %0d lanes sent different sync fields in one block pair", p));
      paired[p] = 0;
      return;
    end
    align = is_align_pair(low, high);
    if (low.control && low.payload[11:8] == TYPE_ALIGN && !align) begin
      if (!disturbed[p])
        fail($sformatf("port %0d align blocks of its lanes do not match", p));
      paired[p] = 0;
      return;
    end
    if (align) begin
      aligns_since_pair[p]++;
      lane_skew[p] = high.stamp - low.stamp;
    end
    pairs[p]++;
    for (int i = 0; i < 4; i++)
      parse_word(p, i, pair_word(low, high, i), low.control, align, low);
    if (disturbed[p] && aligns_since_pair[p] >= 2 && !reset_active)
      disturbed[p] = 0;
  endfunction

  function automatic void pair_search(input int p);
    int low;
    int high;
    int found;
    lane_block_t head;
    low = 2 * p;
    high = low + 1;
    while (decoded[low].size() > 0) begin
      head = decoded[low][0];
      while (decoded[high].size() > 0 && decoded[high][0].cycle < head.cycle - PAIR_WINDOW)
        void'(decoded[high].pop_front());
      if (!(head.control && head.payload[11:8] == TYPE_ALIGN) || head.cycle < resume_cycle[p]) begin
        void'(decoded[low].pop_front());
        continue;
      end
      found = -1;
      for (int k = 0; k < decoded[high].size(); k++) begin
        if (decoded[high][k].cycle > head.cycle + PAIR_WINDOW)
          break;
        if (is_align_pair(head, decoded[high][k])) begin
          found = k;
          break;
        end
      end
      if (found >= 0) begin
        repeat (found)
          void'(decoded[high].pop_front());
        paired[p] = 1;
        in_packet[p] = 0;
        aligns_since_pair[p] = 0;
        return;
      end
      if (decoded[high].size() > 0 && decoded[high][decoded[high].size() - 1].cycle > head.cycle + PAIR_WINDOW) begin
        void'(decoded[low].pop_front());
        continue;
      end
      return;
    end
    while (decoded[high].size() > 512)
      void'(decoded[high].pop_front());
  endfunction

  function automatic void port_monitor(input int p);
    int low;
    int high;
    low = 2 * p;
    high = low + 1;
    if (lane_epoch[low] != seen_epoch[low] || lane_epoch[high] != seen_epoch[high]) begin
      seen_epoch[low] = lane_epoch[low];
      seen_epoch[high] = lane_epoch[high];
      if (paired[p] && !disturbed[p])
        fail($sformatf("port %0d transmit lanes lost block or frame lock", p));
      paired[p] = 0;
    end
    judge_idle(p);
    if (!paired[p])
      pair_search(p);
    while (paired[p] && decoded[low].size() > 0 && decoded[high].size() > 0)
      parse_pair(p, decoded[low].pop_front(), decoded[high].pop_front());
  endfunction

  // adapter streams into the design
  bit          in_enable [ADAPTERS];
  int          in_credits [ADAPTERS];
  logic [63:0] send_words [ADAPTERS][$];
  int          send_index [ADAPTERS];
  logic [31:0] send_user [ADAPTERS];
  request_t    send_request [ADAPTERS];
  int          pause_left [ADAPTERS];
  int          serial [ADAPTERS];
  request_t    manual [ADAPTERS][$];
  bit          gen_on [ADAPTERS];
  int          gen_left [ADAPTERS];
  request_t    gen_targets [ADAPTERS][$];
  int          gen_min_payload [ADAPTERS];
  int          gen_max_payload [ADAPTERS];
  int          gen_pause_percent [ADAPTERS];
  bit          gen_in_turn [ADAPTERS];
  int          gen_turn [ADAPTERS];
  longint      packets_in [ADAPTERS];
  int          aborted_in;

  // adapter streams out of the design
  bit          out_enable [ADAPTERS];
  bit          out_blocked [ADAPTERS];
  bit          out_was_up [ADAPTERS];
  int          out_given [ADAPTERS];
  int          out_received [ADAPTERS];
  int          out_pending [ADAPTERS];
  longint      out_drop_cycle [ADAPTERS];
  bit          recv_active [ADAPTERS];
  bit          recv_known [ADAPTERS];
  logic [31:0] recv_user [ADAPTERS];
  int          recv_length [ADAPTERS];
  int          recv_index [ADAPTERS];
  longint      words_out [ADAPTERS];
  longint      last_delivery_cycle [ADAPTERS];
  logic [31:0] last_delivered_user [ADAPTERS];
  longint      delivered_per_hop [PORTS][PATHS];

  function automatic request_t request(input int select, input int hop, input int length);
    request_t item;
    item.select = select;
    item.hop = hop;
    item.length = length;
    return item;
  endfunction

  function automatic void start_adapter_packet(input int a, input request_t item);
    logic [31:0] user;
    logic [63:0] header;
    logic [63:0] expected;
    int destination;
    packet_t packet;
    user = {2'(a), 30'(serial[a])};
    serial[a]++;
    header = make_header(TYPE_DATA, 11'(item.hop), 6'(item.length), 3'(item.select), user);
    send_words[a].delete();
    send_words[a].push_back(header);
    for (int j = 0; j < item.length; j++)
      send_words[a].push_back(payload_word(user, j));
    send_index[a] = 0;
    send_user[a] = user;
    send_request[a] = item;
    if (route(a, header, destination, expected)) begin
      packet.user = user;
      packet.source = a;
      packet.destination = destination;
      packet.header = header;
      packet.expected_header = expected;
      packet.length = item.length;
      packet.flow = flow_key(a, header);
      packet.sent_cycle = core_cycle;
      packet.lossy = lossy_window || adapter_lossy[a];
      packet.complete = 0;
      expect_packet(packet);
    end else begin
      doomed[user] = 1;
    end
  endfunction

  function automatic void next_adapter_packet(input int a);
    request_t item;
    int count;
    if (manual[a].size() > 0) begin
      item = manual[a].pop_front();
    end else if (gen_on[a] && gen_left[a] != 0 && gen_targets[a].size() > 0) begin
      count = gen_targets[a].size();
      if (gen_in_turn[a]) begin
        item = gen_targets[a][gen_turn[a] % count];
        gen_turn[a]++;
      end else begin
        item = gen_targets[a][$urandom_range(count - 1)];
      end
      if (item.length < 0)
        item.length = $urandom_range(gen_max_payload[a], gen_min_payload[a]);
      if (gen_left[a] > 0)
        gen_left[a]--;
    end else begin
      return;
    end
    start_adapter_packet(a, item);
  endfunction

  function automatic void abandon_adapter_packet(input int a);
    doomed[send_user[a]] = 1;
    set_lossy(send_user[a]);
    send_words[a].delete();
    send_index[a] = 0;
    aborted_in++;
  endfunction

  task automatic adapter_in_step(input int a);
    bit up;
    logic [63:0] word;
    up = ad_in_src_ready[a] && ad_in_dst_ready[a] === 1'b1;
    ad_in_src_ready[a] <= in_enable[a];
    if (!up) begin
      in_credits[a] = 0;
      if (send_words[a].size() > 0 && send_index[a] > 0)
        abandon_adapter_packet(a);
      ad_in_valid[a] <= 1'b0;
      return;
    end
    if (ad_in_credit[a] === 1'b1) begin
      in_credits[a]++;
      check(in_credits[a] <= ADAPTER_FIFO_DEPTH,
            $sformatf("adapter %0d was given more than %0d credits", a, ADAPTER_FIFO_DEPTH));
    end
    if (send_words[a].size() == 0)
      next_adapter_packet(a);
    if (pause_left[a] > 0) begin
      pause_left[a]--;
      ad_in_valid[a] <= 1'b0;
      return;
    end
    if (send_words[a].size() == 0 || in_credits[a] == 0 || !in_enable[a]) begin
      ad_in_valid[a] <= 1'b0;
      return;
    end
    word = send_words[a].pop_front();
    ad_in_valid[a] <= 1'b1;
    ad_in_data[a] <= word;
    in_credits[a]--;
    if (send_index[a] == 0 && tl_router_model::packets.exists(send_user[a]))
      tl_router_model::packets[send_user[a]].sent_cycle = core_cycle;
    send_index[a]++;
    if (send_words[a].size() == 0) begin
      packets_in[a]++;
      send_index[a] = 0;
      if (send_request[a].select < PORTS && send_request[a].hop < PATHS) begin
        ready_events[send_request[a].select][send_request[a].hop].push_back('{cycle: core_cycle, value: send_request[a].length + 1});
        hop_active[send_request[a].select][send_request[a].hop] = 1;
      end
    end else if (gen_pause_percent[a] > 0 && $urandom_range(99) < gen_pause_percent[a]) begin
      pause_left[a] = $urandom_range(6, 1);
    end
  endtask

  function automatic void receive_word(input int a, input logic [63:0] word);
    string message;
    logic [31:0] user;
    if (recv_active[a]) begin
      if (recv_known[a])
        check(word == payload_word(recv_user[a], recv_index[a]),
              $sformatf("adapter %0d packet %h word %0d is %h, expected %h", a, recv_user[a], recv_index[a] + 1,
                        word, payload_word(recv_user[a], recv_index[a])));
      recv_index[a]++;
      if (recv_index[a] < recv_length[a])
        return;
    end else begin
      user = word[63:32];
      recv_user[a] = user;
      recv_length[a] = int'(word_length(word));
      recv_index[a] = 0;
      recv_known[a] = 0;
      checks++;
      if (!hec_ok(word) || word_type(word) != TYPE_DATA) begin
        fail($sformatf("adapter %0d got header %h with a bad HEC or type", a, word));
      end else begin
        message = arrival(a, word);
        if (message != "")
          fail(message);
        else
          recv_known[a] = 1;
        if (doomed.exists(user))
          fail($sformatf("adapter %0d got packet %h that was aborted or had a corrupted header", a, user));
        if (recv_known[a] && lane_cycle.exists(user) && core_cycle - lane_cycle[user] < rx_lag)
          rx_lag = core_cycle - lane_cycle[user];
      end
      if (recv_length[a] > 0) begin
        recv_active[a] = 1;
        return;
      end
    end
    recv_active[a] = 0;
    if (recv_known[a]) begin
      retire(recv_user[a]);
      lane_cycle.delete(recv_user[a]);
    end
    last_delivery_cycle[a] = core_cycle;
    last_delivered_user[a] = recv_user[a];
  endfunction

  task automatic adapter_out_step(input int a);
    bit up;
    up = ad_out_dst_ready[a] && ad_out_src_ready[a] === 1'b1;
    if (ad_out_valid[a] === 1'b1) begin
      if (!up || out_received[a] >= out_given[a]) begin
        if (core_cycle - out_drop_cycle[a] > 3)
          fail($sformatf("adapter %0d got a word %s", a, up ? "without a credit" : "while its stream was down"));
      end else begin
        out_received[a]++;
        out_pending[a]++;
        words_out[a]++;
        receive_word(a, ad_out_data[a]);
      end
    end
    if (!up) begin
      if (out_was_up[a]) begin
        out_drop_cycle[a] = core_cycle;
        if (recv_active[a] && recv_known[a])
          abandon(recv_user[a]);
        recv_active[a] = 0;
      end
      out_was_up[a] = 0;
      out_given[a] = 0;
      out_received[a] = 0;
      out_pending[a] = ADAPTER_BUFFER;
      ad_out_credit[a] <= 1'b0;
    end else begin
      out_was_up[a] = 1;
      if (!out_blocked[a] && out_pending[a] > 0) begin
        ad_out_credit[a] <= 1'b1;
        out_pending[a]--;
        out_given[a]++;
      end else begin
        ad_out_credit[a] <= 1'b0;
      end
    end
    if (ad_out_dst_ready[a] && !out_enable[a])
      out_drop_cycle[a] = core_cycle;
    ad_out_dst_ready[a] <= out_enable[a];
  endtask

  always @(posedge clk_core) begin
    for (int a = 0; a < adapter_count; a++) begin
      adapter_in_step(a);
      adapter_out_step(a);
    end
    for (int p = 0; p < port_count; p++)
      port_monitor(p);
  end

  // register port
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge cfg_clk);
      waited++;
    end
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    check(reg_ack === 1'b1, $sformatf("no acknowledge for register %s of 0x%02h", write ? "write" : "read", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    check(reg_ack === 1'b0, $sformatf("acknowledge of register 0x%02h stayed high", address));
  endtask

  // one process runs every handshake, which keeps the run code small
  bit          transfer_start;
  bit          transfer_done;
  bit          transfer_write;
  logic [7:0]  transfer_address;
  logic [31:0] transfer_data;
  logic [31:0] transfer_result;

  initial begin : register_server
    forever begin
      wait (transfer_start);
      transfer_start = 0;
      register_access(transfer_write, transfer_address, transfer_data, transfer_result);
      transfer_done = 1;
    end
  end

  task automatic register_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    transfer_write = write;
    transfer_address = address;
    transfer_data = data;
    transfer_done = 0;
    transfer_start = 1;
    wait (transfer_done);
    read_data = transfer_result;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_transfer(1'b1, address, data, ignored);
    tl_router_model::register_write(address, data);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    logic [31:0] expected;
    register_transfer(1'b0, address, 32'h0, data);
    if (register_expect(address, expected))
      check(data === expected, $sformatf("register 0x%02h reads %h, expected %h", address, data, expected));
  endtask

  task automatic program_path(input int p, input int h, input path_entry_t entry);
    logic [45:0] bits;
    bits = entry_bits(entry);
    register_write(ADDRESS_PATH_LOW, bits[31:0]);
    register_write(ADDRESS_PATH_HIGH, {18'd0, bits[45:32]});
    reset_credit_view(p, h);
    register_write(ADDRESS_PATH_COMMAND, {23'd0, entry.valid, 1'b0, 2'(p), 5'(h)});
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_us, input string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      register_read(ADDRESS_STATUS, status);
    end while ((status & mask) != value && $realtime < deadline);
    check((status & mask) == value, $sformatf("%s: STATUS is %h", what, status));
  endtask

  function automatic int error_field(input logic [31:0] value, input int field);
    return int'(value[8 * field +: 8]);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // run set-up
  int    base_depth = 8;
  real   skew_target_ps [PORTS];
  int    skew_round [PORTS];
  real   measured_figure;

  function automatic void configure();
    port_period_ps = '{3300, 3301, 3299, 3302};
    for (int n = 0; n < lane_count; n++) begin
      tx_start_ps[n] = 211 * n + (n % 2) * 1370;
      rx_phase_ps[n] = 450 + 380 * (n % 4) + 90 * (n / 4);
      line_depth[n] = base_depth;
      line_slip[n] = 0;
    end
    for (int p = 0; p < port_count; p++) begin
      skew_target_ps[p] = 0.0;
      skew_round[p] = 0;
    end
    for (int i = 0; i < frame_count; i++)
      frame_keys[i] = frame_key(i);
    for (int a = 0; a < adapter_count; a++) begin
      ad_in_data[a] = '0;
      gen_min_payload[a] = 1;
      gen_max_payload[a] = MAX_PAYLOAD;
    end
    tl_router_model::reset_all();
  endfunction

  function automatic real block_ps(input int p);
    return 2.0 * port_period_ps[p];
  endfunction

  // receive skew of a port (high lane minus low lane) from its transmit skew and the two lines
  function automatic real receive_skew_ps(input int p);
    return lane_skew[p] * 1000.0 + (line_depth[2 * p + 1] - line_depth[2 * p]) * port_period_ps[p] +
           (rx_phase_ps[2 * p + 1] - rx_phase_ps[2 * p]);
  endfunction

  // moves the receive clock of one lane later, which the line sees as a sub-cycle delay
  function automatic void shift_phase(input int n, input int step);
    rx_slip_ps[n] = step;
    rx_phase_ps[n] = (rx_phase_ps[n] + step) % port_period_ps[n / 2];
  endfunction

  function automatic bit phase_clear(input int n, input int step);
    int phase;
    phase = (rx_phase_ps[n] + step) % port_period_ps[n / 2];
    return phase > 200 && phase < port_period_ps[n / 2] - 200;
  endfunction

  function automatic void set_skew(input int p);
    real delta;
    int  cycles;
    int  period;
    int  step;
    period = port_period_ps[p];
    delta = skew_target_ps[p] - receive_skew_ps(p);
    step = int'(delta - $floor(delta / period) * period) % period;
    if (phase_clear(2 * p + 1, step))
      shift_phase(2 * p + 1, step);
    else if (phase_clear(2 * p, (period - step) % period))
      shift_phase(2 * p, (period - step) % period);
    delta = (skew_target_ps[p] - receive_skew_ps(p) + (line_depth[2 * p + 1] - line_depth[2 * p]) * period) / period;
    if (skew_round[p] < 0)
      cycles = int'($floor(delta + 0.01));
    else if (skew_round[p] > 0)
      cycles = int'($ceil(delta - 0.01));
    else
      cycles = int'($floor(delta + 0.5));
    line_depth[2 * p] = cycles >= 0 ? base_depth : base_depth - cycles;
    line_depth[2 * p + 1] = cycles >= 0 ? base_depth + cycles : base_depth;
    $display("port %0d lane skew %.3f blocks at the receiver (target %.3f)", p,
             receive_skew_ps(p) / block_ps(p), skew_target_ps[p] / block_ps(p));
  endfunction

  task automatic wait_paired(input int limit_us);
    realtime deadline;
    bit all;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      @(posedge clk_core);
      all = 1;
      for (int p = 0; p < port_count; p++)
        all &= paired[p] && aligns_since_pair[p] > 0;
    end while (!all && $realtime < deadline);
    check(all, "transmit lanes of every port did not reach block, frame and pair lock");
  endtask

  task automatic bring_up();
    reset_active = 1;
    for (int p = 0; p < port_count; p++) begin
      disturbed[p] = 1;
      sync_exact[p] = 1;
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    repeat (3)
      @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = '1;
    wait_paired(20);
    for (int p = 0; p < port_count; p++)
      if (skew_target_ps[p] != 0.0)
        set_skew(p);
    wait_cycles(60);
    rx_rst_n = '1;
    reset_active = 0;
    wait_status(32'h001f_ffff, 32'h001f_ffff, 30, "bring-up");
    $display("link up at %0t ns, cycle %0d", $time, core_cycle);
  endtask

  task automatic adapters_up();
    bit all;
    int waited;
    for (int a = 0; a < adapter_count; a++) begin
      in_enable[a] = 1;
      out_enable[a] = 1;
    end
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      all = 1;
      for (int a = 0; a < adapter_count; a++)
        all &= in_credits[a] == ADAPTER_FIFO_DEPTH && out_was_up[a];
    end while (!all && waited < 400);
    check(all, "adapter streams did not come up with eight credits each");
  endtask

  function automatic path_entry_t standard_entry(input int p, input int h);
    return make_entry(4 + (p + h) % 4, 8 + 4 * p + h, 48 * h, 48);
  endfunction

  task automatic standard_paths();
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < 4; h++)
        program_path(p, h, standard_entry(p, h));
  endtask

  function automatic void target_all_ports(input int a);
    gen_targets[a].delete();
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < 4; h++)
        gen_targets[a].push_back(request(p, h, -1));
  endfunction

  function automatic bit adapters_busy();
    for (int a = 0; a < adapter_count; a++)
      if (send_words[a].size() > 0 || manual[a].size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic drain(input int limit);
    int waited;
    for (int a = 0; a < adapter_count; a++)
      gen_on[a] = 0;
    waited = 0;
    while (waited < limit && (adapters_busy() || outstanding(1) > 0)) begin
      @(posedge clk_core);
      waited++;
    end
    check(!adapters_busy() && outstanding(1) == 0,
          $sformatf("%0d packets not delivered after %0d cycles", outstanding(1), limit));
    if (outstanding(1) > 0) begin
      int shown;
      shown = 0;
      foreach (tl_router_model::packets[user]) begin
        if (!tl_router_model::packets[user].lossy && shown < 6) begin
          $display("  missing %h from adapter %0d to adapter %0d, header %h", user,
                   tl_router_model::packets[user].source, tl_router_model::packets[user].destination,
                   tl_router_model::packets[user].header);
          shown++;
        end
      end
    end
    waited = 0;
    while (waited < 600 && outstanding(0) > 0) begin
      @(posedge clk_core);
      waited++;
    end
    foreach (tl_router_model::packets[user])
      abandon(user);
  endtask

  // every credit of every valid path is back at the sender's view of the link
  task automatic wait_credits(input int limit, input logic [PORTS-1:0] ports);
    int waited;
    bit settled;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      settled = 1;
      for (int p = 0; p < port_count; p++)
        for (int h = 0; h < path_count; h++)
          if (ports[p] && path_table[p][h].valid)
            settled &= link_granted_seen[p][h] && link_granted[p][h] == expected_granted(p, h);
    end while (!settled && waited < limit);
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < path_count; h++)
        if (ports[p] && path_table[p][h].valid)
          check(link_granted_seen[p][h] && link_granted[p][h] == expected_granted(p, h),
                $sformatf("port %0d HopID %0d granted total %0d, expected %0d after silence", p, h,
                          link_granted[p][h], expected_granted(p, h)));
    for (int a = 0; a < adapter_count; a++)
      if (in_enable[a])
        check(in_credits[a] == ADAPTER_FIFO_DEPTH,
              $sformatf("adapter %0d holds %0d credits after silence", a, in_credits[a]));
  endtask

  task automatic read_lane_errors(output int dropped [LANES], output int corrected [LANES], output int uncorrectable [LANES]);
    logic [31:0] value;
    for (int n = 0; n < lane_count; n++) begin
      register_read(8'(ADDRESS_LANE_ERRORS + 4 * n), value);
      corrected[n] = error_field(value, 0);
      uncorrectable[n] = error_field(value, 1);
      dropped[n] = error_field(value, 2);
    end
  endtask

  int measure_start;
  int measure_cycles;
  int dropped_start [LANES];

  task automatic start_measure();
    int corrected [LANES];
    int uncorrectable [LANES];
    read_lane_errors(dropped_start, corrected, uncorrectable);
    for (int p = 0; p < port_count; p++) begin
      idle_events[p].delete();
      slots[p] = 0;
      lost_slots[p] = 0;
      data_slots[p] = 0;
      idle_slots[p] = 0;
    end
    measure_start = int'(core_cycle);
    measuring = 1;
  endtask

  // words moved over word slots, per port and direction; returns the lowest of the active ports
  task automatic stop_measure(input logic [PORTS-1:0] ports, output real lowest);
    int dropped [LANES];
    int corrected [LANES];
    int uncorrectable [LANES];
    real transmit;
    real receive;
    measuring = 0;
    measure_cycles = int'(core_cycle) - measure_start;
    if (tx_min < 10000)
      wait_cycles(int'(tx_min) + 2 * MAX_PACKET);
    read_lane_errors(dropped, corrected, uncorrectable);
    lowest = 1.0;
    for (int p = 0; p < port_count; p++) begin
      if (!ports[p])
        continue;
      if (slots[p] == 0) begin
        fail($sformatf("port %0d carried no word while measured", p));
        lowest = 0.0;
        continue;
      end
      transmit = real'(slots[p] - lost_slots[p]) / real'(slots[p]);
      receive = 1.0 - 4.0 * real'((dropped[2 * p] - dropped_start[2 * p] + 256) % 256 +
                                  (dropped[2 * p + 1] - dropped_start[2 * p + 1] + 256) % 256) / real'(slots[p]);
      $display("port %0d: %0d slots in %0d cycles, data %.3f, idle %.3f, lost %0d, transmit %.4f, receive %.4f", p,
               slots[p], measure_cycles, real'(data_slots[p]) / real'(slots[p]),
               real'(idle_slots[p]) / real'(slots[p]), lost_slots[p], transmit, receive);
      if (transmit < lowest)
        lowest = transmit;
      if (receive < lowest)
        lowest = receive;
    end
    $display("estimated latency: adapter to lane %0d cycles, lane to adapter %0d cycles", tx_min, rx_lag);
  endtask

  task automatic check_port_errors(input int p, input int hec_errors, input int invalid_drops, input string what);
    logic [31:0] value;
    register_read(8'(ADDRESS_PORT_ERRORS + 4 * p), value);
    if (hec_errors >= 0)
      check(int'(value[15:0]) == hec_errors,
            $sformatf("%s: port %0d counts %0d bad headers, expected %0d", what, p, value[15:0], hec_errors));
    if (invalid_drops >= 0)
      check(int'(value[31:16]) == invalid_drops,
            $sformatf("%s: port %0d counts %0d invalid path drops, expected %0d", what, p, value[31:16], invalid_drops));
  endtask

  task automatic wait_delivery(input int a, input logic [31:0] user, input int limit, output longint cycle);
    int waited;
    waited = 0;
    while (!(last_delivered_user[a] == user && last_delivery_cycle[a] > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(last_delivered_user[a] == user, $sformatf("packet %h not delivered to adapter %0d within %0d cycles", user, a, limit));
    cycle = last_delivery_cycle[a];
  endtask

  // the parse restarts at an align pair sent after the words in the transmit path have left
  function automatic void mark_disturbed(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        disturbed[p] = 1;
        aligns_since_pair[p] = 0;
        paired[p] = 0;
        resume_cycle[p] = core_cycle + RESUME_CYCLES;
      end
    end
  endfunction

  function automatic void clear_adapter_queues();
    for (int a = 0; a < adapter_count; a++) begin
      gen_on[a] = 0;
      manual[a].delete();
      if (send_index[a] > 0)
        abandon_adapter_packet(a);
      else if (send_words[a].size() > 0)
        abandon(send_user[a]);
      send_words[a].delete();
      send_index[a] = 0;
    end
  endfunction

  // limits of the runs
  localparam int CREDIT_RETURN_BOUND = 8 + 701 * (TX_DEPTH + 2 * FRAME_BLOCKS + 4) / 100;
  localparam int SYNC_ROUND_CYCLES = 701 * PATHS * SYNC_INTERVAL / 100;
  localparam real SHORT_PACKET_FLOOR = 0.877;

  int warmup_cycles = 1000;
  int traffic_cycles = 3000;

  task automatic start_traffic(input int pause_percent);
    for (int a = 0; a < adapter_count; a++) begin
      gen_pause_percent[a] = pause_percent;
      gen_left[a] = -1;
      gen_on[a] = 1;
    end
  endtask

  task automatic wait_settled(input int limit_us);
    realtime deadline;
    bit settled;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      @(posedge clk_core);
      settled = 1;
      for (int p = 0; p < port_count; p++)
        settled &= paired[p] && !disturbed[p];
    end while (!settled && $realtime < deadline);
    check(settled, "transmit streams did not settle after the reset");
  endtask

  task automatic run_workload();
    real figure;
    longint delivered_cycle;
    logic [31:0] user;
    int latency;
    bring_up();
    for (int p = 0; p < port_count; p++)
      program_path(p, 0, make_entry(4 + (p + 1) % 4, 16 + p, 0, 256));
    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      for (int k = 0; k < 11; k++)
        gen_targets[a].push_back(request(a, 0, -1));
      gen_targets[a].push_back(request(4 + (a + 1) % 4, 5, -1));
    end
    adapters_up();
    start_traffic(2);
    wait_cycles(warmup_cycles);
    start_measure();
    wait_cycles(traffic_cycles);
    stop_measure(4'hf, figure);
    drain(8000);
    wait_credits(4000, 4'hf);
    for (int p = 0; p < port_count; p++)
      check(sync_count[p] > 0, $sformatf("port %0d sent no credit sync", p));

    // odd-length packet into silence on lanes 6 and 7
    wait_cycles(200);
    user = {2'd0, 30'(serial[0])};
    manual[0].push_back(request(3, 0, 2));
    wait_delivery(0, user, 3000, delivered_cycle);
    wait_credits(3000, 4'b1000);
    latency = int'(last_credit_cycle[3][0] - delivered_cycle);
    $display("credit word left port 3 %0d cycles after the delivery of the last packet", latency);
    check(latency <= CREDIT_RETURN_BOUND,
          $sformatf("credit return took %0d cycles, more than %0d", latency, CREDIT_RETURN_BOUND));
    $display("FIGURE words_per_cycle %.4f", figure);
  endtask

  task automatic run_short_packets();
    real single;
    real triple;
    bring_up();
    program_path(3, 0, make_entry(4, 3, 0, 128));
    program_path(3, 1, make_entry(5, 4, 128, 128));
    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      gen_targets[a].push_back(request(3, 0, 0));
      gen_targets[a].push_back(request(3, 1, 0));
      gen_in_turn[a] = 1;
      gen_turn[a] = a;
    end
    adapters_up();
    start_traffic(0);
    wait_cycles(warmup_cycles);
    start_measure();
    wait_cycles(traffic_cycles);
    stop_measure(4'b1000, single);
    $display("1-word packets: %.3f data words a cycle on port 3", real'(data_slots[3]) / real'(traffic_cycles));
    check(single >= SHORT_PACKET_FLOOR, $sformatf("1-word packets moved %.4f of the slots, less than %.3f", single, SHORT_PACKET_FLOOR));

    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      gen_targets[a].push_back(request(3, 0, 2));
      gen_targets[a].push_back(request(3, 1, 2));
    end
    wait_cycles(warmup_cycles / 2);
    start_measure();
    wait_cycles(traffic_cycles);
    stop_measure(4'b1000, triple);
    $display("3-word packets: %.3f data words a cycle on port 3", real'(data_slots[3]) / real'(traffic_cycles));
    check(triple >= SHORT_PACKET_FLOOR, $sformatf("3-word packets moved %.4f of the slots, less than %.3f", triple, SHORT_PACKET_FLOOR));
    drain(8000);
    wait_credits(4000, 4'b1000);
  endtask

  task automatic run_blocked();
    real open_figure;
    real blocked_figure;
    real share_before;
    real share_during;
    longint delivered [ADAPTERS];
    bring_up();
    program_path(3, 0, make_entry(5, 3, 0, 64));
    program_path(3, 1, make_entry(6, 4, 64, 64));
    program_path(3, 2, make_entry(7, 5, 128, 64));
    program_path(3, 3, make_entry(4, 6, 192, 64));
    gen_targets[0].delete();
    gen_targets[0].push_back(request(3, 0, 0));
    gen_targets[0].push_back(request(3, 1, 0));
    gen_in_turn[0] = 1;
    for (int a = 1; a < adapter_count; a++) begin
      gen_targets[a].delete();
      for (int h = 1; h < 4; h++)
        gen_targets[a].push_back(request(3, h, -1));
    end
    adapters_up();
    start_traffic(0);
    wait_cycles(warmup_cycles);
    start_measure();
    wait_cycles(traffic_cycles);
    stop_measure(4'b1000, open_figure);
    share_before = real'(data_slots[3]) / real'(slots[3]);

    // adapter 1 stops returning credits, so port 3 HopID 0 backs up
    out_blocked[1] = 1;
    wait_cycles(600);
    for (int a = 0; a < adapter_count; a++)
      delivered[a] = words_out[a];
    start_measure();
    wait_cycles(traffic_cycles);
    stop_measure(4'b1000, blocked_figure);
    share_during = real'(data_slots[3]) / real'(slots[3]);
    $display("port 3 data share %.3f before the block and %.3f during it", share_before, share_during);
    check(share_during >= 0.95 * share_before,
          $sformatf("port 3 fell from %.3f to %.3f data words a slot with one path blocked", share_before, share_during));
    for (int a = 2; a < adapter_count; a++)
      check(words_out[a] > delivered[a], $sformatf("adapter %0d got nothing while adapter 1 was blocked", a));
    check(words_out[1] - delivered[1] <= ADAPTER_BUFFER, "adapter 1 got more words than it had credits for");
    out_blocked[1] = 0;
    drain(10000);
    wait_credits(4000, 4'b1000);
  endtask

  task automatic run_skew();
    int dropped [LANES];
    int corrected [LANES];
    int uncorrectable [LANES];
    skew_target_ps[3] = block_ps(3) / 2.0;
    line_slip[1] = 17;
    line_slip[6] = 45;
    bring_up();
    standard_paths();
    for (int a = 0; a < adapter_count; a++)
      target_all_ports(a);
    adapters_up();
    start_traffic(5);
    wait_cycles(traffic_cycles);
    drain(8000);
    wait_credits(4000, 4'hf);
    read_lane_errors(dropped, corrected, uncorrectable);
    check(dropped[6] == 0 && dropped[7] == 0, "blocks dropped at half a block of skew");

    // lane 6 late by one and a half blocks
    wait_cycles(500);
    rx_rst_n[6] = 1'b0;
    rx_rst_n[7] = 1'b0;
    skew_target_ps[3] = -1.5 * block_ps(3);
    set_skew(3);
    wait_cycles(60);
    rx_rst_n[6] = 1'b1;
    rx_rst_n[7] = 1'b1;
    wait_status(32'h0008_00c0, 32'h0008_00c0, 30, "lanes 6 and 7 after the skew change");
    start_traffic(5);
    wait_cycles(traffic_cycles);
    drain(8000);
    wait_credits(4000, 4'hf);
    read_lane_errors(dropped, corrected, uncorrectable);
    check(dropped[6] == 0 && dropped[7] == 0, "blocks dropped at one and a half blocks of skew");
  endtask

  task automatic run_skew_limit();
    real limit_blocks;
    bit aligned_seen;
    int dropped [LANES];
    int corrected [LANES];
    int uncorrectable [LANES];
    logic [31:0] status;
    if (!$value$plusargs("skew_blocks=%f", limit_blocks))
      limit_blocks = DESKEW_DEPTH - 2;
    skew_target_ps[3] = limit_blocks * block_ps(3);
    skew_round[3] = -1;
    bring_up();
    standard_paths();
    for (int a = 0; a < adapter_count; a++)
      target_all_ports(a);
    adapters_up();
    start_traffic(3);
    wait_cycles(traffic_cycles);
    drain(8000);
    wait_credits(4000, 4'hf);
    read_lane_errors(dropped, corrected, uncorrectable);
    check(dropped[6] == 0 && dropped[7] == 0,
          $sformatf("%0d and %0d blocks dropped on lanes 6 and 7 at the tolerated skew", dropped[6], dropped[7]));

    // one block beyond the tolerated skew
    wait_cycles(500);
    rx_rst_n[6] = 1'b0;
    rx_rst_n[7] = 1'b0;
    skew_target_ps[3] = (limit_blocks + 1.0) * block_ps(3);
    skew_round[3] = 1;
    set_skew(3);
    wait_cycles(60);
    rx_rst_n[6] = 1'b1;
    rx_rst_n[7] = 1'b1;
    for (int a = 0; a < 3; a++) begin
      gen_targets[a].delete();
      for (int p = 0; p < 3; p++)
        for (int h = 0; h < 4; h++)
          gen_targets[a].push_back(request(p, h, -1));
    end
    gen_targets[3].delete();
    for (int h = 0; h < 4; h++)
      gen_targets[3].push_back(request(3, h, -1));
    adapter_lossy[3] = 1;
    start_traffic(3);
    aligned_seen = 0;
    for (int k = 0; k < 40; k++) begin
      wait_cycles(2 * traffic_cycles / 40);
      register_read(ADDRESS_STATUS, status);
      aligned_seen |= status[19];
    end
    read_lane_errors(dropped, corrected, uncorrectable);
    $display("beyond the tolerated skew: %0d and %0d blocks dropped on lanes 6 and 7, port 3 aligned %b",
             dropped[6], dropped[7], aligned_seen);
    check(dropped[6] + dropped[7] > 0 || !aligned_seen,
          "port 3 reported neither a dropped block nor a loss of alignment one block beyond the tolerated skew");
    gen_on[3] = 0;
    in_enable[3] = 0;
    wait_cycles(10);
    clear_adapter_queues();
    drain(8000);
  endtask

  task automatic run_errors();
    int dropped [LANES];
    int corrected [LANES];
    int uncorrectable [LANES];
    int dropped_after [LANES];
    int corrected_after [LANES];
    int uncorrectable_after [LANES];
    int waited;
    bring_up();
    standard_paths();
    for (int a = 0; a < adapter_count; a++)
      target_all_ports(a);
    adapters_up();
    start_traffic(3);
    wait_cycles(warmup_cycles);

    // one symbol on lane 2
    read_lane_errors(dropped, corrected, uncorrectable);
    check(corrupt_half(2, pushed[2], 66'd1 << 20), "could not reach lane 2 in the line");
    wait_cycles(400);
    read_lane_errors(dropped_after, corrected_after, uncorrectable_after);
    check(corrected_after[2] == corrected[2] + 1 && uncorrectable_after[2] == uncorrectable[2],
          $sformatf("lane 2 counts %0d corrected and %0d uncorrectable frames after one symbol error",
                    corrected_after[2] - corrected[2], uncorrectable_after[2] - uncorrectable[2]));

    // a credit word lost on port 0
    corrupt_credit_port = 0;
    waited = 0;
    while (corrupt_credit_port >= 0 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    check(corrupt_credit_port < 0, "no credit word to corrupt on port 0");
    wait_cycles(400);
    read_lane_errors(dropped, corrected, uncorrectable);
    check(uncorrectable[0] == uncorrectable_after[0] + 1,
          $sformatf("lane 0 counts %0d uncorrectable frames after one", uncorrectable[0] - uncorrectable_after[0]));
    check_port_errors(0, expected_hec_errors[0], 0, "lost credit word");

    // a data header corrupted on port 2
    corrupt_header_port = 2;
    corrupt_header_hop = 1;
    waited = 0;
    while (corrupt_header_port >= 0 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    check(corrupt_header_port < 0, "no header to corrupt on port 2");
    wait_cycles(400);
    check_port_errors(2, expected_hec_errors[2], 0, "corrupted header");
    wait_cycles(warmup_cycles);
    drain(8000);
    wait_credits(SYNC_ROUND_CYCLES + 4000, 4'hf);
  endtask

  task automatic run_reset_core();
    bit early;
    bring_up();
    standard_paths();
    for (int a = 0; a < adapter_count; a++)
      target_all_ports(a);
    adapters_up();
    start_traffic(3);
    wait_cycles(2000);

    // core reset in mid-traffic
    lossy_window = 1;
    set_all_lossy();
    clear_adapter_queues();
    reset_active = 1;
    mark_disturbed(4'hf);
    @(posedge clk_core);
    core_rst_n = 1'b0;
    tl_router_model::reset_core();
    for (int p = 0; p < port_count; p++) begin
      in_packet[p] = 0;
      for (int h = 0; h < path_count; h++)
        reset_credit_view(p, h);
    end
    wait_cycles(20);
    @(posedge clk_core);
    core_rst_n = 1'b1;
    mark_disturbed(4'hf);
    early = 0;
    fork
      begin
        logic [31:0] value;
        register_read(ADDRESS_PATH_VALID, value);
        register_read(ADDRESS_ID, value);
      end
      begin
        for (int k = 0; k < 32; k++) begin
          @(posedge clk_core);
          early |= |ad_in_dst_ready || |ad_out_src_ready;
        end
      end
    join
    check(!early, "an adapter stream was ready during the credit RAM sweep");
    reset_active = 0;
    wait_status(32'h001f_ffff, 32'h001f_ffff, 30, "after the core reset");
    lossy_window = 0;

    // new routes, so a stale path entry would be seen
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < 4; h++)
        program_path(p, h, make_entry(4 + (p + h + 2) % 4, 40 + 4 * p + h, 48 * h, 48));
    wait_settled(20);
    adapters_up();
    start_traffic(3);
    wait_cycles(traffic_cycles);
    drain(8000);
    wait_credits(4000, 4'hf);
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < 4; h++)
        check(first_credit[p][h] == 48,
              $sformatf("first credit word of port %0d HopID %0d after the core reset carries %0d", p, h, first_credit[p][h]));
  endtask

  // register access cut by a cfg reset: 0 with the request pending, 1 with reg_ack high, 2 after reg_req fell
  task automatic access_with_reset(input bit write, input logic [7:0] address, input logic [31:0] data, input int phase);
    int waited;
    logic [31:0] value;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge cfg_clk);
      waited++;
    end
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    if (phase == 0) begin
      repeat (2)
        @(posedge cfg_clk);
    end else begin
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      check(reg_ack === 1'b1, "no acknowledge before the cfg reset");
      if (phase == 2) begin
        reg_req <= 1'b0;
        @(posedge cfg_clk);
      end
    end
    cfg_rst_n = 1'b0;
    reg_req <= 1'b0;
    tl_router_model::reset_cfg();
    repeat (4)
      @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    register_read(ADDRESS_ID, value);
  endtask

  task automatic cfg_reset_command(input int p, input int h, input path_entry_t entry, input int phase);
    logic [45:0] bits;
    logic [31:0] command;
    logic [31:0] value;
    logic [31:0] expected;
    bits = entry_bits(entry);
    register_write(ADDRESS_PATH_LOW, bits[31:0]);
    register_write(ADDRESS_PATH_HIGH, {18'd0, bits[45:32]});
    reset_credit_view(p, h);
    command = {23'd0, 1'b1, 1'b0, 2'(p), 5'(h)};
    access_with_reset(1'b1, ADDRESS_PATH_COMMAND, command, phase);
    for (int q = 0; q < port_count; q++) begin
      register_transfer(1'b0, 8'(ADDRESS_PATH_VALID + 4 * q), 32'h0, value);
      void'(register_expect(8'(ADDRESS_PATH_VALID + 4 * q), expected));
      if (q == p) begin
        if (phase > 0)
          check(value[h], $sformatf("acknowledged path command for port %0d path %0d lost in a cfg reset", p, h));
        if (value[h])
          command_completed(command);
        value[h] = 1'b0;
      end
      check(value == expected, $sformatf("PATH_VALID_%0d reads %h after a cfg reset, expected %h", q, value, expected));
    end
  endtask

  task automatic run_reset_cfg();
    bring_up();
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < 4; h++)
        program_path(p, h, standard_entry(p, h));
    for (int a = 0; a < adapter_count; a++)
      target_all_ports(a);
    adapters_up();
    start_traffic(3);
    wait_cycles(1000);
    cfg_reset_command(1, 8, make_entry(7, 50, 192, 64), 0);
    cfg_reset_command(2, 9, make_entry(4, 51, 192, 64), 1);
    cfg_reset_command(3, 10, make_entry(5, 52, 192, 64), 2);
    access_with_reset(1'b0, ADDRESS_STATUS, 32'h0, 0);
    if (path_table[1][8].valid)
      gen_targets[0].push_back(request(1, 8, -1));
    gen_targets[1].push_back(request(2, 9, -1));
    gen_targets[2].push_back(request(3, 10, -1));
    wait_cycles(traffic_cycles);
    drain(8000);
    wait_credits(4000, 4'hf);
  endtask

  task automatic run_reset_lanes();
    logic [31:0] status;
    bring_up();
    standard_paths();
    for (int a = 0; a < adapter_count; a++)
      target_all_ports(a);
    adapters_up();
    start_traffic(3);
    wait_cycles(2000);

    // receive reset of lane 5
    lossy_window = 1;
    set_all_lossy();
    reset_active = 1;
    @(posedge rx_clk[5]);
    rx_rst_n[5] = 1'b0;
    repeat (10)
      @(posedge rx_clk[5]);
    rx_rst_n[5] = 1'b1;
    reset_active = 0;
    register_read(ADDRESS_STATUS, status);
    check(!status[5], "lane_rx_ready of lane 5 stayed high through its reset");
    wait_status(32'h0004_0020, 32'h0004_0020, 30, "lane 5 after its receive reset");
    lossy_window = 0;
    wait_cycles(2000);

    // transmit reset of lane 2
    lossy_window = 1;
    set_all_lossy();
    reset_active = 1;
    mark_disturbed(4'b0010);
    sync_exact[1] = 0;
    @(posedge tx_clk[2]);
    tx_rst_n[2] = 1'b0;
    repeat (10)
      @(posedge tx_clk[2]);
    tx_rst_n[2] = 1'b1;
    mark_disturbed(4'b0010);
    reset_active = 0;
    register_read(ADDRESS_STATUS, status);
    check(!status[10], "lane_tx_ready of lane 2 stayed high through its reset");
    wait_status(32'h0002_040c, 32'h0002_040c, 30, "lane 2 after its transmit reset");
    lossy_window = 0;
    wait_settled(20);
    wait_cycles(traffic_cycles);
    drain(SYNC_ROUND_CYCLES + 4000);
    wait_credits(SYNC_ROUND_CYCLES + 4000, 4'hf);

    // lane 0 restarts its receive side on a stream that starts with it
    mark_disturbed(4'b0001);
    sync_exact[0] = 0;
    reset_active = 1;
    rx_rst_n[0] = 1'b0;
    tx_rst_n[0] = 1'b0;
    repeat (10)
      @(posedge tx_clk[0]);
    rx_rst_n[0] = 1'b1;
    tx_rst_n[0] = 1'b1;
    mark_disturbed(4'b0001);
    reset_active = 0;
    wait_status(32'h0001_0101, 32'h0001_0101, 30, "lane 0 after both of its resets");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] user;
    logic [45:0] bits;
    longint cycle;
    longint aborts;
    int waited;
    path_entry_t entry;
    logic [7:0] unused [6];
    unused = '{8'h0c, 8'h4c, 8'h60, 8'h64, 8'h80, 8'hfc};
    bring_up();

    // reset values and the map
    register_read(ADDRESS_ID, value);
    register_read(8'h03, value);
    register_read(ADDRESS_CONTROL, value);
    register_read(ADDRESS_PATH_LOW, value);
    register_read(ADDRESS_PATH_HIGH, value);
    for (int p = 0; p < port_count; p++) begin
      register_read(8'(ADDRESS_PATH_VALID + 4 * p), value);
      check_port_errors(p, 0, 0, "after bring-up");
    end
    foreach (unused[i]) begin
      register_write(unused[i], 32'hffff_ffff);
      register_read(unused[i], value);
    end
    register_read(ADDRESS_ID, value);
    register_write(ADDRESS_CONTROL, 32'h0000_00a5);
    register_read(ADDRESS_CONTROL, value);
    register_write(ADDRESS_CONTROL, 32'h0000_00ff);
    register_read(ADDRESS_CONTROL, value);
    register_write(ADDRESS_PATH_LOW, 32'h1234_5678);
    register_write(ADDRESS_PATH_HIGH, 32'hffff_ffff);
    register_read(ADDRESS_PATH_LOW, value);
    register_read(ADDRESS_PATH_HIGH, value);

    // routes: the standard set, one through two ports, and the entries below
    standard_paths();
    program_path(0, 4, make_entry(1, 5, 192, 64));
    program_path(1, 5, make_entry(6, 30, 192, 64));
    program_path(2, 6, make_entry(5, 33, 192, 32));
    program_path(3, 11, make_entry(7, 35, 192, 64));
    for (int a = 0; a < adapter_count; a++) begin
      target_all_ports(a);
      gen_targets[a].push_back(request(0, 4, -1));
      gen_targets[a].push_back(request(4 + (a + 2) % 4, 7, -1));
    end
    adapters_up();
    start_traffic(20);
    wait_cycles(2000);

    // lookups between the writes of a staged entry
    entry = make_entry(4, 34, 224, 32);
    bits = entry_bits(entry);
    register_write(ADDRESS_PATH_LOW, bits[31:0]);
    for (int k = 0; k < 3; k++)
      manual[1].push_back(request(2, 6, 3));
    user = {2'd1, 30'(serial[1] + 2)};
    wait_delivery(1, user, 4000, cycle);
    register_write(ADDRESS_PATH_HIGH, {18'd0, bits[45:32]});
    for (int k = 0; k < 3; k++)
      manual[1].push_back(request(2, 6, 3));
    user = {2'd1, 30'(serial[1] + 2)};
    wait_delivery(1, user, 4000, cycle);
    reset_credit_view(2, 7);
    register_write(ADDRESS_PATH_COMMAND, {23'd0, 1'b1, 1'b0, 2'd2, 5'd7});
    for (int k = 0; k < 3; k++)
      manual[1].push_back(request(2, 7, 4));
    user = {2'd1, 30'(serial[1] + 2)};
    wait_delivery(0, user, 4000, cycle);

    // a path made invalid while the sender still holds its credits
    user = {2'd2, 30'(serial[2])};
    manual[2].push_back(request(3, 11, 2));
    wait_delivery(3, user, 4000, cycle);
    register_write(ADDRESS_PATH_COMMAND, {23'd0, 1'b0, 1'b0, 2'd3, 5'd11});
    manual[2].push_back(request(3, 11, 2));
    wait_cycles(1500);
    check_port_errors(3, 0, tl_router_model::dropped_invalid[3], "invalid path");

    // adapter 0 goes down inside a packet to port 1
    gen_on[0] = 0;
    waited = 0;
    while ((send_words[0].size() > 0 || manual[0].size() > 0) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    aborts = abort_count[1];
    user = {2'd0, 30'(serial[0])};
    manual[0].push_back(request(1, 0, 32));
    waited = 0;
    while (send_index[0] < 6 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    check(send_index[0] >= 6, "adapter 0 did not start its long packet");
    pause_left[0] = 2000;
    waited = 0;
    while (!lane_cycle.exists(user) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    check(lane_cycle.exists(user), "the long packet of adapter 0 did not reach the link");
    in_enable[0] = 0;
    wait_cycles(20);
    pause_left[0] = 0;
    in_enable[0] = 1;
    waited = 0;
    while (in_credits[0] != ADAPTER_FIFO_DEPTH && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    check(in_credits[0] == ADAPTER_FIFO_DEPTH, "adapter 0 did not get its eight credits back");
    wait_cycles(1500);
    check(abort_count[1] > aborts, "port 1 sent no abort word after adapter 0 went down inside a packet");
    gen_on[0] = 1;

    // adapter 2 goes down inside a packet coming to it
    waited = 0;
    while (!(recv_active[2] && recv_index[2] >= 3 && recv_length[2] >= 12) && waited < 6000) begin
      @(posedge clk_core);
      waited++;
    end
    check(recv_active[2], "adapter 2 got no long packet to cut");
    out_enable[2] = 0;
    wait_cycles(20);
    out_enable[2] = 1;
    wait_cycles(2000);
    drain(SYNC_ROUND_CYCLES + 4000);
    wait_credits(6000, 4'hf);
  endtask

  // run selection
  initial begin : run
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941176;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("traffic=%d", traffic_cycles));
    configure();
    clocks_configured = 1;
    $display("run %s, core clock %.6f ns, seed %0d", test_name, core_period_ns, seed);
    case (test_name)
      "workload": run_workload();
      "short_packets": run_short_packets();
      "blocked": run_blocked();
      "skew": run_skew();
      "skew_limit": run_skew_limit();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_lanes": run_reset_lanes();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

  initial begin : watchdog
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 400.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %.0f us", watchdog_us));
    finish_run();
  end

endmodule
