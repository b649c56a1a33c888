`timescale 1ns / 1ps

module usb4_tl_tb;

  import tl_pkg::*;
  import usb4_tl_link_pkg::*;
  import tl_router_model::*;

  localparam int SYNC_RUN = 16;
  localparam int PAIR_WINDOW = 100;
  localparam int MAX_PACKET = MAX_PAYLOAD + 1;
  localparam int ADAPTER_BUFFER = 40;
  localparam int OUT_CREDIT_LIMIT = 63;
  localparam int BLOCK_CYCLES = 7;

  localparam int LATENCY_MARGIN = 16;

  // A receive reset is released this many half blocks into a transmitted frame, plus the line's extra
  // depth, and the design sees it at the next rx_clk edge. There the lanes of this design find block
  // and frame lock soonest, and any other point takes longer.
  localparam int RELEASE_HALF = 2;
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

  typedef struct {
    longint      start;
    request_t    request;
    logic [31:0] user;
  } fifo_packet_t;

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
  logic [LANES-1:0] release_due = '0;
  int               port_period_ps [PORTS];
  int               tx_start_ps [LANES];

  // the design's ports as the bench drives and sees them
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

  // The bench works on rising edges and meets the design only on falling ones. An input moves half a
  // cycle before the edge that takes it and an output is read half a cycle after the edge that launched
  // it, so the RTL and the netlists, whose clocks pass through buffers, see every transfer in one cycle.
  logic                 dut_core_rst_n = 1'b0;
  logic                 dut_cfg_rst_n = 1'b0;
  logic                 dut_rx_rst_n [LANES] = '{default: 1'b0};
  logic                 dut_tx_rst_n [LANES] = '{default: 1'b0};
  logic [65:0]          dut_phy_rx_data [LANES] = '{default: '0};
  logic [65:0]          dut_phy_tx_data [LANES];
  logic [ADAPTERS-1:0]  dut_ad_in_valid = '0;
  logic [63:0]          dut_ad_in_data [ADAPTERS] = '{default: '0};
  logic [ADAPTERS-1:0]  dut_ad_in_credit;
  logic [ADAPTERS-1:0]  dut_ad_in_src_ready = '0;
  logic [ADAPTERS-1:0]  dut_ad_in_dst_ready;
  logic [ADAPTERS-1:0]  dut_ad_out_valid;
  logic [63:0]          dut_ad_out_data [ADAPTERS];
  logic [ADAPTERS-1:0]  dut_ad_out_credit = '0;
  logic [ADAPTERS-1:0]  dut_ad_out_src_ready;
  logic [ADAPTERS-1:0]  dut_ad_out_dst_ready = '0;
  logic                 dut_reg_req = 1'b0;
  logic                 dut_reg_write = 1'b0;
  logic [7:0]           dut_reg_addr = '0;
  logic [31:0]          dut_reg_wdata = '0;
  logic                 dut_reg_ack;
  logic [31:0]          dut_reg_rdata;

  always @(negedge clk_core) begin
    dut_core_rst_n <= core_rst_n;
    dut_ad_in_valid <= ad_in_valid;
    dut_ad_in_data <= ad_in_data;
    dut_ad_in_src_ready <= ad_in_src_ready;
    dut_ad_out_credit <= ad_out_credit;
    dut_ad_out_dst_ready <= ad_out_dst_ready;
    ad_in_credit <= dut_ad_in_credit;
    ad_in_dst_ready <= dut_ad_in_dst_ready;
    ad_out_valid <= dut_ad_out_valid;
    ad_out_data <= dut_ad_out_data;
    ad_out_src_ready <= dut_ad_out_src_ready;
  end

  always @(negedge cfg_clk) begin
    dut_cfg_rst_n <= cfg_rst_n;
    dut_reg_req <= reg_req;
    dut_reg_write <= reg_write;
    dut_reg_addr <= reg_addr;
    dut_reg_wdata <= reg_wdata;
    reg_ack <= dut_reg_ack;
    reg_rdata <= dut_reg_rdata;
  end

  // rx_clk is tx_clk in this bench
  for (genvar n = 0; n < LANES; n++) begin : lane_pins
    always @(negedge tx_clk[n]) begin
      dut_rx_rst_n[n] <= rx_rst_n[n];
      dut_tx_rst_n[n] <= tx_rst_n[n];
      dut_phy_rx_data[n] <= phy_rx_data[n];
      phy_tx_data[n] <= dut_phy_tx_data[n];
    end
  end

  usb4_tl dut (
    .clk_core(clk_core),
    .core_rst_n(dut_core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(dut_cfg_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(dut_rx_rst_n[0]),
    .phy_rx_data_0(dut_phy_rx_data[0]),
    .tx_clk_0(tx_clk[0]),
    .tx_rst_n_0(dut_tx_rst_n[0]),
    .phy_tx_data_0(dut_phy_tx_data[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(dut_rx_rst_n[1]),
    .phy_rx_data_1(dut_phy_rx_data[1]),
    .tx_clk_1(tx_clk[1]),
    .tx_rst_n_1(dut_tx_rst_n[1]),
    .phy_tx_data_1(dut_phy_tx_data[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(dut_rx_rst_n[2]),
    .phy_rx_data_2(dut_phy_rx_data[2]),
    .tx_clk_2(tx_clk[2]),
    .tx_rst_n_2(dut_tx_rst_n[2]),
    .phy_tx_data_2(dut_phy_tx_data[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(dut_rx_rst_n[3]),
    .phy_rx_data_3(dut_phy_rx_data[3]),
    .tx_clk_3(tx_clk[3]),
    .tx_rst_n_3(dut_tx_rst_n[3]),
    .phy_tx_data_3(dut_phy_tx_data[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_rst_n_4(dut_rx_rst_n[4]),
    .phy_rx_data_4(dut_phy_rx_data[4]),
    .tx_clk_4(tx_clk[4]),
    .tx_rst_n_4(dut_tx_rst_n[4]),
    .phy_tx_data_4(dut_phy_tx_data[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_rst_n_5(dut_rx_rst_n[5]),
    .phy_rx_data_5(dut_phy_rx_data[5]),
    .tx_clk_5(tx_clk[5]),
    .tx_rst_n_5(dut_tx_rst_n[5]),
    .phy_tx_data_5(dut_phy_tx_data[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_rst_n_6(dut_rx_rst_n[6]),
    .phy_rx_data_6(dut_phy_rx_data[6]),
    .tx_clk_6(tx_clk[6]),
    .tx_rst_n_6(dut_tx_rst_n[6]),
    .phy_tx_data_6(dut_phy_tx_data[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_7(dut_rx_rst_n[7]),
    .phy_rx_data_7(dut_phy_rx_data[7]),
    .tx_clk_7(tx_clk[7]),
    .tx_rst_n_7(dut_tx_rst_n[7]),
    .phy_tx_data_7(dut_phy_tx_data[7]),
    .ad_in_valid_0(dut_ad_in_valid[0]),
    .ad_in_data_0(dut_ad_in_data[0]),
    .ad_in_credit_0(dut_ad_in_credit[0]),
    .ad_in_src_ready_0(dut_ad_in_src_ready[0]),
    .ad_in_dst_ready_0(dut_ad_in_dst_ready[0]),
    .ad_out_valid_0(dut_ad_out_valid[0]),
    .ad_out_data_0(dut_ad_out_data[0]),
    .ad_out_credit_0(dut_ad_out_credit[0]),
    .ad_out_src_ready_0(dut_ad_out_src_ready[0]),
    .ad_out_dst_ready_0(dut_ad_out_dst_ready[0]),
    .ad_in_valid_1(dut_ad_in_valid[1]),
    .ad_in_data_1(dut_ad_in_data[1]),
    .ad_in_credit_1(dut_ad_in_credit[1]),
    .ad_in_src_ready_1(dut_ad_in_src_ready[1]),
    .ad_in_dst_ready_1(dut_ad_in_dst_ready[1]),
    .ad_out_valid_1(dut_ad_out_valid[1]),
    .ad_out_data_1(dut_ad_out_data[1]),
    .ad_out_credit_1(dut_ad_out_credit[1]),
    .ad_out_src_ready_1(dut_ad_out_src_ready[1]),
    .ad_out_dst_ready_1(dut_ad_out_dst_ready[1]),
    .ad_in_valid_2(dut_ad_in_valid[2]),
    .ad_in_data_2(dut_ad_in_data[2]),
    .ad_in_credit_2(dut_ad_in_credit[2]),
    .ad_in_src_ready_2(dut_ad_in_src_ready[2]),
    .ad_in_dst_ready_2(dut_ad_in_dst_ready[2]),
    .ad_out_valid_2(dut_ad_out_valid[2]),
    .ad_out_data_2(dut_ad_out_data[2]),
    .ad_out_credit_2(dut_ad_out_credit[2]),
    .ad_out_src_ready_2(dut_ad_out_src_ready[2]),
    .ad_out_dst_ready_2(dut_ad_out_dst_ready[2]),
    .ad_in_valid_3(dut_ad_in_valid[3]),
    .ad_in_data_3(dut_ad_in_data[3]),
    .ad_in_credit_3(dut_ad_in_credit[3]),
    .ad_in_src_ready_3(dut_ad_in_src_ready[3]),
    .ad_in_dst_ready_3(dut_ad_in_dst_ready[3]),
    .ad_out_valid_3(dut_ad_out_valid[3]),
    .ad_out_data_3(dut_ad_out_data[3]),
    .ad_out_credit_3(dut_ad_out_credit[3]),
    .ad_out_src_ready_3(dut_ad_out_src_ready[3]),
    .ad_out_dst_ready_3(dut_ad_out_dst_ready[3]),
    .reg_req(dut_reg_req),
    .reg_write(dut_reg_write),
    .reg_addr(dut_reg_addr),
    .reg_wdata(dut_reg_wdata),
    .reg_ack(dut_reg_ack),
    .reg_rdata(dut_reg_rdata),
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
  int      checks = 0;
  int      errors = 0;
  bit      finished = 0;
  longint  core_cycle = 0;
  bit      reset_active;
  bit      lossy_window;
  bit      adapter_lossy [ADAPTERS];
  string   task_name = "";
  realtime task_start = 0.0;
  int      delivered_before = 0;
  int      lost_before = 0;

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
    $display("crossbar: %0d packets waited for a grant, at most %0d grants of other inputs while one was due", share_judged,
             share_worst);
    $display("delivered %0d packets, %0d lost where allowed, %0d checks, %0d errors",
             delivered_before + tl_router_model::delivered, lost_before + tl_router_model::lost, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Every other clock falls on a clk_core edge, because the design uses rising edges only and each
  // distinct edge time costs an evaluation of the whole model. Rising edges keep their own phases.
  int core_half_ps;

  function automatic int high_ps(input int period_ps);
    longint rise;
    longint fall;
    rise = longint'($realtime * 1000.0);
    fall = rise + period_ps / 2 - core_half_ps / 2;
    fall = (fall + core_half_ps - 1) / core_half_ps * core_half_ps;
    return int'(fall - rise);
  endfunction

  initial begin : core_clock
    wait (clocks_configured);
    forever begin
      clk_core = 1'b1;
      #(core_half_ps / 1000.0);
      clk_core = 1'b0;
      #(core_half_ps / 1000.0);
    end
  end

  initial begin : register_clock
    int high;
    wait (clocks_configured);
    #1.3;
    forever begin
      cfg_clk = 1'b1;
      high = high_ps(5000);
      #(high / 1000.0);
      cfg_clk = 1'b0;
      #((5000 - high) / 1000.0);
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
  int            base_depth = 8;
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

  // The monitor reads a lane only from its first transmit reset release (finding D4). Until then every
  // half is a control half of zeros, so any phase passes the sync search, and the one taken came from
  // the lane's output before its reset acted. Started from ones it was the right one, the monitor locked
  // some 60 blocks earlier and saw the align word of sequence 0.
  bit            transmit_started [LANES];

  // A lane can be fed one repeated frame instead of the loopback. Its blocks carry a second valid sync
  // field DECOY_SLIP bits into each half, where the receiver starts its search after a reset.
  localparam int DECOY_SLIP = 20;
  logic [65:0]   decoy_half [2 * FRAME_BLOCKS];
  bit            decoy_on [LANES];
  int            decoy_count [LANES];

  // plays one half block back from the line
  function automatic void deliver(input int n);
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
    if (decoy_on[n]) begin
      phy_rx_data[n] <= 66'({decoy_half[(decoy_count[n] + 1) % (2 * FRAME_BLOCKS)], decoy_half[decoy_count[n]]} >>
                            DECOY_SLIP);
      decoy_count[n] = (decoy_count[n] + 1) % (2 * FRAME_BLOCKS);
    end
  endfunction

  // rx_clk is tx_clk, driven from one process so that both edges fall in one time step and the line
  // is served in a fixed order
  for (genvar n = 0; n < LANES; n++) begin : lane
    initial begin
      int high;
      wait (clocks_configured);
      #(tx_start_ps[n] / 1000.0);
      forever begin
        tx_clk[n] = 1'b1;
        rx_clk[n] = 1'b1;
        high = high_ps(port_period_ps[n / 2]);
        #(high / 1000.0);
        tx_clk[n] = 1'b0;
        rx_clk[n] = 1'b0;
        #((port_period_ps[n / 2] - high) / 1000.0);
      end
    end

    always @(posedge tx_clk[n]) begin
      logic [65:0] half;
      half = phy_tx_data[n];
      if ($isunknown(half))
        half = '0;
      line[n].push_back(played_half(n, half));
      pushed[n]++;
      if (dut_tx_rst_n[n] === 1'b1)
        transmit_started[n] = 1;
      if (transmit_started[n])
        monitor_half(n, half);
      deliver(n);
      if (release_due[n] && frame_lock[n] &&
          2 * frame_position[n] + int'(have_first[n]) == (RELEASE_HALF + line_depth[n] - base_depth) % (2 * FRAME_BLOCKS)) begin
        rx_rst_n[n] = 1'b1;
        release_due[n] = 1'b0;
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

  // check-bit errors, three frames in every four so that frame lock holds
  int            check_error_left [LANES];
  int            check_error_count [LANES];
  int            check_error_frames [LANES];

  function automatic void check_error(input int n, input line_block_t block);
    check_error_frames[n]++;
    if (check_error_frames[n] % 4 != 0 && corrupt_half(n, block.index - 1, 66'd1 << 2)) begin
      check_error_count[n]++;
      check_error_left[n]--;
    end
  endfunction

  function automatic void emit_block(input int n, input line_block_t block, input logic [131:0] plain, input int position);
    lane_block_t lane_block;
    if (position == 0 && check_error_left[n] > 0)
      check_error(n, block);
    lane_block.control = plain[1:0] == SYNC_CTRL;
    lane_block.payload = plain[131:4];
    lane_block.cycle = block.cycle;
    lane_block.stamp = block.stamp;
    lane_block.index = block.index;
    lane_block.position = position;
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
      emit_block(n, window[n][b], plain[b], b);
    window[n].delete();
  endfunction

  function automatic void frame_track(input int n, input line_block_t block);
    logic [131:0] plain;
    logic [131:0] frame [FRAME_BLOCKS];
    plain = descramble(block.raw, frame_keys[frame_position[n]]);
    frame_plain[n][frame_position[n]] = plain;
    emit_block(n, block, plain, frame_position[n]);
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
  int          last_sync_hop [PORTS];
  longint      hop_syncs [PORTS][PATHS];
  longint      last_sync_cycle [PORTS];
  longint      sync_cycles [PORTS][PATHS][$];
  int          sync_next [PORTS];
  bit          aborted_hop [PORTS][PATHS];
  longint      abort_count [PORTS];
  longint      lane_cycle [logic [31:0]];

  // slot counts while measuring
  bit          measuring;
  longint      slots [PORTS];
  longint      lost_slots [PORTS];
  longint      data_slots [PORTS];
  longint      idle_slots [PORTS];
  longint      credit_slots [PORTS];
  longint      align_slots [PORTS];
  longint      idle_events [PORTS][$];

  // credit view of each path, unwrapped
  bit          hop_active [PORTS][PATHS];

  // A path written again while it had credit words restarts the receiver's totals, and the answer to the
  // next sync of its HopID sets the granted total to the sender's spent total plus the free room, a jump
  // of any size. Its direction is not judged from the write until that answer.
  bit          restart_open [PORTS][PATHS];
  bit          restart_synced [PORTS][PATHS];
  longint      words_abs [PORTS][PATHS];
  longint      granted_abs [PORTS][PATHS];
  int          granted_raw [PORTS][PATHS];
  event_t      credit_events [PORTS][PATHS][$];
  longint      ready_abs [PORTS][PATHS];
  event_t      ready_events [PORTS][PATHS][$];
  longint      ready_ends [PORTS][PATHS][$];
  longint      credit_abs [PORTS][PATHS];
  int          credit_raw [PORTS][PATHS];
  event_t      sent_marks [PORTS][PATHS][$];
  longint      trip_min = 64'd1000000;
  longint      trip_sum;
  longint      trip_count;
  longint      last_credit_cycle [PORTS][PATHS];
  int          first_credit [PORTS][PATHS];
  longint      tx_min = 64'd1000000;
  longint      egress_lag = 64'd1000000;
  longint      ready_cycle [logic [31:0]];
  longint      rx_lag = 64'd1000000;

  // corruption requests, served by the parser
  int          corrupt_credit_port = -1;
  int          corrupt_credit_hop;
  bit          corrupted_frames [2][longint];
  int          corrupt_header_port = -1;
  int          corrupt_header_hop;
  int          expected_hec_errors [PORTS];
  bit          doomed [logic [31:0]];

  function automatic void reset_credit_view(input int p, input int h);
    restart_open[p][h] = link_granted_seen[p][h];
    restart_synced[p][h] = 0;
    words_abs[p][h] = 0;
    granted_abs[p][h] = 0;
    granted_raw[p][h] = 0;
    credit_events[p][h].delete();
    ready_abs[p][h] = 0;
    ready_events[p][h].delete();
    ready_ends[p][h].delete();
    credit_abs[p][h] = -1;
    credit_raw[p][h] = 0;
    sent_marks[p][h].delete();
    share_credit[p][h].delete();
    share_lost[p][h] = 0;
    first_credit[p][h] = -1;
    hop_active[p][h] = 0;
  endfunction

  // An idle word sent at egress time t was lost when a path's oldest unsent packet had been ready at
  // least the shortest ready-to-egress latency before t and the credit words seen before t, less the
  // credit return lag, covered it. Unsent means not on the lane when the idle is judged, later than t.
  function automatic bit port_waiting(input int p, input longint t);
    event_t item;
    for (int h = 0; h < path_count; h++) begin
      if (!hop_active[p][h])
        continue;
      while (ready_events[p][h].size() > 0 && ready_events[p][h][0].cycle + egress_lag <= t) begin
        item = ready_events[p][h].pop_front();
        ready_abs[p][h] += item.value;
        ready_ends[p][h].push_back(ready_abs[p][h]);
      end
      while (credit_events[p][h].size() > 0 && credit_events[p][h][0].cycle + rx_lag - LATENCY_MARGIN <= t) begin
        item = credit_events[p][h].pop_front();
        granted_abs[p][h] += (item.value - granted_raw[p][h] + CREDIT_MODULUS) % CREDIT_MODULUS;
        granted_raw[p][h] = item.value;
      end
      while (ready_ends[p][h].size() > 0 && ready_ends[p][h][0] <= words_abs[p][h])
        void'(ready_ends[p][h].pop_front());
      if (ready_ends[p][h].size() > 0 && granted_abs[p][h] >= ready_ends[p][h][0])
        return 1;
    end
    return 0;
  endfunction

  function automatic void judge_idle(input int p);
    longint t;
    while (idle_events[p].size() > 0 &&
           idle_events[p][0] + egress_lag + FRAME_BLOCKS * BLOCK_CYCLES + 2 * MAX_PACKET <= core_cycle) begin
      t = idle_events[p].pop_front();
      if (port_waiting(p, t))
        lost_slots[p]++;
    end
  endfunction

  // flips one bit in each of two symbols of a word's low half, which the FEC cannot correct
  function automatic bit corrupt_word(input int n, input lane_block_t block, input int i);
    logic [131:0] mask;
    mask = '0;
    mask[32 * i + 4 + 12] = 1'b1;
    mask[32 * i + 4 + 20] = 1'b1;
    return corrupt_block(n, block.index, mask);
  endfunction

  // The encoder holds a whole frame, so a block left the egress about one block time for every block
  // after it in its frame before it was seen on the lane.
  function automatic longint egress_cycle(input lane_block_t low);
    return core_cycle - (FRAME_BLOCKS - 1 - low.position) * BLOCK_CYCLES;
  endfunction

  // an idle word inside a packet fills a pause of its source, and is never a lost slot
  function automatic void idle_word(input int p, input lane_block_t low);
    if (!measuring)
      return;
    idle_slots[p]++;
    if (!in_packet[p])
      idle_events[p].push_back(egress_cycle(low));
  endfunction

  // credit round trip, from the end of a packet on the lane to the credit word that returns it
  function automatic void packet_sent(input int p, input int hop);
    if (hop < PATHS)
      sent_marks[p][hop].push_back('{cycle: core_cycle, value: int'(words_abs[p][hop])});
  endfunction

  function automatic void credit_returned(input int p, input int hop, input int total);
    longint trip;
    if (credit_abs[p][hop] < 0)
      credit_abs[p][hop] = total;
    else
      credit_abs[p][hop] += (total - credit_raw[p][hop] + CREDIT_MODULUS) % CREDIT_MODULUS;
    credit_raw[p][hop] = total;
    while (sent_marks[p][hop].size() > 0 &&
           credit_abs[p][hop] - longint'(path_table[p][hop].credits) >= sent_marks[p][hop][0].value) begin
      trip = core_cycle - sent_marks[p][hop].pop_front().cycle;
      if (measuring) begin
        trip_sum += trip;
        trip_count++;
      end
      if (trip < trip_min)
        trip_min = trip;
    end
  endfunction

  function automatic void credit_word(input int p, input int hop, input int total, input lane_block_t low,
                                      input lane_block_t high, input int i);
    int lane;
    lane_block_t block;
    if (hop >= PATHS) begin
      if (!disturbed[p])
        fail($sformatf("port %0d sent a credit word for HopID %0d", p, hop));
      return;
    end
    if (!link_granted_seen[p][hop])
      first_credit[p][hop] = total;
    else if (restart_open[p][hop])
      restart_open[p][hop] = !restart_synced[p][hop];
    else if (!disturbed[p])
      check((total - link_granted[p][hop] + CREDIT_MODULUS) % CREDIT_MODULUS < CREDIT_MODULUS / 2,
            $sformatf("port %0d HopID %0d granted total went back from %0d to %0d", p, hop, link_granted[p][hop], total));
    link_granted[p][hop] = total;
    link_granted_seen[p][hop] = 1;
    if (measuring)
      credit_slots[p]++;
    credit_events[p][hop].push_back('{cycle: core_cycle, value: total});
    credit_returned(p, hop, total);
    share_credit[p][hop].push_back('{cycle: core_cycle, total: credit_abs[p][hop]});
    last_credit_cycle[p][hop] = core_cycle;
    // The lost words alternate between the two lanes, so that no lane sees four uncorrectable frames
    // in a row and loses frame lock.
    lane = 2 * p + expected_hec_errors[p] % 2;
    block = lane % 2 ? high : low;
    if (corrupt_credit_port == p && corrupt_credit_hop == hop && corrupt_word(lane, block, i)) begin
      expected_hec_errors[p]++;
      corrupted_frames[lane % 2][block.index - 2 * block.position] = 1;
      void'(share_credit[p][hop].pop_back());
      $display("corrupted credit word of port %0d HopID %0d total %0d at cycle %0d", p, hop, total, core_cycle);
    end
  endfunction

  // the answer to this sync must arrive intact
  function automatic void sync_word(input int p, input int hop, input int total);
    if (hop < PATHS)
      share_lost[p][hop] = (total - int'(words_abs[p][hop] % CREDIT_MODULUS) + CREDIT_MODULUS) % CREDIT_MODULUS;
    sync_count[p]++;
    last_sync_hop[p] = hop;
    last_sync_cycle[p] = core_cycle;
    if (hop < PATHS && restart_open[p][hop])
      restart_synced[p][hop] = 1;
    if (hop < PATHS) begin
      hop_syncs[p][hop]++;
      sync_cycles[p][hop].push_back(core_cycle);
    end
    if (hop < PATHS && aborted_hop[p][hop]) begin
      aborted_hop[p][hop] = 0;
      if (hop != sync_next[p])
        return;
    end
    if (!disturbed[p] && sync_next[p] >= 0)
      check(hop == sync_next[p], $sformatf("port %0d sent a credit sync for HopID %0d out of turn, %0d was next", p, hop, sync_next[p]));
    sync_next[p] = disturbed[p] ? -1 : (hop + 1) % PATHS;
    if (corrupt_credit_port == p && corrupt_credit_hop == hop)
      corrupt_credit_port = -1;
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
    if (known)
      share_link_grant(p, user, hop, length + 1, egress_cycle(low));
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
    if (!known && doomed.exists(user))
      lane_cycle[user] = core_cycle;
    if (ready_cycle.exists(user)) begin
      if (egress_cycle(low) - ready_cycle[user] < egress_lag)
        egress_lag = egress_cycle(low) - ready_cycle[user];
      ready_cycle.delete(user);
    end
    if (hop < PATHS) begin
      words_abs[p][hop]++;
      link_words[p][hop] = (link_words[p][hop] + 1) % CREDIT_MODULUS;
    end
    if (corrupt_header_port == p && hop == corrupt_header_hop && known && payload_fails_hec(user, length) &&
        corrupt_word(2 * p, low, i)) begin
      corrupt_header_port = -1;
      doomed[user] = 1;
      set_lossy(user);
      expected_hec_errors[p] += 1 + length;
      $display("corrupted header %h on port %0d at cycle %0d", word, p, core_cycle);
    end
    if (measuring)
      data_slots[p]++;
    if (length == 0) begin
      packet_sent(p, hop);
      if (known)
        share_link_end(p, user);
    end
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
                                     input bit align, input lane_block_t low, input lane_block_t high);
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
      if (packet_index[p] == packet_length[p]) begin
        in_packet[p] = 0;
        packet_sent(p, packet_hop[p]);
        share_link_end(p, packet_user[p]);
      end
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
      if (strict && (kind == TYPE_ALIGN ? word[55:46] != '0 : word[63:44] != '0))
        fail($sformatf("port %0d sent control word %h with a nonzero reserved field", p, word));
      case (kind)
        TYPE_IDLE: idle_word(p, low);
        TYPE_CREDIT: credit_word(p, hop, total, low, high, i);
        TYPE_SYNC: begin
          if (in_packet[p] && strict)
            fail($sformatf("port %0d sent a credit sync inside packet %h", p, packet_user[p]));
          sync_word(p, hop, total);
        end
        TYPE_ABORT: begin
          abort_count[p]++;
          if (in_packet[p] && packet_hop[p] < PATHS)
            aborted_hop[p][packet_hop[p]] = 1;
          if (in_packet[p] && packet_hop[p] < PATHS)
            link_words[p][packet_hop[p]] = (link_words[p][packet_hop[p]] + packet_length[p] - packet_index[p]) % CREDIT_MODULUS;
          in_packet[p] = 0;
        end
        TYPE_ALIGN: begin
          if (i != 0 && strict)
            fail($sformatf("port %0d sent an align word in place %0d", p, i));
          if (strict)
            check(int'(word[45:40]) == (in_packet[p] ? packet_length[p] - packet_index[p] : 0) + 1,
                  $sformatf("port %0d align word %h gives position %0d, with %0d words of the packet to come", p, word,
                            word[45:40], in_packet[p] ? packet_length[p] - packet_index[p] : 0));
        end
        TYPE_DATA: idle_word(p, low);
        default: begin
          if (strict)
            fail($sformatf("port %0d sent word %h in a control block pair", p, word));
        end
      endcase
      return;
    end

    case (kind)
      TYPE_DATA: start_link_packet(p, word, low, i);
      TYPE_IDLE: idle_word(p, low);
      TYPE_CREDIT: credit_word(p, hop, total, low, high, i);
      TYPE_SYNC: sync_word(p, hop, total);
      default: begin
        if (strict)
          fail($sformatf("port %0d sent word %h in a data block pair", p, word));
      end
    endcase
  endfunction

  // A link partner's core reset as this router's receive pins see it. From a data block pair inside a
  // packet to the end of the next FEC frame, the port's line plays the zero payload control blocks that
  // the partner's lanes send while its core restarts, and then the loopback again. The frame that holds
  // the cut mixes both and is uncorrectable, which the lanes pass unchanged and keep frame lock through.
  int           partner_port = -1;
  int           partner_frames = 1;
  bit           partner_cut;
  longint       partner_end [LANES];
  logic [31:0]  partner_user;
  logic [131:0] fill_raw [FRAME_BLOCKS];

  // check bits of a frame of control blocks, found by search
  function automatic bit add_check_bits(inout logic [131:0] plain [FRAME_BLOCKS]);
    logic [23:0]  syndromes;
    logic [7:0]   symbol [3];
    bit           found;
    syndromes = frame_syndromes(plain);
    found = 0;
    for (int c0 = 0; c0 < 256 && !found; c0++) begin
      for (int c1 = 0; c1 < 256 && !found; c1++) begin
        symbol[0] = 8'(c0);
        symbol[1] = 8'(c1);
        symbol[2] = syndromes[7:0] ^ symbol[0] ^ symbol[1];
        found = (syndromes[15:8] ^ gf_mul(symbol[0], 8'h04) ^ gf_mul(symbol[1], 8'h02) ^ symbol[2]) == 8'h00 &&
                (syndromes[23:16] ^ gf_mul(symbol[0], 8'h10) ^ gf_mul(symbol[1], 8'h04) ^ symbol[2]) == 8'h00;
      end
    end
    for (int s = 0; s < 3; s++)
      for (int j = 0; j < 4; j++)
        plain[4 * s + j][3:2] = symbol[s][2 * j +: 2];
    return found && frame_syndromes(plain) == 24'h0;
  endfunction

  // zero payload control blocks of one frame, with the check bits that the lane encoder gives them
  function automatic void make_fill_frame();
    logic [131:0] plain [FRAME_BLOCKS];
    for (int b = 0; b < frame_count; b++)
      plain[b] = {128'd0, 2'b00, SYNC_CTRL};
    check(add_check_bits(plain), "no check symbols found for a frame of zero payload control blocks");
    for (int b = 0; b < frame_count; b++)
      fill_raw[b] = descramble(plain[b], frame_keys[b]);
  endfunction

  // Control blocks whose scrambled bits DECOY_SLIP and 66 + DECOY_SLIP differ from the bit above them in
  // every block, so that both places show a valid sync field, with correct check bits
  function automatic void make_decoy_frame();
    logic [131:0] plain [FRAME_BLOCKS];
    logic [131:0] raw;
    for (int b = 0; b < frame_count; b++) begin
      plain[b] = {128'd0, 2'b00, SYNC_CTRL};
      plain[b][DECOY_SLIP + 1] = !(frame_keys[b][DECOY_SLIP - 4] ^ frame_keys[b][DECOY_SLIP - 3]);
      plain[b][DECOY_SLIP + 67] = !(frame_keys[b][DECOY_SLIP + 62] ^ frame_keys[b][DECOY_SLIP + 63]);
    end
    check(add_check_bits(plain), "no check symbols found for the repeated frame");
    for (int b = 0; b < frame_count; b++) begin
      raw = descramble(plain[b], frame_keys[b]);
      check(raw[DECOY_SLIP] != raw[DECOY_SLIP + 1] && raw[DECOY_SLIP + 66] != raw[DECOY_SLIP + 67],
            $sformatf("block %0d of the repeated frame shows no second sync field", b));
      decoy_half[2 * b] = raw[65:0];
      decoy_half[2 * b + 1] = raw[131:66];
    end
  endfunction

  function automatic void fill_block(input int n, input lane_block_t block);
    logic [131:0] raw;
    longint place;
    raw = fill_raw[block.position];
    place = block.index - 2 - popped[n];
    if (place < 1) begin
      fail($sformatf("block %0d of lane %0d left the line before it could be replaced", block.index, n));
      return;
    end
    line[n][place] = raw[65:0];
    line[n][place + 1] = raw[131:66];
  endfunction

  function automatic void partner_pair(input int p, input lane_block_t low, input lane_block_t high);
    if (p != partner_port)
      return;
    if (!partner_cut) begin
      if (!in_packet[p] || low.control || low.position != high.position)
        return;
      partner_cut = 1;
      partner_user = packet_user[p];
      partner_end[2 * p] = low.index + 2 * (FRAME_BLOCKS - 1 - low.position + FRAME_BLOCKS * partner_frames);
      partner_end[2 * p + 1] = high.index + 2 * (FRAME_BLOCKS - 1 - high.position + FRAME_BLOCKS * partner_frames);
      $display("partner of port %0d in reset from cycle %0d, inside packet %h at word %0d of %0d", p, core_cycle,
               partner_user, packet_index[p] + 1, packet_length[p] + 1);
    end
    if (low.index <= partner_end[2 * p])
      fill_block(2 * p, low);
    if (high.index <= partner_end[2 * p + 1])
      fill_block(2 * p + 1, high);
  endfunction

  function automatic void parse_pair(input int p, input lane_block_t low, input lane_block_t high);
    bit align;
    partner_pair(p, low, high);
    first_data_pair(p, low, high);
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
      if (measuring)
        align_slots[p] += 4;
      aligns_since_pair[p]++;
      lane_skew[p] = high.stamp - low.stamp;
    end
    pairs[p]++;
    for (int i = 0; i < 4; i++)
      parse_word(p, i, pair_word(low, high, i), low.control, align, low, high);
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
  longint      in_returned [ADAPTERS];
  longint      in_handed [ADAPTERS];
  fifo_packet_t in_queue [ADAPTERS][$];
  fifo_packet_t in_fifo [ADAPTERS][$];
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
  logic [63:0] stray_words [ADAPTERS][$];

  // A packet whose last word the receive FIFO took stays expected when the stream goes down, and leaves
  // when its output grants it. A packet cut by the stream reaches an adapter output padded with zero words
  // to its length and followed by an abort word, and is void.
  bit          held [logic [31:0]];
  int          cut_words [logic [31:0]];
  packet_t     cut_packets [logic [31:0]];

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
  bit          recv_cut [ADAPTERS];
  int          recv_pad_from [ADAPTERS];
  bit          await_abort [ADAPTERS];
  int          void_count [ADAPTERS];
  logic [63:0] recv_header [ADAPTERS];
  logic [63:0] abort_expected [ADAPTERS];
  // words that a task frames itself in place of the bench's receiver
  bit          out_to_task [ADAPTERS];
  logic [63:0] task_words [ADAPTERS][$];

  // Round robin at one adapter output, judged on adapter inputs whose receive FIFOs already hold their
  // next packet. Such an input sees at most one round of other grants between its own. The bound allows
  // one missed turn, because the contract does not say when an input must request.
  int          turn_output = -1;
  int          turn_left [8];
  int          turn_passed [8];

  function automatic void turn_grant(input int input_index);
    for (int j = 0; j < 8; j++) begin
      if (j == input_index || turn_left[j] == 0)
        continue;
      turn_passed[j]++;
      check(turn_passed[j] <= 2 * 7,
            $sformatf("crossbar input %0d waited %0d grants of adapter %0d's output", j, turn_passed[j], turn_output));
    end
    turn_passed[input_index] = 0;
    if (turn_left[input_index] > 0)
      turn_left[input_index]--;
  endfunction

  // Fair share of every crossbar output. Once a packet is due (ready at its input after the input's
  // previous grant, output up, credit for it), its input sees at most seven grants of other inputs there.
  // Grants are timed by the credit that their header returns to the adapter, else where the header is
  // seen. Both come late, so only grants a lag after the due cycle count.
  localparam int SHARE_BOUND = 7;
  localparam int SHARE_LAG_ADAPTER = 8;
  localparam int SHARE_LAG_PORT = 200;

  typedef struct {
    longint cycle;
    int     source;
    int     room;
  } grant_t;

  typedef struct {
    longint cycle;
    longint total;
  } total_t;

  grant_t      share_grants [8][$];
  longint      share_ready [logic [31:0]];
  bit          share_via_port [logic [31:0]];
  int          share_input [logic [31:0]];
  longint      share_last [8];
  fifo_packet_t share_fifo [ADAPTERS][$];
  longint      share_left [logic [31:0]];
  longint      share_given [ADAPTERS][$];
  total_t      share_credit [PORTS][PATHS][$];
  int          share_lost [PORTS][PATHS];
  longint      share_epoch;
  int          share_worst;
  int          share_judged;

  function automatic longint share_due(input logic [31:0] user);
    if (!share_ready.exists(user))
      return -1;
    if (share_via_port.exists(user))
      return share_ready[user] + rx_lag;
    return share_ready[user];
  endfunction

  function automatic void share_grant(input int out, input int source, input logic [31:0] user, input longint early,
                                      input longint late, input longint due, input int words, input int room);
    int passed;
    passed = 0;
    if (share_last[source] + 1 > due)
      due = share_last[source] + 1;
    if (share_epoch + RESUME_CYCLES > due)
      due = share_epoch + RESUME_CYCLES;
    foreach (share_grants[out][k])
      if (share_grants[out][k].source != source && share_grants[out][k].cycle > due
          && share_grants[out][k].room >= words)
        passed++;
    check(passed <= SHARE_BOUND,
          $sformatf("crossbar input %0d waited %0d grants of other inputs at output %0d with packet %h", source, passed,
                    out, user));
    if (passed > share_worst)
      share_worst = passed;
    if (due < early)
      share_judged++;
    share_grants[out].push_back('{cycle: early, source: source, room: room});
    if (share_grants[out].size() > 64)
      void'(share_grants[out].pop_front());
    if (late > share_last[source])
      share_last[source] = late;
    share_left.delete(user);
  endfunction

  // Header at an adapter output, whose select field names the crossbar input. The output's credit at the
  // grant covered this packet, and at least the credits given a lag earlier less the words before it.
  function automatic void share_adapter_grant(input int a, input int source, input logic [31:0] user, input int words);
    longint due;
    int given;
    given = share_given[a].size();
    while (given > 0 && share_given[a][given - 1] > core_cycle - SHARE_LAG_ADAPTER)
      given--;
    if (given - out_received[a] > OUT_CREDIT_LIMIT)
      given = out_received[a] + OUT_CREDIT_LIMIT;
    due = share_due(user);
    if (due < 0)
      due = core_cycle;
    else if (out_drop_cycle[a] + SHARE_LAG_ADAPTER > due)
      due = out_drop_cycle[a] + SHARE_LAG_ADAPTER;
    share_grant(4 + a, source, user, (share_left.exists(user) ? share_left[user] : core_cycle) - SHARE_LAG_ADAPTER,
                core_cycle, due, words, given - out_received[a] + 1 > words ? given - out_received[a] + 1 : words);
    share_ready.delete(user);
    share_via_port.delete(user);
    share_input.delete(user);
  endfunction

  // Header on a port's link, timed at its egress. Its path's credit is judged from the credit words seen,
  // so the packet is due only once they covered it and every word spent on the path before it, which
  // includes the words lost on the link that the last credit sync counted. Its next pass starts from
  // this port's ingress.
  function automatic void share_link_grant(input int p, input logic [31:0] user, input int hop, input int words,
                                           input longint cycle);
    longint due;
    longint needed;
    int source;
    source = share_input.exists(user) ? share_input[user] : 4 + int'(user[31:30]);
    due = share_due(user);
    if (due >= 0 && !disturbed[p] && hop < PATHS) begin
      needed = words_abs[p][hop] + (share_lost[p][hop] < CREDIT_MODULUS / 2 ? share_lost[p][hop] : 0) + words;
      while (share_credit[p][hop].size() > 0 && share_credit[p][hop][0].total < needed)
        void'(share_credit[p][hop].pop_front());
      if (share_credit[p][hop].size() == 0)
        due = cycle;
      else if (share_credit[p][hop][0].cycle + rx_lag + LATENCY_MARGIN > due)
        due = share_credit[p][hop][0].cycle + rx_lag + LATENCY_MARGIN;
      if (resume_cycle[p] > due)
        due = resume_cycle[p];
    end else begin
      due = cycle;
    end
    share_grant(p, source, user, share_left.exists(user) ? share_left[user] - SHARE_LAG_ADAPTER : cycle - SHARE_LAG_PORT,
                cycle, due, words, MAX_PACKET);
    share_input[user] = p;
    share_ready.delete(user);
  endfunction

  function automatic void share_link_end(input int p, input logic [31:0] user);
    if (disturbed[p])
      return;
    share_ready[user] = core_cycle;
    share_via_port[user] = 1;
  endfunction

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
    if (tl_router_model::packets.exists(send_user[a])) begin
      cut_packets[send_user[a]] = tl_router_model::packets[send_user[a]];
      cut_words[send_user[a]] = send_index[a] - 1;
    end
    send_words[a].delete();
    send_index[a] = 0;
  endfunction

  function automatic bit adapters_sending(input logic [ADAPTERS-1:0] which);
    for (int a = 0; a < adapter_count; a++)
      if (which[a] && (send_words[a].size() > 0 || manual[a].size() > 0))
        return 1;
    return 0;
  endfunction

  // A packet for a port becomes ready at the crossbar when every word ahead of it has left the adapter's
  // receive FIFO, as the credits returned show, and its first four words (a block pair) are in it.
  function automatic void head_of_fifo(input int a);
    fifo_packet_t item;
    while (in_queue[a].size() > 0 && in_queue[a][0].start <= in_returned[a] - ADAPTER_FIFO_DEPTH &&
           in_handed[a] - in_queue[a][0].start >= (in_queue[a][0].request.length < 3 ? in_queue[a][0].request.length + 1 : 4)) begin
      item = in_queue[a].pop_front();
      share_ready[item.user] = core_cycle;
      if (item.request.select < PORTS && item.request.hop < PATHS) begin
        ready_cycle[item.user] = core_cycle;
        ready_events[item.request.select][item.request.hop].push_back('{cycle: core_cycle, value: item.request.length + 1});
        hop_active[item.request.select][item.request.hop] = 1;
      end
    end
  endfunction

  task automatic adapter_in_step(input int a);
    bit up;
    logic [63:0] word;
    up = ad_in_src_ready[a] && ad_in_dst_ready[a] === 1'b1;
    ad_in_src_ready[a] <= in_enable[a];
    if (!up) begin
      if (core_rst_n)
        foreach (in_fifo[a][k])
          if (send_index[a] == 0 || in_fifo[a][k].user != send_user[a])
            held[in_fifo[a][k].user] = 1;
      in_fifo[a].delete();
      in_credits[a] = 0;
      in_returned[a] = 0;
      in_handed[a] = 0;
      in_queue[a].delete();
      share_fifo[a].delete();
      if (send_words[a].size() > 0 && send_index[a] > 0)
        abandon_adapter_packet(a);
      ad_in_valid[a] <= 1'b0;
      return;
    end
    if (ad_in_credit[a] === 1'b1) begin
      in_credits[a]++;
      in_returned[a]++;
      while (share_fifo[a].size() > 0 && share_fifo[a][0].start < in_returned[a] - ADAPTER_FIFO_DEPTH)
        share_left[share_fifo[a].pop_front().user] = core_cycle;
      while (in_fifo[a].size() > 0 &&
             in_fifo[a][0].start + in_fifo[a][0].request.length + 1 <= in_returned[a] - ADAPTER_FIFO_DEPTH)
        void'(in_fifo[a].pop_front());
      check(in_credits[a] <= ADAPTER_FIFO_DEPTH,
            $sformatf("adapter %0d was given more than %0d credits", a, ADAPTER_FIFO_DEPTH));
    end
    head_of_fifo(a);

    // a word that is no packet header, sent between packets
    if (send_words[a].size() == 0 && stray_words[a].size() > 0) begin
      if (in_credits[a] == 0 || !in_enable[a]) begin
        ad_in_valid[a] <= 1'b0;
        return;
      end
      ad_in_valid[a] <= 1'b1;
      ad_in_data[a] <= stray_words[a].pop_front();
      in_credits[a]--;
      in_handed[a]++;
      return;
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
    if (send_index[a] == 0) begin
      if (tl_router_model::packets.exists(send_user[a]))
        tl_router_model::packets[send_user[a]].sent_cycle = core_cycle;
      in_queue[a].push_back('{start: in_handed[a], request: send_request[a], user: send_user[a]});
      share_fifo[a].push_back('{start: in_handed[a], request: send_request[a], user: send_user[a]});
      in_fifo[a].push_back('{start: in_handed[a], request: send_request[a], user: send_user[a]});
    end
    in_handed[a]++;
    send_index[a]++;
    if (send_words[a].size() == 0) begin
      send_index[a] = 0;
    end else if (gen_pause_percent[a] > 0 && $urandom_range(99) < gen_pause_percent[a]) begin
      pause_left[a] = $urandom_range(6, 1);
    end
  endtask

  function automatic void receive_word(input int a, input logic [63:0] word);
    string message;
    logic [31:0] user;

    // A packet that ends in zero words is judged at the word after it, which must be its abort word and
    // the packet one that its source cut after exactly the words before the zeros. The packet is then void.
    if (await_abort[a]) begin
      await_abort[a] = 0;
      checks++;
      if (word == abort_expected[a] && cut_words.exists(recv_user[a]) && cut_words[recv_user[a]] == recv_pad_from[a]) begin
        cut_packets.delete(recv_user[a]);
        abandon(recv_user[a]);
        void_count[a]++;
        return;
      end
      if (word == abort_expected[a])
        fail($sformatf("adapter %0d got packet %h with zero words from word %0d and an abort word, but its source %s", a,
                       recv_user[a], recv_pad_from[a] + 1,
                       cut_words.exists(recv_user[a]) ? $sformatf("sent %0d payload words", cut_words[recv_user[a]]) :
                                                         "did not cut it"));
      else
        fail($sformatf("adapter %0d got %h after packet %h ended in zero words from word %0d, expected the abort word %h",
                       a, word, recv_user[a], recv_pad_from[a] + 1, abort_expected[a]));
    end

    if (recv_active[a]) begin
      if (recv_pad_from[a] >= 0)
        check(word == '0, $sformatf("adapter %0d packet %h word %0d is %h after zero words, expected a zero word", a,
                                    recv_user[a], recv_index[a] + 1, word));
      else if ((recv_known[a] || recv_cut[a]) && word == '0 && word != expected_payload(recv_user[a], recv_index[a]))
        recv_pad_from[a] = recv_index[a];
      else if (recv_known[a] || recv_cut[a])
        check(word == expected_payload(recv_user[a], recv_index[a]),
              $sformatf("adapter %0d packet %h word %0d is %h, expected %h", a, recv_user[a], recv_index[a] + 1,
                        word, expected_payload(recv_user[a], recv_index[a])));
      recv_index[a]++;
      if (recv_index[a] < recv_length[a])
        return;
    end else begin
      user = word[63:32];
      recv_user[a] = user;
      recv_header[a] = word;
      recv_length[a] = int'(word_length(word));
      recv_index[a] = 0;
      recv_known[a] = 0;
      recv_cut[a] = 0;
      recv_pad_from[a] = -1;
      checks++;
      if (!hec_ok(word) || word_type(word) != TYPE_DATA) begin
        fail($sformatf("adapter %0d got header %h with a bad HEC or type", a, word));
      end else begin
        if (a == turn_output)
          turn_grant(int'(word_select(word)));
        share_adapter_grant(a, int'(word_select(word)), user, recv_length[a] + 1);
        if (cut_packets.exists(user)) begin
          recv_cut[a] = 1;
          if (cut_packets[user].destination != a)
            fail($sformatf("adapter %0d got cut packet %h meant for adapter %0d", a, user, cut_packets[user].destination));
          else if (word != cut_packets[user].expected_header)
            fail($sformatf("adapter %0d header %h of cut packet, expected %h", a, word, cut_packets[user].expected_header));
        end else begin
          message = partner_false_packet(a, word);
          if (message == "")
            message = arrival(a, word);
          if (message != "")
            fail(message);
          else
            recv_known[a] = 1;
          if (doomed.exists(user))
            fail($sformatf("adapter %0d got packet %h that was aborted or had a corrupted header", a, user));
        end
        if (recv_known[a] && lane_cycle.exists(user) && core_cycle - lane_cycle[user] < rx_lag)
          rx_lag = core_cycle - lane_cycle[user];
      end
      if (recv_length[a] > 0) begin
        recv_active[a] = 1;
        return;
      end
    end
    recv_active[a] = 0;
    if (recv_pad_from[a] >= 0) begin
      await_abort[a] = 1;
      abort_expected[a] = make_header(TYPE_ABORT, word_hop(recv_header[a]), 6'd0, word_select(recv_header[a]), 32'd0);
      return;
    end
    if (recv_known[a]) begin
      partner_delivered(recv_user[a]);
      retire(recv_user[a]);
      held.delete(recv_user[a]);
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
        if (out_to_task[a])
          task_words[a].push_back(ad_out_data[a]);
        else
          receive_word(a, ad_out_data[a]);
      end
    end
    if (!up) begin
      if (out_was_up[a]) begin
        out_drop_cycle[a] = core_cycle;
        if (recv_active[a] && recv_known[a])
          abandon(recv_user[a]);
        recv_active[a] = 0;
        await_abort[a] = 0;
      end
      out_was_up[a] = 0;
      out_given[a] = 0;
      out_received[a] = 0;
      share_given[a].delete();
      out_pending[a] = ADAPTER_BUFFER;
      ad_out_credit[a] <= 1'b0;
    end else begin
      out_was_up[a] = 1;
      if (!out_blocked[a] && out_pending[a] > 0) begin
        ad_out_credit[a] <= 1'b1;
        out_pending[a]--;
        out_given[a]++;
        share_given[a].push_back(core_cycle);
      end else begin
        ad_out_credit[a] <= 1'b0;
      end
    end
    if (ad_out_dst_ready[a] && !out_enable[a])
      out_drop_cycle[a] = core_cycle;
    ad_out_dst_ready[a] <= out_enable[a];
  endtask

  // the traffic is drawn in this process, which takes its own seed
  bit seeded = 0;

  always @(posedge clk_core) begin
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1;
    end
    // credit words seen around a reset may be lost, and the egress then waits for a sync
    if (!core_rst_n)
      held.delete();
    if (!core_rst_n || reset_active || lossy_window) begin
      share_epoch = core_cycle;
      for (int p = 0; p < port_count; p++)
        for (int h = 0; h < path_count; h++)
          share_credit[p][h].delete();
    end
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
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    check(reg_ack === 1'b1, $sformatf("no acknowledge for register %s of 0x%02h", write ? "write" : "read", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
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
    if (!staged_known || staged_high != {18'd0, bits[45:32]})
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
  int    skew_halves [PORTS];
  real   measured_figure;

  function automatic void clear_monitors();
    for (int n = 0; n < lane_count; n++) begin
      transmit_started[n] = 0;
      line[n].delete();
      window[n].delete();
      decoded[n].delete();
      pushed[n] = 0;
      popped[n] = 0;
      have_first[n] = 0;
      valid_run[n] = 0;
      block_lock[n] = 0;
      frame_lock[n] = 0;
      frame_position[n] = 0;
      frame_bad[n] = 0;
      lane_epoch[n] = 0;
      seen_epoch[n] = 0;
      decoy_on[n] = 0;
      decoy_count[n] = 0;
      check_error_left[n] = 0;
      check_error_count[n] = 0;
      check_error_frames[n] = 0;
    end
    for (int p = 0; p < port_count; p++) begin
      paired[p] = 0;
      disturbed[p] = 0;
      resume_cycle[p] = 0;
      aligns_since_pair[p] = 0;
      sync_exact[p] = 0;
      in_packet[p] = 0;
      packet_known[p] = 0;
      lane_skew[p] = 0.0;
      pairs[p] = 0;
      sync_count[p] = 0;
      last_sync_hop[p] = 0;
      last_sync_cycle[p] = 0;
      sync_next[p] = -1;
      abort_count[p] = 0;
      for (int h = 0; h < path_count; h++) begin
        aborted_hop[p][h] = 0;
        hop_syncs[p][h] = 0;
        sync_cycles[p][h].delete();
      end
    end
  endfunction

  function automatic void configure();
    clear_monitors();
    port_period_ps = '{3300, 3300, 3300, 3300};
    for (int n = 0; n < lane_count; n++) begin
      tx_start_ps[n] = 0;
      line_depth[n] = base_depth;
      line_slip[n] = 0;
    end
    for (int p = 0; p < port_count; p++) begin
      skew_halves[p] = 0;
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

  // own frequency and phase per port, and lane 7 on its own phase, for the run that tests them
  function automatic void mixed_clocks();
    port_period_ps = '{3300, 3301, 3299, 3302};
    for (int n = 0; n < lane_count; n++)
      tx_start_ps[n] = 422 * (n / 2);
    tx_start_ps[7] += 1370;
  endfunction

  // Receive skew of a port in half blocks (high lane late), made longer in one line and leaving the other
  // as it is. The transmit skew of the pair, seen at its align blocks, is taken off.
  function automatic void set_skew(input int p);
    int sent;
    int delta;
    sent = int'($floor(lane_skew[p] * 1000.0 / port_period_ps[p] + 0.5));
    delta = skew_halves[p] - sent;
    if (delta >= 0)
      line_depth[2 * p + 1] = line_depth[2 * p] + delta;
    else
      line_depth[2 * p] = line_depth[2 * p + 1] - delta;
    $display("port %0d lane skew %.1f blocks at the receiver", p, skew_halves[p] / 2.0);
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

  task automatic wait_released(input int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (release_due != '0 && $realtime < deadline)
      @(posedge clk_core);
    check(release_due == '0, "transmit lanes did not reach block and frame lock");
    rx_rst_n = '1;
    release_due = '0;
  endtask

  task automatic bring_up();
    bring_up_start();
    bring_up_wait();
  endtask

  task automatic bring_up_wait();
    wait_status(32'h001f_ffff, 32'h001f_ffff, 30, "bring-up");
    $display("link up at %0t ns, cycle %0d", $time, core_cycle);
  endtask

  task automatic bring_up_start();
    bit skewed;
    reset_active = 1;
    for (int p = 0; p < port_count; p++) begin
      disturbed[p] = 1;
      sync_exact[p] = 1;
      sync_next[p] = -1;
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
    skewed = 0;
    for (int p = 0; p < port_count; p++)
      skewed |= skew_halves[p] != 0;
    if (skewed) begin
      wait_paired(20);
      for (int p = 0; p < port_count; p++)
        if (skew_halves[p] != 0)
          set_skew(p);
    end
    release_due = '1;
    wait_released(20);
    reset_active = 0;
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
    for (int a = 0; a < adapter_count; a++)
      check(!await_abort[a], $sformatf("adapter %0d got packet %h ending in zero words and no word after it", a,
                                       recv_user[a]));
    foreach (tl_router_model::packets[user])
      if (!held.exists(user))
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
      credit_slots[p] = 0;
      align_slots[p] = 0;
    end
    trip_sum = 0;
    trip_count = 0;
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
    if (egress_lag < 10000)
      wait_cycles(int'(egress_lag) + FRAME_BLOCKS * BLOCK_CYCLES + 2 * MAX_PACKET);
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
    $display("latency: adapter to lane %0d cycles, adapter FIFO head to egress %0d, lane to adapter %0d", tx_min, egress_lag,
             rx_lag);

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
        sync_next[p] = -1;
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
  localparam int SYNC_STEP_CYCLES = 701 * SYNC_INTERVAL / 100;
  localparam real LINK_RATE = 4.0 * 0.941176 / 6.6;
  localparam real SLOT_FLOOR = 0.877;

  // data words a cycle that short packets reach in this loopback, where each packet's credit word shares
  // the port's link with it
  localparam real SINGLE_RATE = 0.29;
  localparam real TRIPLE_RATE = 0.42;
  localparam real RATE_MARGIN = 0.9;

  int warmup_cycles = 600;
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

  // Cycle by which the sync turn of the given ports has reached a HopID, with room for two steps. It is
  // taken right after a run's losses, so a turn that has just passed the HopID needs no further step.
  function automatic longint sync_deadline(input logic [PORTS-1:0] ports, input int hop);
    int steps;
    int most;
    most = 0;
    for (int p = 0; p < port_count; p++) begin
      steps = (hop - last_sync_hop[p] + PATHS) % PATHS;
      if (steps > PATHS - 4)
        steps = 0;
      if (ports[p] && steps + 2 > most)
        most = steps + 2;
    end
    return core_cycle + most * SYNC_STEP_CYCLES + 2000;
  endfunction

  function automatic int cycles_to(input longint deadline);
    return deadline > core_cycle + 100 ? int'(deadline - core_cycle) : 100;
  endfunction

  // Cycle at which the sync turn of a port, as last seen, brings a HopID's first sync after a given
  // cycle. The turn moves one HopID every SYNC_INTERVAL block pairs.
  function automatic longint sync_due(input int p, input int hop, input longint after);
    real step;
    longint turn;
    longint due;
    step = real'(SYNC_INTERVAL * port_period_ps[p]) / real'(core_half_ps);
    turn = longint'(PATHS * step);
    due = last_sync_cycle[p] + longint'(((hop - last_sync_hop[p] + PATHS) % PATHS) * step);
    while (due - turn > after)
      due -= turn;
    while (due <= after)
      due += turn;
    return due;
  endfunction

  // A sync that falls due inside a packet waits for its end, so it may come up to a packet late. The
  // turn's previous sync may have waited the same way, so it may also come that much early.
  localparam int SYNC_SLACK = 2 * MAX_PACKET + 30;

  // A restarted path counts the syncs seen this long after its valid write, which left the egress after it.
  localparam int RESTART_CYCLES = 200;

  // The first credit sync of a HopID on a port after a given cycle must come at the cycle due.
  task automatic expect_sync(input int p, input int hop, input longint after, input longint due);
    int first;
    first = -1;
    forever begin
      foreach (sync_cycles[p][hop][k])
        if (first < 0 && sync_cycles[p][hop][k] > after)
          first = k;
      if (first >= 0 || core_cycle > due + SYNC_SLACK)
        break;
      @(posedge clk_core);
    end
    if (first < 0) begin
      fail($sformatf("port %0d sent no credit sync for HopID %0d after cycle %0d by cycle %0d", p, hop, after,
                     due + SYNC_SLACK));
      return;
    end
    $display("port %0d credit sync for HopID %0d at cycle %0d, due at %0d", p, hop, sync_cycles[p][hop][first], due);
    check(sync_cycles[p][hop][first] >= due - SYNC_SLACK,
          $sformatf("port %0d credit sync for HopID %0d at cycle %0d, due at %0d", p, hop, sync_cycles[p][hop][first], due));
  endtask

  // waits for a credit sync of every HopID from hop to hop + count - 1 on every port given, counted from
  // the totals in since, in whatever order the turns of the ports bring them
  task automatic wait_syncs(input logic [PORTS-1:0] ports, input int hop, input int count,
                            input longint since [PORTS][PATHS], input int limit);
    int waited;
    bit all;
    waited = 0;
    do begin
      all = 1;
      for (int p = 0; p < port_count; p++)
        for (int h = hop; h < hop + count; h++)
          if (ports[p])
            all &= hop_syncs[p][h] > since[p][h];
      if (!all) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!all && waited < limit);
    for (int p = 0; p < port_count; p++)
      for (int h = hop; h < hop + count; h++)
        if (ports[p])
          check(hop_syncs[p][h] > since[p][h],
                $sformatf("port %0d sent no credit sync for HopID %0d in %0d cycles", p, h, limit));
  endtask

  // Paths of every port from HopID base, each to an adapter output, sharing the ingress buffer. The
  // sync turn visits one HopID every 64 block pairs from HopID 1 after reset, so a run picks a base
  // that the turn reaches after its losses.
  task automatic program_ports(input int base, input int count, input int credits);
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < count; h++)
        program_path(p, base + h, make_entry(4 + (p + 1 + h) % 4, 64 + 4 * p + h, credits * h, credits));
  endtask

  function automatic void target_ports(input int a, input int base, input int count);
    gen_targets[a].delete();
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < count; h++)
        gen_targets[a].push_back(request(p, base + h, -1));
  endfunction

  function automatic real data_share(input int p);
    return slots[p] > 0 ? real'(data_slots[p]) / real'(slots[p]) : 0.0;
  endfunction

  task automatic run_workload();
    real figure;
    real lowest_share;
    longint delivered_cycle;
    logic [31:0] user;
    int latency;
    int base;
    base = 8;
    bring_up();
    for (int p = 0; p < port_count; p++)
      program_path(p, base, make_entry(4 + (p + 1) % 4, 16 + p, 0, 256));
    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      for (int k = 0; k < 11; k++)
        gen_targets[a].push_back(request(a, base, -1));
      gen_targets[a].push_back(request(4 + (a + 1) % 4, 5, -1));
    end
    adapters_up();
    start_traffic(2);
    wait_cycles(warmup_cycles);
    start_measure();
    wait_cycles(traffic_cycles);
    stop_measure(4'hf, figure);
    lowest_share = 1.0;
    for (int p = 0; p < port_count; p++)
      if (data_share(p) < lowest_share)
        lowest_share = data_share(p);
    if (trip_count > 0)
      $display("credit loop %.0f cycles on average (%.0f lane to lane), so 256 credits carry %.3f words a cycle of %.3f",
               real'(trip_sum) / real'(trip_count) + real'(tx_min + rx_lag), real'(trip_sum) / real'(trip_count),
               256.0 / (real'(trip_sum) / real'(trip_count) + real'(tx_min + rx_lag)), LINK_RATE);
    drain(8000);
    wait_credits(4000, 4'hf);
    for (int p = 0; p < port_count; p++)
      check(sync_count[p] > 0, $sformatf("port %0d sent no credit sync", p));

    // odd-length packet into silence on lanes 6 and 7
    wait_cycles(200);
    user = {2'd0, 30'(serial[0])};
    manual[0].push_back(request(3, base, 2));
    wait_delivery(0, user, 3000, delivered_cycle);
    wait_credits(3000, 4'b1000);
    latency = int'(last_credit_cycle[3][base] - delivered_cycle);
    $display("credit word left port 3 %0d cycles after the delivery of the last packet", latency);
    check(latency <= CREDIT_RETURN_BOUND,
          $sformatf("credit return took %0d cycles, more than %0d", latency, CREDIT_RETURN_BOUND));
    $display("FIGURE data_share %.4f", lowest_share);
    $display("FIGURE words_per_cycle %.4f", figure);
  endtask

  // the credit and slot bounds are printed to show what held the rate
  task automatic check_rate(input string what, input real stated);
    real rate;
    real credit_bound;
    real slot_bound;
    rate = real'(data_slots[3]) / real'(measure_cycles);
    credit_bound = 256.0 / real'(trip_min + tx_min + rx_lag);
    slot_bound = real'(slots[3] - credit_slots[3] - align_slots[3]) / real'(measure_cycles);
    $display("%s: %.3f data words a cycle on port 3 (stated %.2f, credits allow %.3f, slots without credit words %.3f)",
             what, rate, stated, credit_bound, slot_bound);
    check(rate >= RATE_MARGIN * stated,
          $sformatf("%s moved %.3f data words a cycle, less than %.1f of %.2f", what, rate, RATE_MARGIN, stated));
  endtask

  task automatic run_short_packets();
    real single;
    real triple;
    bring_up();
    program_path(3, 8, make_entry(4, 3, 0, 128));
    program_path(3, 9, make_entry(5, 4, 128, 128));
    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      gen_targets[a].push_back(request(3, 8, 0));
      gen_targets[a].push_back(request(3, 9, 0));
      gen_in_turn[a] = 1;
      gen_turn[a] = a;
    end
    adapters_up();
    start_traffic(0);
    wait_cycles(warmup_cycles);
    start_measure();
    wait_cycles(traffic_cycles / 2);
    stop_measure(4'b1000, single);
    check_rate("1-word packets", SINGLE_RATE);
    check(single >= SLOT_FLOOR, $sformatf("1-word packets lost slots, %.4f moved, less than %.3f", single, SLOT_FLOOR));

    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      gen_targets[a].push_back(request(3, 8, 2));
      gen_targets[a].push_back(request(3, 9, 2));
    end
    wait_cycles(warmup_cycles / 2);
    start_measure();
    wait_cycles(traffic_cycles / 2);
    stop_measure(4'b1000, triple);
    check_rate("3-word packets", TRIPLE_RATE);
    check(triple >= SLOT_FLOOR, $sformatf("3-word packets lost slots, %.4f moved, less than %.3f", triple, SLOT_FLOOR));
    drain(8000);
    wait_credits(4000, 4'b1000);
  endtask

  task automatic run_blocked();
    real open_figure;
    real blocked_figure;
    real share_before;
    real share_during;
    longint open_words;
    longint delivered [ADAPTERS];
    int base;
    base = 8;
    bring_up();
    for (int h = 0; h < 4; h++)
      program_path(3, base + h, make_entry(4 + (h + 1) % 4, 3 + h, 64 * h, 64));

    // adapter 0 sends 1-word packets on the path to adapter 1 only, between the other sources' words
    gen_targets[0].delete();
    gen_targets[0].push_back(request(3, base, 0));
    // the open paths take 16-word packets in turn, so that their rate does not depend on the draw
    for (int a = 1; a < adapter_count; a++) begin
      gen_targets[a].delete();
      for (int h = 1; h < 4; h++)
        gen_targets[a].push_back(request(3, base + h, 15));
      gen_in_turn[a] = 1;
      gen_turn[a] = a;
    end
    adapters_up();
    start_traffic(0);
    wait_cycles(warmup_cycles);
    start_measure();
    open_words = words_abs[3][base + 1] + words_abs[3][base + 2] + words_abs[3][base + 3];
    wait_cycles(traffic_cycles);
    open_words = words_abs[3][base + 1] + words_abs[3][base + 2] + words_abs[3][base + 3] - open_words;
    stop_measure(4'b1000, open_figure);
    share_before = real'(open_words) / real'(slots[3]);

    // adapter 1 stops returning credits, so port 3's first path backs up
    out_blocked[1] = 1;
    wait_cycles(600);
    for (int a = 0; a < adapter_count; a++)
      delivered[a] = words_out[a];
    start_measure();
    open_words = words_abs[3][base + 1] + words_abs[3][base + 2] + words_abs[3][base + 3];
    wait_cycles(traffic_cycles);
    open_words = words_abs[3][base + 1] + words_abs[3][base + 2] + words_abs[3][base + 3] - open_words;
    stop_measure(4'b1000, blocked_figure);
    share_during = real'(open_words) / real'(slots[3]);
    $display("port 3 carries %.3f words a slot on its open paths before the block and %.3f during it",
             share_before, share_during);
    check(share_during >= 0.95 * share_before,
          $sformatf("port 3 open paths fell from %.3f to %.3f words a slot with one path blocked", share_before, share_during));
    for (int a = 2; a < adapter_count; a++)
      check(words_out[a] > delivered[a], $sformatf("adapter %0d got nothing while adapter 1 was blocked", a));
    check(words_out[1] - delivered[1] <= ADAPTER_BUFFER, "adapter 1 got more words than it had credits for");
    out_blocked[1] = 0;
    drain(10000);
    wait_credits(4000, 4'b1000);
  endtask

  // lane 7 late by half a block and lane 5 by the tolerated skew, then lane 6 late by 1.5 blocks and
  // lane 5 by one block more
  task automatic run_skew();
    int limit_blocks;
    int second_halves;
    int third_halves;
    bit aligned_seen;
    int dropped [LANES];
    int corrected [LANES];
    int uncorrectable [LANES];
    logic [31:0] status;
    int base;
    int held_left;
    longint credits_at_release;
    int waited;
    base = 8;
    if (!$value$plusargs("skew_blocks=%d", limit_blocks))
      limit_blocks = DESKEW_DEPTH - 2;
    skew_halves[3] = 1;
    skew_halves[2] = 2 * limit_blocks;
    line_slip[1] = 17;
    line_slip[6] = 45;
    bring_up();
    program_ports(base, 2, 128);
    for (int a = 0; a < adapter_count; a++)
      target_ports(a, base, 2);
    adapters_up();
    start_traffic(3);
    wait_cycles(traffic_cycles / 3);
    drain(8000);
    wait_credits(4000, 4'hf);
    read_lane_errors(dropped, corrected, uncorrectable);
    check(dropped[6] == 0 && dropped[7] == 0, "blocks dropped on port 3 at half a block of skew");
    check(dropped[4] == 0 && dropped[5] == 0,
          $sformatf("%0d and %0d blocks dropped on lanes 4 and 5 at the tolerated skew", dropped[4], dropped[5]));

    // new skews after a receive reset of the lanes made later, without the bit slip on lane 6
    rx_rst_n[5] = 1'b0;
    rx_rst_n[6] = 1'b0;
    line_slip[6] = 0;
    skew_halves[3] = -3;
    set_skew(3);
    skew_halves[2] = 2 * limit_blocks + 2;
    set_skew(2);
    wait_cycles(60);
    release_due[5] = 1'b1;
    release_due[6] = 1'b1;
    wait_released(20);
    wait_status(32'h0008_00c0, 32'h0008_00c0, 30, "lanes 6 and 7 after the skew change");
    for (int a = 0; a < 3; a++) begin
      gen_targets[a].delete();
      for (int p = 0; p < port_count; p++)
        if (p != 2)
          for (int h = 0; h < 2; h++)
            gen_targets[a].push_back(request(p, base + h, -1));
    end
    gen_targets[3].delete();
    for (int h = 0; h < 2; h++)
      gen_targets[3].push_back(request(2, base + h, -1));
    adapter_lossy[3] = 1;
    start_traffic(3);
    aligned_seen = 0;
    for (int k = 0; k < 10; k++) begin
      wait_cycles(traffic_cycles / 30);
      register_read(ADDRESS_STATUS, status);
      aligned_seen |= status[18];
    end
    read_lane_errors(dropped, corrected, uncorrectable);
    $display("beyond the tolerated skew: %0d and %0d blocks dropped on lanes 4 and 5, port 2 aligned %b",
             dropped[4], dropped[5], aligned_seen);
    check(dropped[4] + dropped[5] > 0 || !aligned_seen,
          "port 2 reported neither a dropped block nor a loss of alignment one block beyond the tolerated skew");
    check(dropped[6] == 0 && dropped[7] == 0, "blocks dropped on port 3 at one and a half blocks of skew");
    gen_on[3] = 0;
    in_enable[3] = 0;
    drain(8000);
    wait_credits(4000, 4'b1011);

    // Adapter 3 comes back up while port 2 is still beyond the tolerated skew. Its credits must stay
    // withheld while its receive FIFO holds packets for port 2.
    in_enable[3] = 1;

    // both ports back within the tolerated skew after a receive reset of their high lanes alone
    if (!$value$plusargs("skew2_halves=%d", second_halves))
      second_halves = 5;
    if (!$value$plusargs("skew3_halves=%d", third_halves))
      third_halves = 9;
    rx_rst_n[5] = 1'b0;
    rx_rst_n[7] = 1'b0;
    skew_halves[2] = second_halves;
    set_skew(2);
    skew_halves[3] = third_halves;
    set_skew(3);
    wait_cycles(60);
    release_due[5] = 1'b1;
    release_due[7] = 1'b1;
    wait_released(20);
    credits_at_release = in_returned[3];
    wait_status(32'h000c_00f0, 32'h000c_00f0, 30, "ports 2 and 3 after the second skew change");

    // Whole packets that adapter 3's receive FIFO still holds for port 2 leave now that the port is aligned
    // within the tolerated skew, so every one not yet seen on the link must arrive.
    held_left = 0;
    foreach (held[user])
      if (tl_router_model::packets.exists(user) && !lane_cycle.exists(user)) begin
        tl_router_model::packets[user].lossy = 0;
        held_left++;
      end
    $display("adapter 3 held %0d whole packets for port 2 while its stream was down", held_left);
    if (held_left > 0)
      check(credits_at_release == 0, $sformatf("adapter 3 got %0d credits back while its receive FIFO held packets for port 2",
                                             credits_at_release));
    read_lane_errors(dropped_start, corrected, uncorrectable);
    wait_cycles(600);
    read_lane_errors(dropped, corrected, uncorrectable);
    for (int n = 4; n < 8; n++)
      check(dropped[n] == dropped_start[n], $sformatf("lane %0d dropped %0d blocks at a tolerated skew", n,
                                                      (dropped[n] - dropped_start[n] + 256) % 256));
    waited = 0;
    while (outstanding(1) > 0 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    check(outstanding(1) == 0, $sformatf("%0d packets held by adapter 3 while its stream was down not delivered",
                                         outstanding(1)));
    check(in_credits[3] == ADAPTER_FIFO_DEPTH,
          $sformatf("adapter 3 holds %0d credits once its held packets have left", in_credits[3]));
  endtask

  // Every port at the tolerated skew, each lane late in turn, through receive resets of all lanes. The
  // port must align within ALIGN_LIMIT_NS of both its lanes reporting lane_rx_ready.
  localparam real ALIGN_LIMIT_NS = 1100.0;

  task automatic realign_timed(input int halves, input int hold_cycles, input string what);
    logic [31:0] status;
    realtime ready_at [PORTS];
    realtime aligned_at [PORTS];
    realtime deadline;
    rx_rst_n = '0;
    for (int p = 0; p < port_count; p++) begin
      skew_halves[p] = halves;
      set_skew(p);
      ready_at[p] = -1.0;
      aligned_at[p] = -1.0;
    end
    wait_cycles(hold_cycles);
    release_due = '1;
    wait_released(20);
    deadline = $realtime + 30000.0;
    do begin
      register_read(ADDRESS_STATUS, status);
      for (int p = 0; p < port_count; p++) begin
        if (ready_at[p] < 0.0 && status[2 * p +: 2] == 2'b11)
          ready_at[p] = $realtime;
        if (aligned_at[p] < 0.0 && status[16 + p])
          aligned_at[p] = $realtime;
      end
    end while (status[19:16] != 4'hf && $realtime < deadline);
    for (int p = 0; p < port_count; p++) begin
      $display("%s: port %0d aligned %.0f ns after both lanes were ready", what, p, aligned_at[p] - ready_at[p]);
      check(aligned_at[p] >= 0.0 && ready_at[p] >= 0.0, $sformatf("%s: port %0d not aligned, STATUS %h", what, p, status));
      check(aligned_at[p] - ready_at[p] <= ALIGN_LIMIT_NS,
            $sformatf("%s: port %0d aligned %.0f ns after both lanes were ready", what, p, aligned_at[p] - ready_at[p]));
    end
  endtask

  task automatic skew_traffic(input string what);
    int dropped [LANES];
    int corrected [LANES];
    int uncorrectable [LANES];
    read_lane_errors(dropped_start, corrected, uncorrectable);
    start_traffic(3);
    wait_cycles(traffic_cycles / 3);
    drain(8000);
    wait_credits(4000, 4'hf);
    read_lane_errors(dropped, corrected, uncorrectable);
    for (int n = 0; n < lane_count; n++)
      check(dropped[n] == dropped_start[n], $sformatf("%s: lane %0d dropped %0d blocks", what, n,
                                                      (dropped[n] - dropped_start[n] + 256) % 256));
  endtask

  task automatic run_skew_limit();
    int limit_halves;
    int hold_step;
    int base;
    base = 8;
    limit_halves = 2 * (DESKEW_DEPTH - 2);
    for (int p = 0; p < port_count; p++)
      skew_halves[p] = limit_halves;
    bring_up();
    program_ports(base, 2, 128);
    for (int a = 0; a < adapter_count; a++)
      target_ports(a, base, 2);
    adapters_up();
    skew_traffic("high lanes late");

    // Low lanes late by every whole number of blocks up to the limit, so that the search matches at
    // every depth of its history. The resets are held a little longer each round to meet other align
    // numbers, because the check value of the first align word decides whether the match is found.
    if (!$value$plusargs("hold_step=%d", hold_step))
      hold_step = 40;
    for (int blocks = 1; blocks <= limit_halves / 2; blocks++)
      realign_timed(-2 * blocks, 60 + hold_step * blocks, $sformatf("low lanes %0d blocks late", blocks));
    for (int round = 0; round < 3; round++)
      realign_timed(-limit_halves, 60 + hold_step * (round + 1), $sformatf("low lanes late, round %0d", round));
    skew_traffic("low lanes late");
    realign_timed(limit_halves, 60, "high lanes late after a receive reset");
  endtask

  // traffic on every port with the clocks of mixed_clocks
  task automatic run_clocks();
    int base;
    base = 8;
    bring_up();
    program_ports(base, 1, 256);
    for (int a = 0; a < adapter_count; a++)
      target_ports(a, base, 1);
    adapters_up();
    start_traffic(3);
    wait_cycles(traffic_cycles);
    drain(2000);
    wait_credits(2000, 4'hf);
  endtask

  // Both losses below come back only with a credit sync, so the paths lie a few HopIDs ahead of the
  // sync turn at the time the path table is written.
  task automatic run_errors();
    int dropped [LANES];
    int corrected [LANES];
    int uncorrectable [LANES];
    int dropped_after [LANES];
    int corrected_after [LANES];
    int uncorrectable_after [LANES];
    int waited;
    int base;
    longint deadline;
    longint start;
    longint due [PORTS];
    bring_up();
    base = (last_sync_hop[2] + 10) % (PATHS - 1);
    program_ports(base, 2, 128);
    for (int a = 0; a < adapter_count; a++)
      target_ports(a, base, 2);
    adapters_up();
    start_traffic(3);
    wait_cycles(warmup_cycles);

    // clean link since lock
    read_lane_errors(dropped, corrected, uncorrectable);
    for (int n = 0; n < lane_count; n++)
      check(dropped[n] == 0 && corrected[n] == 0 && uncorrectable[n] == 0,
            $sformatf("lane %0d counts %0d corrected, %0d uncorrectable and %0d dropped on a clean link", n, corrected[n],
                      uncorrectable[n], dropped[n]));

    // one symbol on lane 2
    check(corrupt_half(2, pushed[2], 66'd1 << 20), "could not reach lane 2 in the line");
    wait_cycles(300);
    read_lane_errors(dropped_after, corrected_after, uncorrectable_after);
    check(corrected_after[2] == corrected[2] + 1 && uncorrectable_after[2] == uncorrectable[2],
          $sformatf("lane 2 counts %0d corrected and %0d uncorrectable frames after one symbol error",
                    corrected_after[2] - corrected[2], uncorrectable_after[2] - uncorrectable[2]));

    // one check bit on every lane, which leaves the data as it is
    for (int n = 0; n < lane_count; n++)
      check_error_left[n] = 1;
    wait_cycles(300);
    read_lane_errors(dropped_after, corrected_after, uncorrectable_after);
    for (int n = 0; n < lane_count; n++)
      check(check_error_left[n] == 0 && dropped_after[n] == 0 && corrected_after[n] == int'(n == 2) &&
            uncorrectable_after[n] == 1,
            $sformatf("lane %0d counts %0d corrected, %0d uncorrectable and %0d dropped after one check bit error", n,
                      corrected_after[n], uncorrectable_after[n], dropped_after[n]));

    // Port 0's second path takes one last packet and goes quiet. Every credit word it still sends is
    // lost, the last one with all its credits, so only the answer to the path's next sync can return
    // them.
    corrupt_credit_hop = base + 1;
    corrupt_credit_port = 0;
    manual[0].push_back(request(0, base + 1, 12));
    for (int a = 0; a < adapter_count; a++)
      for (int k = gen_targets[a].size() - 1; k >= 0; k--)
        if (gen_targets[a][k].select == 0 && gen_targets[a][k].hop == base + 1)
          gen_targets[a].delete(k);

    // a data header corrupted on port 2 just ahead of its path's credit sync
    expect_sync(2, base, core_cycle, sync_due(2, base, core_cycle));
    corrupt_header_port = 2;
    corrupt_header_hop = base + 1;
    waited = 0;
    while (corrupt_header_port >= 0 && waited < 3000) begin
      if (waited % 750 == 0)
        for (int a = 0; a < adapter_count; a++)
          manual[a].push_back(request(2, base + 1, 8));
      @(posedge clk_core);
      waited++;
    end
    check(corrupt_header_port < 0, "no header to corrupt on port 2");
    start = core_cycle;
    due[2] = sync_due(2, base + 1, start);
    due[0] = sync_due(0, base + 1, start);
    wait_cycles(300);
    check_port_errors(2, expected_hec_errors[2], 0, "corrupted header");
    deadline = sync_deadline(4'b0101, base + 1);
    expect_sync(2, base + 1, start, due[2]);
    expect_sync(0, base + 1, start, due[0]);
    wait_cycles(300);
    check(expected_hec_errors[0] > 0, "port 0 sent no credit word on its quiet path");
    read_lane_errors(dropped, corrected, uncorrectable);
    for (int n = 0; n < 2; n++)
      check(uncorrectable[n] == uncorrectable_after[n] + corrupted_frames[n].num(),
            $sformatf("lane %0d counts %0d uncorrectable frames after %0d", n, uncorrectable[n] - uncorrectable_after[n],
                      corrupted_frames[n].num()));
    for (int n = 2; n < lane_count; n++)
      check(uncorrectable[n] == uncorrectable_after[n] + int'(n == 4),
            $sformatf("lane %0d counts %0d more uncorrectable frames, expected %0d", n, uncorrectable[n] - uncorrectable_after[n],
                      int'(n == 4)));
    for (int n = 0; n < lane_count; n++)
      check(corrected[n] == corrected_after[n] && dropped[n] == 0,
            $sformatf("lane %0d counts %0d more corrected frames and %0d dropped blocks", n, corrected[n] - corrected_after[n],
                      dropped[n]));
    check_port_errors(0, expected_hec_errors[0], 0, "lost credit words");
    drain(8000);
    wait_credits(cycles_to(deadline), 4'hf);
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
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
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
        reg_req = 1'b0;
        @(posedge cfg_clk);
      end
    end
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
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

  // cfg resets at each phase of the handshake, then a core reset, both in mid-traffic
  task automatic run_reset_core();
    bit early;
    int base;
    base = 8;
    bring_up();
    program_ports(base, 2, 96);
    for (int a = 0; a < adapter_count; a++)
      target_ports(a, base, 2);
    adapters_up();
    start_traffic(3);
    wait_cycles(300);

    cfg_reset_command(1, 20, make_entry(7, 50, 192, 64), 0);
    cfg_reset_command(2, 21, make_entry(4, 51, 192, 64), 1);
    cfg_reset_command(3, 22, make_entry(5, 52, 192, 64), 2);
    access_with_reset(1'b0, ADDRESS_STATUS, 32'h0, 0);
    if (path_table[1][20].valid)
      gen_targets[0].push_back(request(1, 20, -1));
    gen_targets[1].push_back(request(2, 21, -1));
    gen_targets[2].push_back(request(3, 22, -1));
    wait_cycles(600);

    // core reset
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

    // new routes, so a stale path entry would be seen, once the transmit streams are decoded again
    wait_settled(20);
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < 2; h++)
        program_path(p, base + h, make_entry(4 + (p + h + 2) % 4, 40 + 4 * p + h, 96 * h, 96));
    adapters_up();
    for (int a = 0; a < adapter_count; a++)
      target_ports(a, base, 2);
    start_traffic(3);
    wait_cycles(traffic_cycles / 3);
    drain(8000);
    wait_credits(4000, 4'hf);
    for (int p = 0; p < port_count; p++)
      for (int h = 0; h < 2; h++)
        check(first_credit[p][base + h] == 96,
              $sformatf("first credit word of port %0d HopID %0d after the core reset carries %0d", p, base + h,
                        first_credit[p][base + h]));
  endtask

  // Register handshake at the design's ports while cfg_reset_cut_command runs. The falling edge sees the
  // request and reset that the last rising edge took, and the acknowledge it launched.
  bit   handshake_watch = 0;
  bit   handshake_open = 0;
  logic handshake_request = 1'b0;
  logic handshake_ack = 1'b0;

  always @(negedge cfg_clk) begin
    if (handshake_watch && dut_cfg_rst_n === 1'b1) begin
      if (dut_reg_req === 1'b1 && handshake_request !== 1'b1)
        handshake_open = 1;
      if (dut_reg_ack === 1'b0 && handshake_ack === 1'b1)
        check(dut_reg_req === 1'b0, "cfg_reset_cut_command: reg_ack fell while reg_req was high");
      if (dut_reg_ack === 1'b1 && handshake_ack !== 1'b1) begin
        check(handshake_open && dut_reg_req === 1'b1, "cfg_reset_cut_command: reg_ack rose without a request of its own");
        handshake_open = 0;
      end
    end else begin
      handshake_open = 0;
    end
    handshake_request = dut_reg_req;
    handshake_ack = dut_reg_ack;
  end

  localparam int CUT_COUNT = 24;

  // PATH_COMMAND of path 7 cut by a cfg reset while its table write waits for a free cycle of port 3's
  // credit pipeline, then ID read right after the release. Before each command path 8 backs up behind
  // adapter 0, because the frees of that backlog next to 1-word packets at the link rate hold the pipeline
  // busy for long enough. Path 7 is written invalid between cuts, so that PATH_VALID shows each outcome.
  task automatic run_cfg_reset_cut_command();
    path_entry_t entry;
    logic [45:0] bits;
    logic [31:0] command;
    logic [31:0] value;
    logic [31:0] expected;
    longint      delivered;
    int          phase;
    int          low_ps;
    int          delay_ps;
    int          waited;
    int          completed;
    int          longest;
    int          p;
    int          h;
    p = 3;
    h = 7;
    completed = 0;
    longest = 0;
    bring_up();
    program_path(p, 8, make_entry(4, 3, 0, 200));
    for (int a = 0; a < adapter_count; a++) begin
      gen_targets[a].delete();
      gen_targets[a].push_back(request(p, 8, 0));
    end
    adapters_up();
    out_pending[0] += 63 - ADAPTER_BUFFER;
    start_traffic(0);
    wait_cycles(300);
    delivered = words_out[0];
    handshake_watch = 1;

    for (int k = 0; k < CUT_COUNT; k++) begin
      phase = $urandom_range(16, 6);
      low_ps = $urandom_range(20000, 12000);
      delay_ps = $urandom_range(20000, 10000);
      entry = make_entry(4 + k % 4, 40 + k, 200, 48);
      bits = entry_bits(entry);
      register_write(ADDRESS_PATH_LOW, bits[31:0]);
      register_write(ADDRESS_PATH_HIGH, {18'd0, bits[45:32]});
      reset_credit_view(p, h);
      command = {23'd0, 1'b1, 1'b0, 2'(p), 5'(h)};

      // path 8 backs up behind adapter 0, whose credits then return at once
      out_blocked[0] = 1;
      waited = 0;
      while (credit_available(p, 8) > 0 && waited < 3000) begin
        @(posedge clk_core);
        waited++;
      end
      check(credit_available(p, 8) == 0, $sformatf("cfg_reset_cut_command: cut %0d, path 8 did not back up", k));
      out_blocked[0] = 0;

      // command and cut
      @(posedge cfg_clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDRESS_PATH_COMMAND;
      reg_wdata = command;
      repeat (phase)
        @(posedge cfg_clk);
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      tl_router_model::reset_cfg();
      #(low_ps / 1000.0);
      cfg_rst_n = 1'b1;

      // first request after the release
      #(delay_ps / 1000.0);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDRESS_ID;
      reg_wdata = 32'h0;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      check(reg_ack === 1'b1, $sformatf("cfg_reset_cut_command: cut %0d, no acknowledge for the ID read", k));
      if (waited > longest)
        longest = waited;
      check(reg_rdata === ID_VALUE, $sformatf("cfg_reset_cut_command: cut %0d, ID read after the cfg reset answered %h, expected %h",
                                              k, reg_rdata, ID_VALUE));
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 400);
      check(reg_ack === 1'b0, $sformatf("cfg_reset_cut_command: cut %0d, acknowledge of the ID read stayed high", k));

      // the cut command performed or dropped as a whole
      for (int q = 0; q < port_count; q++) begin
        register_transfer(1'b0, 8'(ADDRESS_PATH_VALID + 4 * q), 32'h0, value);
        void'(register_expect(8'(ADDRESS_PATH_VALID + 4 * q), expected));
        if (q == p) begin
          if (value[h]) begin
            command_completed(command);
            completed++;
          end
          value[h] = 1'b0;
        end
        check(value == expected, $sformatf("cfg_reset_cut_command: cut %0d, PATH_VALID_%0d reads %h, expected %h", k, q,
                                           value, expected));
      end
      if (k < CUT_COUNT - 1) begin
        reset_credit_view(p, h);
        register_write(ADDRESS_PATH_COMMAND, {23'd0, 1'b0, 1'b0, 2'(p), 5'(h)});
      end
    end
    $display("cfg_reset_cut_command: %0d cuts of a PATH_COMMAND, %0d performed and %0d dropped, %s %0d cfg_clk cycles",
             CUT_COUNT, completed, CUT_COUNT - completed, "ID read acknowledged after at most", longest);
    check(words_out[0] > delivered, "cfg_reset_cut_command: no packet of path 8 delivered during the cuts");

    // packets on the last command's entry, if it was performed
    if (path_table[p][h].valid)
      for (int a = 1; a < adapter_count; a++)
        manual[a].push_back(request(p, h, 2));
    drain(8000);
    wait_credits(4000, 4'(1 << p));
    handshake_watch = 0;
  endtask

  // From a transmit reset's fourth edge to its end a lane sends only control half blocks of zeros. The
  // first edges may still finish a block.
  for (genvar n = 0; n < LANES; n++) begin : transmit_fill
    int reset_edges = 0;

    always @(posedge tx_clk[n]) begin
      if (dut_tx_rst_n[n] === 1'b0) begin
        reset_edges++;
        if (reset_edges >= 4)
          check(phy_tx_data[n] === 66'(SYNC_CTRL),
                $sformatf("lane %0d sent %h during its transmit reset, not a control half of zeros", n, phy_tx_data[n]));
      end else begin
        reset_edges = 0;
      end
    end
  end

  // Transmit reset of some lanes in the middle of traffic, with STATUS read in the first cycle after it.
  // Every lane of the ports concerned must then receive again and the ports be aligned.
  //
  // A receiver sees the restart only some blocks after the reset, so the first STATUS can still show
  // its old lock, and packets sent until it has locked again are lost. STATUS is read again once the
  // restarted streams have settled on the line, where a lane that is ready has locked on the new
  // stream, and only then are packets expected to arrive.
  task automatic transmit_reset(input logic [LANES-1:0] lanes);
    logic [31:0] status;
    logic [31:0] expected;
    logic [PORTS-1:0] ports;
    int first;
    ports = '0;
    expected = '0;
    first = -1;
    for (int n = 0; n < lane_count; n++) begin
      if (lanes[n]) begin
        ports[n / 2] = 1'b1;
        expected[8 + n] = 1'b1;
        if (first < 0)
          first = n;
      end
    end
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        expected[2 * p +: 2] = 2'b11;
        expected[16 + p] = 1'b1;
      end
    end
    lossy_window = 1;
    set_all_lossy();
    reset_active = 1;
    mark_disturbed(ports);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        sync_exact[p] = 0;
    @(posedge tx_clk[first]);
    tx_rst_n = tx_rst_n & ~lanes;
    repeat (10)
      @(posedge tx_clk[first]);
    tx_rst_n = tx_rst_n | lanes;
    mark_disturbed(ports);
    reset_active = 0;
    register_read(ADDRESS_STATUS, status);
    check((status[15:8] & lanes) == '0, $sformatf("lane_tx_ready %b stayed high through the transmit reset of lanes %b",
                                                  status[15:8], lanes));
    wait_status(expected, expected, 30, $sformatf("lanes %b after their transmit reset", lanes));
    wait_settled(20);
    wait_status(expected, expected, 30, $sformatf("lanes %b received again after their transmit reset", lanes));
    lossy_window = 0;
  endtask

  task automatic run_reset_lanes();
    logic [31:0] status;
    longint syncs [PORTS][PATHS];
    logic [31:0] lane_errors [LANES];
    int waited;
    int base;
    realtime start;
    base = 23;
    bring_up();
    program_ports(base, 2, 128);
    for (int a = 0; a < adapter_count; a++)
      target_ports(a, base, 2);
    adapters_up();
    start_traffic(3);
    wait_cycles(600);

    // receive reset of lane 5, released at the same point of a frame as in bring-up
    lossy_window = 1;
    set_all_lossy();
    reset_active = 1;
    @(posedge rx_clk[5]);
    rx_rst_n[5] = 1'b0;
    repeat (10)
      @(posedge rx_clk[5]);
    release_due[5] = 1'b1;
    wait (!release_due[5]);
    reset_active = 0;
    register_read(ADDRESS_STATUS, status);
    check(!status[5], "lane_rx_ready of lane 5 stayed high through its reset");
    wait_status(32'h0004_0020, 32'h0004_0020, 30, "lane 5 after its receive reset");
    lossy_window = 0;
    wait_cycles(600);

    // lanes 2, 3 and 7 together, so that both lanes of port 1 and the high lane alone of port 3 restart
    transmit_reset(8'b1000_1100);
    wait_cycles(300);

    // transmit resets of lane 2, three of them at different points of the traffic
    for (int k = 0; k < 3; k++) begin
      transmit_reset(8'b0000_0100);
      wait_cycles(300 + 250 * k);
    end

    // every lane counts past 128 uncorrectable frames while the syncs come round
    for (int n = 0; n < lane_count; n++) begin
      register_read(8'(ADDRESS_LANE_ERRORS + 4 * n), lane_errors[n]);
      check_error_left[n] = 130;
    end

    // Port 1's paths have their syncs due while it restarts, where they are not seen here and may be
    // lost, so the credits of ports 1 and 2 are judged only after a later sync of each path, up to one
    // turn away.
    syncs = hop_syncs;
    wait_syncs(4'b0110, base, 2, syncs, SYNC_ROUND_CYCLES + SYNC_STEP_CYCLES + 2000);
    drain(4000);
    wait_credits(4000, 4'hf);
    for (int n = 0; n < lane_count; n++) begin
      waited = 0;
      while (check_error_left[n] > 0 && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    wait_cycles(300);
    for (int n = 0; n < lane_count; n++) begin
      register_read(8'(ADDRESS_LANE_ERRORS + 4 * n), status);
      lane_errors[n][15:8] += 8'(check_error_count[n]);
      check(check_error_left[n] == 0 && status == lane_errors[n],
            $sformatf("LANE_ERRORS_%0d reads %h after %0d check bit errors, expected %h", n, status, check_error_count[n],
                      lane_errors[n]));
    end

    // Lanes 3 and 7 restart their receivers on one repeated frame, a clean signal whose second sync field
    // is met first and holds block lock without a frame. Both must still reach both locks within 30 us.
    make_decoy_frame();
    reset_active = 1;
    @(posedge rx_clk[3]);
    rx_rst_n[3] = 1'b0;
    rx_rst_n[7] = 1'b0;
    decoy_on[3] = 1;
    decoy_on[7] = 1;
    repeat (10)
      @(posedge rx_clk[3]);
    rx_rst_n[3] = 1'b1;
    rx_rst_n[7] = 1'b1;
    reset_active = 0;
    start = $realtime;
    wait_status(32'h0000_0088, 32'h0000_0000, 2, "lanes 3 and 7 after their receive reset");
    wait_status(32'h0000_0088, 32'h0000_0088, 30, "lanes 3 and 7 on a repeated frame with a false sync field");
    register_read(ADDRESS_STATUS, status);
    if ((status & 32'h0000_0088) == 32'h0000_0088)
      $display("lanes 3 and 7 ready %.1f us after their receive reset on the repeated frame", ($realtime - start) / 1000.0);

    // back to the loopback, released as in bring-up
    reset_active = 1;
    @(posedge rx_clk[3]);
    rx_rst_n[3] = 1'b0;
    rx_rst_n[7] = 1'b0;
    decoy_on[3] = 0;
    decoy_on[7] = 0;
    repeat (10)
      @(posedge rx_clk[3]);
    release_due[3] = 1'b1;
    release_due[7] = 1'b1;
    wait (!release_due[3] && !release_due[7]);
    reset_active = 0;
    wait_status(32'h000a_00cc, 32'h000a_00cc, 30, "ports 1 and 3 after lanes 3 and 7 returned to the loopback");
  endtask

  // The partner of port 0 and then of port 3 resets its core inside a packet. Every adapter sends on
  // the port in the first cycle after, and the adapter streams must stay up throughout.
  // when the cut packet was gone from each port's line, and when the turn brings its path's sync next
  longint cut_cycle [PORTS];
  longint cut_due [PORTS];

  task automatic partner_reset(input int p, input int base);
    int waited;
    bit streams_up;
    partner_port = p;
    partner_cut = 0;
    manual[(p + 1) % 4].push_back(request(p, base, MAX_PAYLOAD));
    streams_up = 1;
    waited = 0;
    while (!partner_cut && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    check(partner_cut, $sformatf("no packet on port %0d to cut", p));
    if (!partner_cut)
      return;
    doomed[partner_user] = 1;
    set_lossy(partner_user);
    while (popped[2 * p] <= partner_end[2 * p] || popped[2 * p + 1] <= partner_end[2 * p + 1]) begin
      @(posedge clk_core);
      streams_up &= &ad_in_dst_ready && &ad_out_src_ready;
    end
    cut_cycle[p] = core_cycle;
    cut_due[p] = sync_due(p, base, core_cycle);
    for (int a = 0; a < adapter_count; a++)
      manual[a].push_back(request(p, base + 1, 3));
    @(posedge clk_core);
    @(negedge clk_core);
    check(ad_in_valid == '1, $sformatf("adapters sending %b in the first cycle after the partner reset of port %0d", ad_in_valid, p));
    check(streams_up && &ad_in_dst_ready && &ad_out_src_ready,
          $sformatf("an adapter stream went down during the partner reset of port %0d", p));
    partner_port = -1;
    drain(3000);
  endtask

  task automatic run_partner_reset();
    int base;
    longint restart;
    path_entry_t entry;
    make_fill_frame();
    bring_up();
    base = (last_sync_hop[0] + 8) % (PATHS - 1);
    program_ports(base, 2, 128);
    adapters_up();
    partner_reset(0, base);
    partner_reset(3, base);

    // The next sync of the cut packet's path returns the words that never arrived. The turn may bring
    // it before the second cut is over.
    expect_sync(0, base, cut_cycle[0], cut_due[0]);
    expect_sync(3, base, cut_cycle[3], cut_due[3]);
    wait_credits(2000, 4'hf);

    // Port 3's cut path restarts at both ends without a core reset, in the interface's order: invalid,
    // drained, valid, and no packet on it until its next credit sync has been answered.
    entry = make_entry(4, 76, 0, 128);
    entry.valid = 1'b0;
    program_path(3, base, entry);
    wait_cycles(2200);
    link_granted_seen[3][base] = 0;
    entry.valid = 1'b1;
    program_path(3, base, entry);
    restart = core_cycle + RESTART_CYCLES;
    expect_sync(3, base, restart, sync_due(3, base, restart));
    wait_cycles(300);
    check(link_granted[3][base] == expected_granted(3, base),
          $sformatf("port 3 HopID %0d granted total %0d after the restart and a sync, expected %0d", base,
                    link_granted[3][base], expected_granted(3, base)));
    for (int a = 0; a < adapter_count; a++)
      manual[a].push_back(request(3, base, MAX_PAYLOAD));
    drain(4000);
    wait_credits(2000, 4'hf);
  endtask

  // Port 0's path to adapter 2 is written invalid while its region holds four whole packets that wait
  // for adapter 2's credits. Headers of the path reach the port around the write, PATH_VALID is read
  // in the first cycle after it, and the path is then restarted in the interface's order.
  // The write is started once the burst's 20th header has been seen on the lanes, at its lane-to-adapter
  // latency less 45 cycles (the lookup-to-adapter latency and the register port's). It then lands among
  // the burst's lookups, so some headers are in the region and later ones are dropped.
  localparam int TRIGGER = 20;
  localparam int TRIGGER_LEAD = 45;

  task automatic run_path_invalid();
    int hop;
    int other;
    int third;
    int burst;
    int drops;
    int waited;
    longint aborts;
    longint words;
    longint start;
    longint cycle;
    longint latency;
    logic [31:0] user;
    logic [31:0] value;
    logic [45:0] bits;
    bit discarded [logic [31:0]];
    longint restart;
    path_entry_t entry;

    bring_up();
    hop = 16;
    other = 17;
    entry = make_entry(6, 40, 0, 64);
    program_path(0, hop, entry);
    program_path(0, other, make_entry(7, 41, 64, 64));
    out_blocked[2] = 1;
    adapters_up();

    // latency from adapter to adapter through port 0
    user = {2'd1, 30'(serial[1])};
    start = core_cycle;
    manual[1].push_back(request(0, other, 0));
    wait_delivery(3, user, 2000, cycle);
    latency = cycle - start;

    // four whole packets in the region
    for (int k = 0; k < 4; k++)
      manual[0].push_back(request(0, hop, 3));
    wait_cycles(int'(latency) + 400);
    check(words_out[2] == 0, "adapter 2 got words without credits");

    // 1-word packets of the path from every adapter, whose lookups surround the write, then packets of the
    // other path, which the ingress's record of the reset path must not hold up
    bits = entry_bits(entry);
    register_write(ADDRESS_PATH_LOW, bits[31:0]);
    if (!staged_known || staged_high != {18'd0, bits[45:32]})
      register_write(ADDRESS_PATH_HIGH, {18'd0, bits[45:32]});
    burst = 40;
    user = {2'(TRIGGER % adapter_count), 30'(serial[TRIGGER % adapter_count] + TRIGGER / adapter_count)};
    fork
      begin
        for (int k = 0; k < burst; k++) begin
          manual[k % adapter_count].push_back(request(0, hop, 0));
          wait_cycles(2);
        end
      end
      begin
        while (!lane_cycle.exists(user))
          @(posedge clk_core);
        wait_cycles(int'(rx_lag) - TRIGGER_LEAD);
        register_write(ADDRESS_PATH_COMMAND, {23'd0, 1'b0, 1'b0, 2'd0, 5'(hop)});
        register_read(ADDRESS_PATH_VALID, value);
        for (int k = 0; k < 4; k++)
          manual[1].push_back(request(0, other, 3));
      end
    join
    while (adapters_busy())
      @(posedge clk_core);
    wait_cycles(int'(latency) + 300);
    discard_path(0, hop, discarded);
    foreach (discarded[item])
      doomed[item] = 1;
    link_granted_seen[0][hop] = 0;

    // the discarded packets stay away from adapter 2 once it has credits, and free nothing
    out_blocked[2] = 0;
    wait_cycles(1000);
    check(words_out[2] == 0, $sformatf("adapter 2 got %0d words from port 0's path %0d after it was written invalid",
                                        words_out[2], hop));
    check(!link_granted_seen[0][hop], $sformatf("port 0 sent a credit word of total %0d for invalid HopID %0d",
                                                link_granted[0][hop], hop));
    register_read(8'(ADDRESS_PORT_ERRORS), value);
    drops = int'(value[31:16]);
    check(drops >= 1 && drops < burst, $sformatf("port 0 counts %0d invalid path drops of %0d late headers", drops, burst));
    $display("path %0d written invalid with %0d packets sent to it, %0d of them dropped at the lookup", hop,
             discarded.size(), drops);

    // Restart: the first credit word carries the allotment, and the next sync brings the totals together.
    // A sync seen on the lane 200 cycles after the write left the egress after it, and it counts even
    // while the first credit word is still awaited.
    program_path(0, hop, entry);
    restart = core_cycle + RESTART_CYCLES;
    wait_cycles(1000);
    check(link_granted_seen[0][hop] && first_credit[0][hop] == 64,
          $sformatf("first credit word of port 0 HopID %0d after the restart carries %0d", hop, first_credit[0][hop]));
    expect_sync(0, hop, restart, sync_due(0, hop, restart));
    wait_cycles(300);
    check(link_granted[0][hop] == expected_granted(0, hop),
          $sformatf("port 0 HopID %0d granted total %0d after the restart and a sync, expected %0d", hop,
                    link_granted[0][hop], expected_granted(0, hop)));

    // the whole region again
    words = words_out[2];
    for (int k = 0; k < 16; k++)
      manual[k % adapter_count].push_back(request(0, hop, 3));
    drain(4000);
    check(words_out[2] - words == 64, $sformatf("adapter 2 got %0d words after the restart, expected 64", words_out[2] - words));

    // A packet of a third path to adapter 2 is cut by the write: its source pauses inside it, the write
    // comes once its header has passed the lookup, and the source then goes down, so that the port sends
    // an abort word for it. Nothing of it may be delivered or freed, and no credit word may follow.
    third = 18;
    program_path(0, third, make_entry(6, 42, 128, 64));
    wait_cycles(600);
    words = words_out[2];
    aborts = abort_count[0];
    user = {2'd3, 30'(serial[3])};
    manual[3].push_back(request(0, third, MAX_PAYLOAD));
    waited = 0;
    while (send_index[3] < 8 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    check(send_index[3] >= 8, "adapter 3 did not start its long packet");
    pause_left[3] = 3000;
    waited = 0;
    while (!lane_cycle.exists(user) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    check(lane_cycle.exists(user), "adapter 3's long packet did not reach the link");
    wait_cycles(int'(rx_lag) + 100);
    register_write(ADDRESS_PATH_COMMAND, {23'd0, 1'b0, 1'b0, 2'd0, 5'(third)});
    doomed[user] = 1;
    abandon(user);
    wait_cycles(300);
    link_granted_seen[0][third] = 0;
    in_enable[3] = 0;
    wait_cycles(20);
    pause_left[3] = 0;
    in_enable[3] = 1;
    wait_cycles(2000);
    check(abort_count[0] > aborts, "port 0 sent no abort word after adapter 3 went down inside a packet");
    check(words_out[2] == words, $sformatf("adapter 2 got %0d words after path %0d was written invalid inside a packet",
                                           words_out[2] - words, third));
    check(!link_granted_seen[0][third],
          $sformatf("port 0 sent a credit word of total %0d for HopID %0d, written invalid inside an aborted packet",
                    link_granted[0][third], third));

    wait_credits(2000, 4'h1);
    check_port_errors(0, 0, drops, "after the restart");
  endtask

  // Every crossbar input holds 4-word packets for adapter 2 while it returns no credits. Other paths of
  // the ports are written meanwhile, and the order of the grants is judged once credits flow.
  task automatic run_arbitration();
    int waited;
    int sent;
    bring_up();
    for (int p = 0; p < port_count; p++) begin
      program_path(p, 16, make_entry(6, 40 + p, 0, 64));
      program_path(p, 28, make_entry(6, 44 + p, 64, 64));
    end
    out_blocked[2] = 1;
    adapters_up();
    for (int a = 0; a < adapter_count; a++) begin
      for (int k = 0; k < 8; k++)
        manual[a].push_back(request(a, k % 2 ? 28 : 16, 3));
      for (int k = 0; k < 6; k++)
        manual[a].push_back(request(6, 9 + a, 3));
      turn_left[4 + a] = 6;
    end

    // packets queued behind the blocked output
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      sent = 0;
      for (int a = 0; a < adapter_count; a++)
        sent += int'(manual[a].size() > 3);
    end while (sent > 0 && waited < 3000);
    wait_cycles(600);
    check(words_out[2] == 0, "adapter 2 got words without credits");

    // path writes while the other paths hold packets
    for (int p = 0; p < port_count; p++)
      program_path(p, 5, make_entry(7, 48 + p, 128, 32));
    for (int p = 0; p < port_count; p++) begin
      register_write(ADDRESS_PATH_COMMAND, {23'd0, 1'b0, 1'b0, 2'(p), 5'd5});
      reset_credit_view(p, 5);
    end
    for (int p = 0; p < port_count; p++)
      program_path(p, 5, make_entry(7, 48 + p, 128, 32));
    for (int a = 0; a < adapter_count; a++)
      manual[a].push_back(request(a, 5, 2));

    turn_output = 2;
    out_blocked[2] = 0;
    drain(4000);
    turn_output = -1;
    for (int j = 0; j < 8; j++)
      check(turn_left[j] == 0, $sformatf("crossbar input %0d still has %0d packets for adapter 2", j, turn_left[j]));
    check(words_out[2] == 4 * (8 * port_count + 6 * adapter_count), $sformatf("adapter 2 got %0d words", words_out[2]));
    wait_credits(4000, 4'hf);
    for (int p = 0; p < port_count; p++)
      check_port_errors(p, 0, 0, "path writes");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] user;
    logic [45:0] bits;
    longint cycle;
    longint aborts [2];
    logic [31:0] abort_user [2];
    int voids;
    int waited;
    int base;
    int abort_hop [2];
    longint deadline;
    path_entry_t entry;
    logic [7:0] unused [6];
    unused = '{8'h0c, 8'h4c, 8'h60, 8'h64, 8'h80, 8'hfc};
    base = 26;
    bring_up_start();

    // reset values and the map, while the lanes lock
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
    bring_up_wait();

    // routes: the ports' paths, one through two ports, and the entries below
    program_ports(base, 2, 96);
    program_path(0, 4, make_entry(1, 5, 192, 64));
    program_path(1, 5, make_entry(6, 30, 192, 64));
    program_path(2, 6, make_entry(5, 33, 192, 32));
    program_path(3, 11, make_entry(7, 35, 192, 64));
    for (int a = 0; a < adapter_count; a++) begin
      target_ports(a, base, 2);
      gen_targets[a].push_back(request(0, 4, -1));
      gen_targets[a].push_back(request(4 + (a + 2) % 4, 7, -1));
    end
    adapters_up();
    start_traffic(20);
    wait_cycles(600);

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
    user = {2'd2, 30'(serial[2])};
    manual[2].push_back(request(3, 11, 2));
    waited = 0;
    while (!lane_cycle.exists(user) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    check(lane_cycle.exists(user), "the packet to the invalid path did not reach the link");
    wait_cycles(300);
    check_port_errors(3, 0, tl_router_model::dropped_invalid[3], "invalid path");

    // Adapters 0 and 1 go down inside packets to ports 1 and 2, on the paths whose syncs come next, and
    // adapter 2 inside a packet straight to adapter 3.
    gen_on[0] = 0;
    gen_on[1] = 0;
    gen_on[2] = 0;
    waited = 0;
    while ((adapters_sending(3'b111)) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    deadline = core_cycle;
    for (int a = 0; a < 2; a++) begin
      aborts[a] = abort_count[a + 1];
      abort_hop[a] = base + 1;
      for (int h = base + 1; h >= base; h--)
        if ((h - last_sync_hop[a + 1] + PATHS) % PATHS >= 2 && (h - last_sync_hop[a + 1] + PATHS) % PATHS <= 4)
          abort_hop[a] = h;
      abort_user[a] = {2'(a), 30'(serial[a])};
      manual[a].push_back(request(a + 1, abort_hop[a], 32));
    end
    voids = void_count[3];
    manual[2].push_back(request(7, base, 32));
    waited = 0;
    while ((send_index[0] < 6 || send_index[1] < 6 || send_index[2] < 6) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    check(send_index[0] >= 6 && send_index[1] >= 6 && send_index[2] >= 6,
          "adapters 0, 1 and 2 did not start their long packets");
    pause_left[0] = 2000;
    pause_left[1] = 2000;
    pause_left[2] = 2000;
    waited = 0;
    while (!(lane_cycle.exists(abort_user[0]) && lane_cycle.exists(abort_user[1])) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    check(lane_cycle.exists(abort_user[0]) && lane_cycle.exists(abort_user[1]),
          "the long packets of adapters 0 and 1 did not reach the link");
    in_enable[0] = 0;
    in_enable[1] = 0;
    in_enable[2] = 0;
    wait_cycles(20);
    for (int a = 0; a < 3; a++) begin
      pause_left[a] = 0;
      in_enable[a] = 1;
    end
    waited = 0;
    while ((in_credits[0] != ADAPTER_FIFO_DEPTH || in_credits[1] != ADAPTER_FIFO_DEPTH ||
            in_credits[2] != ADAPTER_FIFO_DEPTH) && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    check(in_credits[0] == ADAPTER_FIFO_DEPTH && in_credits[1] == ADAPTER_FIFO_DEPTH &&
          in_credits[2] == ADAPTER_FIFO_DEPTH, "adapters 0, 1 and 2 did not get their eight credits back");
    check(void_count[3] > voids, "adapter 3 got no cut packet and abort word after adapter 2 went down inside a packet to it");

    // Adapter 1 comes back up with two words that cannot start a packet, an idle word and a data header
    // of 40 words. Each must be dropped alone, so the packet behind them is still delivered.
    stray_words[1].push_back(make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0));
    stray_words[1].push_back(make_header(TYPE_DATA, 11'(base), 6'd40, 3'd1, {2'd1, 30'h3fff_ffff}));
    user = {2'd1, 30'(serial[1])};
    manual[1].push_back(request(2, 6, 3));
    wait_delivery(1, user, 2000, cycle);
    check(stray_words[1].size() == 0 && in_credits[1] == ADAPTER_FIFO_DEPTH,
          "adapter 1's receive FIFO did not take and free the words that are no packet header");
    wait_cycles(500);
    for (int a = 0; a < 2; a++) begin
      check(abort_count[a + 1] > aborts[a],
            $sformatf("port %0d sent no abort word after adapter %0d went down inside a packet", a + 1, a));
      if (sync_deadline(4'b0010 << a, abort_hop[a]) > deadline)
        deadline = sync_deadline(4'b0010 << a, abort_hop[a]);
    end
    gen_on[0] = 1;
    gen_on[1] = 1;
    gen_on[2] = 1;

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
    wait_cycles(500);
    drain(cycles_to(deadline));
    wait_credits(cycles_to(deadline), 4'hf);
  endtask

  // A core reset restarts every egress at align sequence 0 and with its lanes sending fill blocks. Each
  // port must align at its first align pair after the reset, whichever lane is late, and report it at the
  // second one. A port that matched a fill or idle block first needs a third. Two align intervals from the
  // reset's release are tighter than the specified bound, which starts when both lanes deliver blocks.
  localparam int ALIGN_CYCLES = 701 * ALIGN_INTERVAL / 100;

  task automatic run_align_zero();
    longint released;
    longint seen [PORTS];
    longint earliest;
    logic [31:0] status;
    skew_halves[0] = 6;
    skew_halves[1] = -4;
    skew_halves[2] = 3;
    skew_halves[3] = -1;
    bring_up();
    wait_cycles(2 * ALIGN_CYCLES);

    // core reset with the receive lanes locked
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
    released = core_cycle;
    mark_disturbed(4'hf);
    reset_active = 0;

    // alignment of each port from STATUS bits 19:16
    for (int p = 0; p < port_count; p++)
      seen[p] = -1;
    do begin
      register_read(ADDRESS_STATUS, status);
      for (int p = 0; p < port_count; p++)
        if (status[16 + p] && seen[p] < 0)
          seen[p] = core_cycle - released;
    end while (status[19:16] != 4'hf && core_cycle - released < 4 * ALIGN_CYCLES);
    earliest = 4 * ALIGN_CYCLES;
    for (int p = 0; p < port_count; p++) begin
      $display("port %0d aligned %0d cycles after the core reset", p, seen[p]);
      if (seen[p] >= 0 && seen[p] < earliest)
        earliest = seen[p];
    end
    for (int p = 0; p < port_count; p++) begin
      check(seen[p] >= 0 && seen[p] <= 2 * ALIGN_CYCLES,
            $sformatf("port %0d aligned %0d cycles after the core reset, beyond two align intervals", p, seen[p]));
      check(seen[p] >= 0 && seen[p] < earliest + ALIGN_CYCLES / 2,
            $sformatf("port %0d aligned %0d cycles after the core reset, the first port after %0d", p, seen[p],
                      earliest));
    end
    wait_status(32'h001f_ffff, 32'h001f_ffff, 30, "after the core reset");
  endtask

  // A partner stream built by the bench and played to a port's receive pins in place of the loopback,
  // whole frames from a frame start of each lane. Both lanes are armed in the middle of a frame, so that
  // they start in the same frame and keep the loopback's pairing of their blocks.
  logic [65:0] played_halves [LANES][$];
  bit          play_armed [LANES];
  longint      play_start [LANES] = '{default: -1};
  bit          play_control [$];
  logic [63:0] play_words [$];

  // the port whose played pairs are timed, and the cycle at which each pair's low block entered the line
  int          realign_port = -1;
  longint      partner_played [$];

  function automatic logic [65:0] played_half(input int n, input logic [65:0] half);
    longint place;
    if (play_armed[n] && play_start[n] < 0 && frame_lock[n] && 2 * frame_position[n] + int'(have_first[n]) == 0)
      play_start[n] = pushed[n];
    if (!play_armed[n] || play_start[n] < 0)
      return half;
    place = pushed[n] - play_start[n];
    if (place >= played_halves[n].size()) begin
      play_armed[n] = 0;
      return half;
    end
    if (n == 2 * realign_port && place % 2 == 0)
      partner_played.push_back(core_cycle);
    return played_halves[n][place];
  endfunction

  // check symbols of a frame, c1 and c2 solved at each c0 from S0 + S1 + 5 c0 + 3 c1 = 0 and c2 clearing S0
  function automatic bit played_check_bits(inout logic [131:0] plain [FRAME_BLOCKS]);
    logic [23:0] syndromes;
    logic [7:0]  third [256];
    logic [7:0]  symbol [3];
    bit          found;
    for (int c = 0; c < 256; c++)
      third[gf_mul(8'(c), 8'h03)] = 8'(c);
    syndromes = frame_syndromes(plain);
    found = 0;
    for (int c0 = 0; c0 < 256 && !found; c0++) begin
      symbol[0] = 8'(c0);
      symbol[1] = third[syndromes[15:8] ^ syndromes[7:0] ^ gf_mul(symbol[0], 8'h05)];
      symbol[2] = syndromes[7:0] ^ symbol[0] ^ symbol[1];
      found = (syndromes[23:16] ^ gf_mul(symbol[0], 8'h10) ^ gf_mul(symbol[1], 8'h04) ^ symbol[2]) == 8'h00;
    end
    for (int s = 0; s < 3; s++)
      for (int j = 0; j < 4; j++)
        plain[4 * s + j][3:2] = symbol[s][2 * j +: 2];
    return found && frame_syndromes(plain) == 24'h0;
  endfunction

  function automatic void play_pair(input bit control, input logic [63:0] w0, input logic [63:0] w1,
                                    input logic [63:0] w2, input logic [63:0] w3);
    play_control.push_back(control);
    play_words.push_back(w0);
    play_words.push_back(w1);
    play_words.push_back(w2);
    play_words.push_back(w3);
  endfunction

  // blocks of both lanes from the pairs, with check bits and scrambling, padded to whole frames
  function automatic void build_played_lanes(input int p);
    logic [131:0] plain [FRAME_BLOCKS];
    logic [131:0] raw;
    logic [127:0] payload;
    logic [63:0]  idle;
    int           frames;
    idle = make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0);
    while (play_control.size() % FRAME_BLOCKS != 0)
      play_pair(1, idle, idle, idle, idle);
    frames = play_control.size() / FRAME_BLOCKS;
    for (int side = 0; side < 2; side++) begin
      played_halves[2 * p + side].delete();
      for (int f = 0; f < frames; f++) begin
        for (int b = 0; b < frame_count; b++) begin
          for (int i = 0; i < 4; i++)
            payload[32 * i +: 32] = play_words[4 * (f * FRAME_BLOCKS + b) + i][32 * side +: 32];
          plain[b] = {payload, 2'b00, play_control[f * FRAME_BLOCKS + b] ? SYNC_CTRL : SYNC_DATA};
        end
        check(played_check_bits(plain), $sformatf("no check symbols found for frame %0d of the played stream", f));
        for (int b = 0; b < frame_count; b++) begin
          raw = descramble(plain[b], frame_keys[b]);
          played_halves[2 * p + side].push_back(raw[65:0]);
          played_halves[2 * p + side].push_back(raw[131:66]);
        end
      end
    end
  endfunction

  // After a core reset a port sends a credit sync in a control block pair before its first data block
  // pair. Checked from the reset until the first data pair, on every port.
  bit          await_marker [PORTS];
  bit          marker_sent [PORTS];

  function automatic void first_data_pair(input int p, input lane_block_t low, input lane_block_t high);
    logic [63:0] word;
    if (!await_marker[p] || low.control != high.control)
      return;
    if (low.control) begin
      for (int i = 0; i < 4; i++) begin
        word = pair_word(low, high, i);
        marker_sent[p] |= hec_ok(word) && word_type(word) == TYPE_SYNC;
      end
      return;
    end
    check(marker_sent[p], $sformatf("port %0d sent a data block pair after the core reset before a credit sync in a control block pair", p));
    await_marker[p] = 0;
  endfunction

  // Packets of the partner run back to back through two align pairs, 64 pairs apart. The router finds
  // the first after its core reset and confirms at the second, inside a packet whose next word is a data
  // header of legal length. Words that only look like a boundary follow: a sync, an abort and a zero
  // word in a data pair, and a credit word in a control pair, then a second legal header. The packet
  // ends there, and the boundary comes in a control pair: a credit sync, an abort word or a zero word.
  localparam int PLAY_LEAD = 48;
  localparam int PLAY_CUT_INDEX = 24;

  function automatic void build_partner_stream(input int p, input logic [3:0] boundary);
    logic [63:0] idle;
    logic [63:0] marker;
    logic [63:0] data [$];
    logic [31:0] user;
    int          slots;
    int          tail;
    int          packets;
    int          words;
    idle = make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0);
    play_control.delete();
    play_words.delete();

    // the cut packet, whose word after the second align pair is a legal header
    user = 32'hc0de_0000 + 32'(p << 12) + 32'(boundary << 8);
    while (!(legal_header(payload_word(user, PLAY_CUT_INDEX)) && word_length(payload_word(user, PLAY_CUT_INDEX)) >= 6'd20))
      user++;
    $display("partner stream of port %0d: word %0d of packet %h follows the align pair, %h", p, PLAY_CUT_INDEX + 2, user,
             payload_word(user, PLAY_CUT_INDEX));

    // data slots ahead of the second align pair, filled with a packet's tail and whole packets of 33 words
    slots = 4 * (PLAY_LEAD + 63);
    words = slots - (PLAY_CUT_INDEX + 1);
    packets = words / MAX_PACKET;
    tail = words % MAX_PACKET;
    for (int j = MAX_PAYLOAD - tail; j < MAX_PAYLOAD; j++)
      data.push_back(payload_word(32'hc0de_f000 + 32'(p), j));
    for (int k = 0; k < packets; k++) begin
      data.push_back(make_header(TYPE_DATA, 11'(20 + k % 4), 6'(MAX_PAYLOAD), 3'd0, 32'hc0de_8000 + 32'(p * 256 + k)));
      for (int j = 0; j < MAX_PAYLOAD; j++)
        data.push_back(payload_word(32'hc0de_8000 + 32'(p * 256 + k), j));
    end
    data.push_back(make_header(TYPE_DATA, 11'd24, 6'(MAX_PAYLOAD), 3'd0, user));
    for (int j = 0; j < PLAY_CUT_INDEX; j++)
      data.push_back(payload_word(user, j));
    check(data.size() == slots, $sformatf("partner stream of port %0d has %0d words ahead of its second align pair", p, data.size()));

    for (int k = 0; k < PLAY_LEAD + 63; k++) begin
      if (k == PLAY_LEAD)
        play_pair(1, make_header(TYPE_ALIGN, 11'd0, 6'd0, 3'd0, {ALIGN_MARKER, 16'd0, 8'h41}), idle, idle, idle);
      play_pair(0, data[4 * k], data[4 * k + 1], data[4 * k + 2], data[4 * k + 3]);
    end
    play_pair(1, make_header(TYPE_ALIGN, 11'd0, 6'd0, 3'd0, {ALIGN_MARKER, 16'd0, 8'h42}), idle, idle, idle);
    play_pair(0, payload_word(user, PLAY_CUT_INDEX), make_header(TYPE_SYNC, 11'd6, 6'd0, 3'd0, 32'd0),
              make_header(TYPE_ABORT, 11'd24, 6'd0, 3'd0, 32'd0), 64'd0);
    play_pair(1, make_header(TYPE_CREDIT, 11'd7, 6'd0, 3'd0, 32'd0), idle, idle, idle);
    play_pair(0, make_header(TYPE_DATA, 11'd9, 6'd24, 3'd0, 32'hc0de_7777), payload_word(user, 29),
              payload_word(user, 30), payload_word(user, 31));
    play_pair(0, idle, idle, idle, idle);
    for (int k = 0; k < 3; k++)
      play_pair(1, idle, idle, idle, idle);
    marker = boundary == TYPE_DATA ? 64'd0 : make_header(boundary, 11'd5, 6'd0, 3'd0, 32'd0);
    play_pair(1, marker, idle, idle, idle);
    for (int k = 0; k < 2 * FRAME_BLOCKS; k++)
      play_pair(1, idle, idle, idle, idle);
    build_played_lanes(p);
  endfunction

  // The router's core reset while its partner on port p is inside a packet. No adapter may see a word
  // of the cut packet or a false packet, no word discarded in the wait may be counted, and the first
  // whole packet after the reset must be delivered. A boundary of TYPE_DATA stands for the zero word.
  task automatic reset_mid_packet(input int p, input logic [3:0] boundary);
    int          low;
    int          high;
    int          source;
    int          destination;
    int          hop;
    logic [31:0] user;
    logic [31:0] status;
    longint      start;
    low = 2 * p;
    high = low + 1;
    hop = 12;
    source = (p + 1) % 4;
    destination = (p + 2) % 4;
    build_partner_stream(p, boundary);

    // armed in mid-frame, so that both lanes start at the same frame
    while (!(frame_lock[low] && frame_position[low] == FRAME_BLOCKS / 2))
      @(posedge clk_core);
    play_start[low] = -1;
    play_start[high] = -1;
    play_armed[low] = 1;
    play_armed[high] = 1;
    while (play_start[low] < 0 || play_start[high] < 0)
      @(posedge clk_core);
    check(play_start[high] - play_start[low] < FRAME_BLOCKS && play_start[low] - play_start[high] < FRAME_BLOCKS,
          $sformatf("port %0d lanes started the played stream %0d halves apart", p, play_start[high] - play_start[low]));

    // core reset, held until the played stream fills the receive path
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
    while (popped[low] < play_start[low] + 4 * FRAME_BLOCKS || popped[high] < play_start[high] + 4 * FRAME_BLOCKS)
      @(posedge clk_core);
    @(posedge clk_core);
    core_rst_n = 1'b1;
    mark_disturbed(4'hf);
    wait_cycles(40);
    reset_active = 0;

    // halfway between the align pairs the port must not be aligned yet, or the parse would not start
    // at the second one
    while (popped[low] < play_start[low] + 2 * (PLAY_LEAD + 32))
      @(posedge clk_core);
    register_read(ADDRESS_STATUS, status);
    check(!status[16 + p], $sformatf("port %0d aligned before the second align pair of the played stream", p));

    // the loopback again once the played stream has left the line
    while (play_armed[low] || play_armed[high])
      @(posedge clk_core);
    wait_cycles(2 * line_depth[low] * BLOCK_CYCLES);
    wait_status(32'h001f_ffff, 32'h001f_ffff, 30, $sformatf("after the core reset with port %0d's partner inside a packet", p));
    lossy_window = 0;
    wait_settled(20);
    check_port_errors(p, 0, 0, "words of the partner stream before its packet boundary");

    // the first whole packet after the reset
    program_path(p, hop, make_entry(4 + destination, 90 + p, 0, 64));
    adapters_up();
    user = {2'(source), 30'(serial[source])};
    start = core_cycle;
    manual[source].push_back(request(p, hop, 3));
    while (!(last_delivery_cycle[destination] > start && last_delivered_user[destination] == user) &&
           core_cycle < start + 4000)
      @(posedge clk_core);
    check(last_delivery_cycle[destination] > start && last_delivered_user[destination] == user,
          $sformatf("first packet %h on port %0d after the core reset not delivered to adapter %0d", user, p, destination));
    drain(3000);
    wait_credits(2000, 4'(1 << p));
  endtask

  task automatic run_reset_mid_packet();
    bring_up();
    reset_mid_packet(0, TYPE_SYNC);
    reset_mid_packet(3, TYPE_ABORT);
    reset_mid_packet(0, TYPE_DATA);
  endtask

  // A link partner that sends whole packets back to back on one port whatever the port's state, played
  // in place of the loopback. Every align pair falls inside a packet, and the packet's first word after
  // it is a data header of legal length for a valid path of the port, which a receiver that takes
  // headers at once when it aligns again opens as a false packet.
  //
  // realign_partner's partner gives position 0, so only a sync can end the receiver's wait. Its credit
  // syncs go only in control block pairs other than align pairs, the turn's sync is due at the align
  // pair, and no packet starts while it is due. realign_position's partner gives the position, and its
  // syncs go in data block pairs between packets, never next to the packet in progress at an align pair,
  // so that only the count can end the wait. Its align pairs fall at position_target, behind a random
  // number of the packet's words.
  localparam int PARTNER_HOP = 4;
  localparam int PARTNER_PATHS = 4;
  localparam int PARTNER_CREDITS = 64;
  localparam int PARTNER_FIRST_ALIGN = 16;
  localparam int PARTNER_QUIET = 16;
  localparam int PARTNER_TAIL = 3 * ALIGN_INTERVAL;
  localparam int PARTNER_BAD_ALIGN = 3;
  localparam int PARTNER_RESET_PAIR = PARTNER_FIRST_ALIGN + 2 * ALIGN_INTERVAL + 40;
  localparam int PARTNER_FLOW = 100000;

  // The played partner cannot see the credit words that the port returns, so it keeps each path within
  // its credits by its own account: a packet's words count against its path from its first pair until
  // PARTNER_FREE_PAIRS after its last one. The port frees them about 28 pairs after the last pair is
  // played (190 core cycles to the adapter).
  localparam int PARTNER_FREE_PAIRS = 30;

  // The wait ends with the sync that follows the packet in progress at the confirming align pair, at
  // most 9 block pairs after it, and the next packet starts in the pair after the sync. With the
  // position the next packet starts within the 9 pairs.
  localparam int RESUME_PAIRS = 10;
  localparam int POSITION_RESUME_PAIRS = 9;

  typedef struct {
    logic [31:0] user;
    int          hop;
    int          length;
    int          first_pair;
    int          last_pair;
    longint      delivered;
  } partner_packet_t;

  partner_packet_t partner_packets [$];
  int              partner_slot [logic [31:0]];
  logic [63:0]     partner_payload [logic [31:0]][$];
  logic [63:0]     partner_origin [logic [31:0]];
  int              partner_aligns [$];
  int              partner_spent [PATHS];
  int              partner_serial = 0;
  int              partner_crafted;
  int              partner_traffic_end;
  bit              partner_position = 0;
  int              position_target;
  int              partner_positions [$];

  function automatic void partner_clear();
    partner_packets.delete();
    partner_slot.delete();
    partner_payload.delete();
    partner_origin.delete();
    partner_aligns.delete();
    partner_positions.delete();
    partner_played.delete();
  endfunction

  function automatic logic [63:0] expected_payload(input logic [31:0] user, input int index);
    if (partner_payload.exists(user) && index < partner_payload[user].size())
      return partner_payload[user][index];
    return payload_word(user, index);
  endfunction

  // a header at an adapter output that is a payload word of the partner's stream
  function automatic string partner_false_packet(input int a, input logic [63:0] header);
    logic [63:0] origin;
    if (tl_router_model::packets.exists(header[63:32]) || !partner_origin.exists(header[63:32]))
      return "";
    origin = partner_origin[header[63:32]];
    return $sformatf("adapter %0d got a false packet %h, opened by payload word %0d of the partner's packet %h", a,
                     header, origin[31:0] + 1, origin[63:32]);
  endfunction

  function automatic void partner_delivered(input logic [31:0] user);
    if (partner_slot.exists(user))
      partner_packets[partner_slot[user]].delivered = core_cycle;
  endfunction

  function automatic logic [63:0] partner_sync(input int hop);
    return make_header(TYPE_SYNC, 11'(hop), 6'd0, 3'd0, 32'(partner_spent[hop] % CREDIT_MODULUS));
  endfunction

  // a payload word made a data header of legal length for one of the port's valid paths
  function automatic logic [63:0] crafted_word(input logic [63:0] word);
    word[11:8] = TYPE_DATA;
    word[22:12] = 11'(PARTNER_HOP + $urandom_range(PARTNER_PATHS - 1));
    word[28:23] = 6'($urandom_range(MAX_PAYLOAD));
    word[7:0] = hec(word);
    return word;
  endfunction

  function automatic int partner_held(input int hop, input int pair);
    int words;
    words = 0;
    foreach (partner_packets[k])
      if (partner_packets[k].hop == hop && (partner_packets[k].last_pair < 0 ||
                                            partner_packets[k].last_pair + PARTNER_FREE_PAIRS > pair))
        words += partner_packets[k].length + 1;
    return words;
  endfunction

  function automatic void partner_packet(input int p, input int pair, input int slot, input int next_align,
                                         input int length);
    partner_packet_t packet;
    packet_t expected;
    int hop;
    int room;
    packet.user = 32'h5000_0000 + 32'(p << 20) + 32'(partner_serial);
    partner_serial++;
    packet.hop = PARTNER_HOP + $urandom_range(PARTNER_PATHS - 1);
    packet.length = length > 0 ? length : $urandom_range(MAX_PAYLOAD, 1);

    // a packet that would end in the last slot before an align pair is made one word longer or shorter,
    // so that the align pair falls inside a packet
    room = 4 * (next_align - pair) - slot;
    if (length <= 0 && packet.length + 1 == room)
      packet.length += packet.length < MAX_PAYLOAD ? 1 : -1;

    // the drawn path, or the next one in turn that has credit for the packet
    for (int turn = 0; turn < PARTNER_PATHS; turn++) begin
      hop = PARTNER_HOP + (packet.hop - PARTNER_HOP + turn) % PARTNER_PATHS;
      if (partner_held(hop, pair) + packet.length + 1 <= PARTNER_CREDITS)
        break;
    end
    check(partner_held(hop, pair) + packet.length + 1 <= PARTNER_CREDITS,
          $sformatf("partner stream of port %0d has no path with credit for %0d words at pair %0d", p, packet.length + 1,
                    pair));
    packet.hop = hop;
    packet.first_pair = pair;
    packet.last_pair = -1;
    packet.delivered = -1;
    partner_spent[packet.hop] += packet.length + 1;
    partner_slot[packet.user] = partner_packets.size();
    partner_packets.push_back(packet);

    hop = packet.hop - PARTNER_HOP;
    expected.user = packet.user;
    expected.source = 4 + p;
    expected.destination = hop;
    expected.header = make_header(TYPE_DATA, 11'(packet.hop), 6'(packet.length), 3'd0, packet.user);
    expected.expected_header = make_header(TYPE_DATA, 11'(40 + 4 * p + hop), 6'(packet.length), 3'(p), packet.user);
    expected.length = packet.length;
    expected.flow = PARTNER_FLOW + 64 * p + packet.hop;
    expected.sent_cycle = core_cycle;
    expected.lossy = 0;
    expected.complete = 0;
    expect_packet(expected);
  endfunction

  function automatic void build_realign_stream(input int p, input bit bad_align);
    logic [63:0] idle;
    logic [63:0] words [4];
    logic [63:0] word;
    int          current;
    int          sent;
    int          aligns;
    int          turn_hop;
    int          last_align;
    bit          sync_due;
    bit          after_align;
    bit          traffic;
    int          next_align;
    int          position;
    int          align_room;
    int          gap;
    int          started;
    bit          cut;
    partner_packet_t packet;
    partner_traffic_end = PARTNER_QUIET + (bad_align ? 7 : 9) * ALIGN_INTERVAL;
    idle = make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0);
    play_control.delete();
    play_words.delete();
    partner_clear();
    for (int h = 0; h < path_count; h++)
      partner_spent[h] = 0;
    partner_crafted = 0;
    current = -1;
    sent = 0;
    aligns = 0;
    turn_hop = PARTNER_HOP;
    last_align = -ALIGN_INTERVAL;
    sync_due = 0;
    after_align = 0;
    started = 0;
    cut = 0;
    if (partner_position)
      align_room = $urandom_range(MAX_PACKET + 1 - position_target, 1);

    for (int k = 0; k < partner_traffic_end + PARTNER_TAIL; k++) begin
      traffic = k >= PARTNER_QUIET && k < partner_traffic_end;
      next_align = k < PARTNER_FIRST_ALIGN ? PARTNER_FIRST_ALIGN :
                   k + ALIGN_INTERVAL - (k - PARTNER_FIRST_ALIGN) % ALIGN_INTERVAL;

      // align pair, whose words 1 to 3 are idle; the turn's sync is due from here
      if (k >= PARTNER_FIRST_ALIGN && (k - PARTNER_FIRST_ALIGN) % ALIGN_INTERVAL == 0) begin
        position = 0;
        if (partner_position) begin
          position = current < 0 ? 1 : partner_packets[current].length + 2 - sent;
          align_room = $urandom_range(MAX_PACKET + 1 - position_target, 1);
        end
        partner_positions.push_back(position);
        words[0] = make_header(TYPE_ALIGN, 11'd0, 6'd0, 3'd0, {ALIGN_MARKER, 10'd0, 6'(position), 8'(aligns)});
        if (bad_align && aligns == PARTNER_BAD_ALIGN)
          words[0][32] = !words[0][32];
        sync_due = 1;
        started = 0;
        cut = current >= 0;
        play_pair(1, words[0], idle, idle, idle);
        partner_aligns.push_back(k);
        aligns++;
        last_align = k;
        after_align = 1;
        continue;
      end

      // the sync in the control pair after the packet that was in progress at the align pair, and with the
      // position only once the traffic has ended
      if (sync_due && current < 0 && (!partner_position || !traffic)) begin
        check(partner_position || k - last_align <= RESUME_PAIRS - 1,
              $sformatf("partner stream of port %0d sends its sync %0d pairs after the align pair", p, k - last_align));
        play_pair(1, partner_sync(turn_hop), idle, idle, idle);
        turn_hop = (turn_hop + 1) % PATHS;
        sync_due = 0;
        continue;
      end
      if (current < 0 && !traffic) begin
        play_pair(1, idle, idle, idle, idle);
        continue;
      end

      // data pair
      for (int i = 0; i < 4; i++) begin
        if (current < 0 && traffic && !sync_due && !partner_position) begin
          partner_packet(p, k, i, next_align, 0);
          current = partner_packets.size() - 1;
          sent = 0;
        end

        // with the position, packets fill the words up to align_room words ahead of the next align
        // pair exactly, and the one that starts there is cut by it at position_target. The sync waits
        // for the end of the first packet after the align pair.
        if (current < 0 && traffic && partner_position) begin
          gap = 4 * (next_align - k) - i - align_room;
          if (sync_due && started > 0 && gap != 0) begin
            words[i] = partner_sync(turn_hop);
            turn_hop = (turn_hop + 1) % PATHS;
            sync_due = 0;
            after_align = 0;
            continue;
          end
          if (gap == 1) begin
            words[i] = idle;
            after_align = 0;
            continue;
          end
          partner_packet(p, k, i, next_align, gap == 0 ? position_target + align_room - 2 : gap <= MAX_PACKET ? gap - 1 : 0);
          current = partner_packets.size() - 1;
          sent = 0;
          started++;
        end
        if (current < 0) begin
          words[i] = idle;
          continue;
        end
        packet = partner_packets[current];
        if (sent == 0) begin
          word = make_header(TYPE_DATA, 11'(packet.hop), 6'(packet.length), 3'd0, packet.user);
        end else begin
          word = payload_word(packet.user, sent - 1);

          // with the position, the cut packet's last word is a legal header too, which a count one word
          // short opens as a false packet
          if (after_align || (partner_position && cut && sent == packet.length)) begin
            word = crafted_word(word);
            partner_crafted++;
          end
          partner_payload[packet.user].push_back(word);
          partner_origin[word[63:32]] = {packet.user, 32'(sent - 1)};
        end
        after_align = 0;
        words[i] = word;
        sent++;
        if (sent == packet.length + 1) begin
          partner_packets[current].last_pair = k;
          current = -1;
          cut = 0;
        end
      end
      play_pair(0, words[0], words[1], words[2], words[3]);
    end
    check(current < 0, $sformatf("partner stream of port %0d ends inside a packet", p));
    build_played_lanes(p);
  endfunction

  // the partner's packets from a pair on may be lost
  function automatic void partner_lossy(input int from_pair);
    foreach (partner_packets[k])
      if (partner_packets[k].last_pair >= from_pair)
        set_lossy(partner_packets[k].user);
  endfunction

  function automatic int align_before(input int pair);
    int found;
    found = -1;
    foreach (partner_aligns[k])
      if (partner_aligns[k] < pair)
        found = partner_aligns[k];
    return found;
  endfunction

  // From the break on, the packets of the partner that ended before it reach their adapters, a run of
  // packets is lost, and every packet after the first one delivered again must arrive. That one must be
  // the first packet started after its align pair, within RESUME_PAIRS of it, and the align pair must be
  // the last one played before STATUS showed the port aligned. With the position it must be the packet
  // right after the one in progress at that align pair, within POSITION_RESUME_PAIRS of it.
  task automatic judge_resume(input int from_pair, input longint aligned_cycle, input string what);
    int lost;
    int resumed;
    int late;
    int confirm;
    int cut;
    int position;
    longint next_align;
    lost = 0;
    resumed = -1;
    late = 0;
    foreach (partner_packets[k]) begin
      if (partner_packets[k].last_pair < from_pair)
        continue;
      if (partner_packets[k].delivered < 0) begin
        if (resumed < 0) begin
          lost++;
        end else begin
          late++;
          if (late <= 3)
            fail($sformatf("%s: the partner's packet %h at pair %0d not delivered after traffic resumed at pair %0d", what,
                           partner_packets[k].user, partner_packets[k].first_pair, partner_packets[resumed].first_pair));
        end
      end else if (lost > 0 && resumed < 0) begin
        resumed = k;
      end
    end
    check(lost > 0, $sformatf("%s: no packet of the partner was lost at the break", what));
    if (resumed < 0) begin
      fail($sformatf("%s: no packet of the partner delivered after the break", what));
      return;
    end
    confirm = align_before(partner_packets[resumed].first_pair);
    next_align = confirm + ALIGN_INTERVAL < partner_played.size() ? partner_played[confirm + ALIGN_INTERVAL] : core_cycle;
    $display("%s: %0d packets lost, traffic resumed with packet %h at pair %0d, %0d pairs after the align pair at %0d",
             what, lost, partner_packets[resumed].user, partner_packets[resumed].first_pair,
             partner_packets[resumed].first_pair - confirm, confirm);
    $display("%s: align pair %0d played at cycle %0d, port aligned in STATUS at cycle %0d, next align pair at cycle %0d, packet delivered at cycle %0d",
             what, confirm, partner_played[confirm], aligned_cycle, next_align, partner_packets[resumed].delivered);
    check(partner_packets[resumed - 1].first_pair < confirm,
          $sformatf("%s: packet %h at pair %0d lost, though it started after the align pair at %0d", what,
                    partner_packets[resumed - 1].user, partner_packets[resumed - 1].first_pair, confirm));
    check(partner_packets[resumed].first_pair - confirm <= RESUME_PAIRS,
          $sformatf("%s: traffic resumed %0d pairs after the align pair", what, partner_packets[resumed].first_pair - confirm));
    check(partner_played[confirm] < aligned_cycle && aligned_cycle < next_align,
          $sformatf("%s: traffic resumed at the align pair played at cycle %0d, the port was aligned at cycle %0d", what,
                    partner_played[confirm], aligned_cycle));
    if (!partner_position)
      return;

    // the packet cut by the confirming align pair and the position given there
    cut = -1;
    foreach (partner_packets[k])
      if (partner_packets[k].first_pair < confirm && partner_packets[k].last_pair > confirm)
        cut = k;
    position = -1;
    foreach (partner_aligns[k])
      if (partner_aligns[k] == confirm)
        position = partner_positions[k];
    if (cut < 0) begin
      fail($sformatf("%s: the align pair at %0d falls between packets", what, confirm));
      return;
    end
    $display("%s: align pair %0d gave position %0d, %0d words into packet %h of %0d words", what, confirm, position,
             partner_packets[cut].length + 2 - position, partner_packets[cut].user, partner_packets[cut].length + 1);
    check(position == position_target,
          $sformatf("%s: the align pair at %0d gave position %0d, the stream was built for %0d", what, confirm, position,
                    position_target));
    check(resumed == cut + 1,
          $sformatf("%s: traffic resumed with packet %h, %0d packets after %h, which the align pair at %0d cut", what,
                    partner_packets[resumed].user, resumed - cut, partner_packets[cut].user, confirm));
    check(partner_packets[resumed].first_pair - confirm <= POSITION_RESUME_PAIRS,
          $sformatf("%s: traffic resumed %0d pairs after the align pair, beyond the wait of %0d pairs", what,
                    partner_packets[resumed].first_pair - confirm, POSITION_RESUME_PAIRS));
  endtask

  // One realignment of port p in the middle of the partner's traffic, by a receive reset of one lane or
  // by a corrupted align word that fails the lane check.
  task automatic realign_event(input int p, input bit bad_align);
    int          low;
    int          high;
    int          lane;
    int          from_pair;
    string       what;
    logic [31:0] status;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    longint      ready_cycle_seen;
    longint      aligned_cycle;
    longint      deadline;
    bit          lost_seen;
    path_entry_t entry;
    low = 2 * p;
    high = low + 1;
    lane = p == 0 ? high : low;
    what = bad_align ? $sformatf("port %0d align word %0d corrupted", p, PARTNER_BAD_ALIGN) :
                       $sformatf("port %0d receive reset of lane %0d", p, lane);
    if (partner_position)
      what = $sformatf("%s, position %0d", what, position_target);

    for (int h = 0; h < PARTNER_PATHS; h++)
      program_path(p, PARTNER_HOP + h, make_entry(4 + h, 40 + 4 * p + h, PARTNER_CREDITS * h, PARTNER_CREDITS));
    realign_port = p;
    build_realign_stream(p, bad_align);
    from_pair = bad_align ? partner_aligns[PARTNER_BAD_ALIGN] : PARTNER_RESET_PAIR - ALIGN_INTERVAL;
    if (bad_align)
      partner_lossy(from_pair);
    $display("%s: partner stream of %0d pairs, %0d packets, %0d crafted headers after align pairs", what,
             play_control.size(), partner_packets.size(), partner_crafted);

    // armed in mid-frame, so that both lanes start at the same frame
    while (!(frame_lock[low] && frame_position[low] == FRAME_BLOCKS / 2))
      @(posedge clk_core);
    play_start[low] = -1;
    play_start[high] = -1;
    play_armed[low] = 1;
    play_armed[high] = 1;
    while (play_start[low] < 0 || play_start[high] < 0)
      @(posedge clk_core);
    check(play_start[high] == play_start[low],
          $sformatf("port %0d lanes started the played stream %0d halves apart", p, play_start[high] - play_start[low]));

    // traffic under way before the break
    while (partner_played.size() < PARTNER_FIRST_ALIGN + ALIGN_INTERVAL)
      @(posedge clk_core);
    register_read(ADDRESS_STATUS, status);
    check(status[16 + p], $sformatf("%s: port not aligned on the partner's stream before the break", what));
    register_read(8'(ADDRESS_PORT_ERRORS + 4 * p), errors_before);

    if (!bad_align) begin
      while (partner_played.size() < PARTNER_RESET_PAIR)
        @(posedge clk_core);
      partner_lossy(from_pair);
      reset_active = 1;
      @(posedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b0;
      repeat (10)
        @(posedge rx_clk[lane]);
      release_due[lane] = 1'b1;
      wait (!release_due[lane]);
      reset_active = 0;
    end else begin
      while (partner_played.size() < from_pair - 8)
        @(posedge clk_core);
    end

    // alignment lost and found again
    ready_cycle_seen = -1;
    aligned_cycle = -1;
    lost_seen = 0;
    deadline = core_cycle + 8 * ALIGN_CYCLES;
    while (aligned_cycle < 0 && core_cycle < deadline) begin
      register_read(ADDRESS_STATUS, status);
      if (status[2 * p +: 2] != 2'b11)
        ready_cycle_seen = -1;
      else if (ready_cycle_seen < 0)
        ready_cycle_seen = core_cycle;
      if (!status[16 + p])
        lost_seen = 1;
      else if (lost_seen)
        aligned_cycle = core_cycle;
    end
    check(lost_seen && aligned_cycle >= 0, $sformatf("%s: port did not lose and regain alignment, STATUS %h", what, status));
    $display("%s: lanes ready at cycle %0d, port aligned at cycle %0d in STATUS", what, ready_cycle_seen, aligned_cycle);
    if (!bad_align && aligned_cycle >= 0)
      check((aligned_cycle - ready_cycle_seen) * core_period_ns <= ALIGN_LIMIT_NS,
            $sformatf("%s: port aligned %0d cycles after both lanes were ready", what, aligned_cycle - ready_cycle_seen));

    // counts once the partner's traffic has ended and been delivered
    while (partner_played.size() < partner_traffic_end + 8)
      @(posedge clk_core);
    wait_cycles(400);
    register_read(8'(ADDRESS_PORT_ERRORS + 4 * p), errors_after);
    $display("%s: PORT_ERRORS_%0d %h before the break, %h after", what, p, errors_before, errors_after);
    check(errors_after[15:0] == errors_before[15:0],
          $sformatf("%s: %0d bad headers counted after the break", what, 16'(errors_after[15:0] - errors_before[15:0])));
    if (bad_align)
      check(errors_after[31:16] == errors_before[31:16] + 16'd1,
            $sformatf("%s: %0d packets counted as dropped at the break, expected the one in progress", what,
                      16'(errors_after[31:16] - errors_before[31:16])));
    else
      check(errors_after[31:16] - errors_before[31:16] <= 16'd1,
            $sformatf("%s: %0d packets counted as dropped at the break, expected at most the one in progress", what,
                      16'(errors_after[31:16] - errors_before[31:16])));
    if (aligned_cycle >= 0)
      judge_resume(from_pair, aligned_cycle, what);

    // paths closed before the loopback is back, whose own syncs would restart the partner's totals
    entry = make_entry(0, 0, 0, 1);
    entry.valid = 1'b0;
    for (int h = 0; h < PARTNER_PATHS; h++)
      program_path(p, PARTNER_HOP + h, entry);
    check(play_armed[low] && play_armed[high], $sformatf("%s: the partner's stream ended before its paths were closed", what));
    while (play_armed[low] || play_armed[high])
      @(posedge clk_core);
    realign_port = -1;
    drain(2000);
    wait_status(32'h0001_0000 << p, 32'h0001_0000 << p, 30, $sformatf("%s: port on the loopback again", what));
  endtask

  task automatic run_realign_partner();
    bring_up();
    adapters_up();
    realign_event(0, 0);
    realign_event(0, 1);
    realign_event(3, 0);
    realign_event(3, 1);
  endtask

  // The same events against a partner that gives the position. Each event has its own position_target,
  // and seeds 1 to 3 together give twelve targets from 2 to 33.
  task automatic run_realign_position();
    int event_index;
    bring_up();
    adapters_up();
    partner_position = 1;
    event_index = 0;
    for (int p = 0; p < 4; p += 3) begin
      for (int bad_align = 0; bad_align < 2; bad_align++) begin
        position_target = 2 + ((((seed + 2) % 3) + 3 * event_index) * (MAX_PACKET - 2) + 5) / 11;
        realign_event(p, bad_align);
        event_index++;
      end
    end
    partner_position = 0;
  endtask

  // A run can carry several tasks. Between two of them every reset is held and the bench is cleared, so
  // that each task starts from its own bring-up as a run of its own would, with the same draws.
  task automatic restart_bench();
    for (int a = 0; a < adapter_count; a++) begin
      in_enable[a] = 0;
      out_enable[a] = 0;
    end
    clear_adapter_queues();
    reset_active = 1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    release_due = '0;
    clear_monitors();
    wait_cycles(20);

    // loopback, played streams and corruption requests
    partner_port = -1;
    partner_frames = 1;
    partner_cut = 0;
    corrupt_credit_port = -1;
    corrupt_header_port = -1;
    for (int n = 0; n < lane_count; n++) begin
      play_armed[n] = 0;
      play_start[n] = -1;
      played_halves[n].delete();
    end
    play_control.delete();
    play_words.delete();
    realign_port = -1;
    partner_position = 0;
    partner_clear();
    corrupted_frames[0].delete();
    corrupted_frames[1].delete();
    doomed.delete();
    held.delete();
    cut_words.delete();
    cut_packets.delete();
    lane_cycle.delete();
    ready_cycle.delete();

    // link view and latencies
    for (int p = 0; p < port_count; p++) begin
      expected_hec_errors[p] = 0;
      await_marker[p] = 0;
      marker_sent[p] = 0;
      idle_events[p].delete();
      for (int h = 0; h < path_count; h++) begin
        reset_credit_view(p, h);
        last_credit_cycle[p][h] = 0;
      end
    end
    measuring = 0;
    trip_min = 64'd1000000;
    trip_sum = 0;
    trip_count = 0;
    tx_min = 64'd1000000;
    egress_lag = 64'd1000000;
    rx_lag = 64'd1000000;

    // adapters
    for (int a = 0; a < adapter_count; a++) begin
      in_queue[a].delete();
      stray_words[a].delete();
      gen_targets[a].delete();
      pause_left[a] = 0;
      gen_left[a] = 0;
      gen_pause_percent[a] = 0;
      gen_in_turn[a] = 0;
      gen_turn[a] = 0;
      adapter_lossy[a] = 0;
      out_blocked[a] = 0;
      out_to_task[a] = 0;
      task_words[a].delete();
      recv_active[a] = 0;
      recv_known[a] = 0;
      recv_cut[a] = 0;
      recv_pad_from[a] = -1;
      await_abort[a] = 0;
      void_count[a] = 0;
      in_fifo[a].delete();
      words_out[a] = 0;
      last_delivery_cycle[a] = 0;
      last_delivered_user[a] = '0;
      share_fifo[a].delete();
      share_given[a].delete();
    end
    lossy_window = 0;

    // crossbar share
    turn_output = -1;
    for (int j = 0; j < 8; j++) begin
      turn_left[j] = 0;
      turn_passed[j] = 0;
      share_grants[j].delete();
      share_last[j] = 0;
    end
    share_ready.delete();
    share_via_port.delete();
    share_input.delete();
    share_left.delete();

    configure();
    seeded = 0;
    void'($urandom(seed));
  endtask

  `include "usb4_tl_tb_link.svh"
  `include "usb4_tl_tb_streams.svh"

  // Run selection. +test takes a list of tasks (+test=skew,align_zero), each from its own bring-up, and
  // the watchdog starts again with every task.

  function automatic void split_tasks(input string list, ref string names [$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin : run
    string names [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941176;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("traffic=%d", traffic_cycles));
    void'($value$plusargs("fill_percent=%d", fill_percent));
    core_half_ps = int'(core_period_ns * 500.0);
    split_tasks(test_name, names);
    configure();
    if (names[0] == "clocks")
      mixed_clocks();
    clocks_configured = 1;
    $display("run %s, core clock %.6f ns, seed %0d", test_name, core_period_ns, seed);
    foreach (names[k]) begin
      if (k > 0) begin
        delivered_before += tl_router_model::delivered;
        lost_before += tl_router_model::lost;
        restart_bench();
      end
      task_name = names[k];
      task_start = $realtime;
      $display("task %s from cycle %0d", task_name, core_cycle);
      case (task_name)
        "workload": run_workload();
        "short_packets": run_short_packets();
        "blocked": run_blocked();
        "skew": run_skew();
        "clocks": begin
          check(k == 0, "clocks sets the lane clocks at time 0, so it must be the first task of its run");
          run_clocks();
        end
        "errors": run_errors();
        "reset_core": run_reset_core();
        "cfg_reset_cut_command": run_cfg_reset_cut_command();
        "reset_lanes": run_reset_lanes();
        "registers": run_registers();
        "arbitration": run_arbitration();
        "partner_reset": run_partner_reset();
        "align_zero": run_align_zero();
        "reset_mid_packet": run_reset_mid_packet();
        "path_invalid": run_path_invalid();
        "skew_limit": run_skew_limit();
        "realign_partner": run_realign_partner();
        "realign_position": run_realign_position();
        "restart_region_receiver": run_restart_region_receiver();
        "restart_region_partner": run_restart_region_partner();
        "partner_sync_between_packets": run_partner_sync_between_packets();
        "transmit_reset_first_frame": run_transmit_reset_first_frame();
        "abort_syncs": run_abort_syncs();
        "credit_return_contention": run_credit_return_contention();
        "search_depth": run_search_depth();
        "adapter_credit_wide": run_adapter_credit_wide();
        "stream_down_after_packet": run_stream_down_after_packet();
        "stream_down_mid_packet": run_stream_down_mid_packet();
        "output_down_mid_packet": run_output_down_mid_packet();
        "output_down_adapter": run_output_down_adapter();
        "output_down_port": run_output_down_port();
        "header_only_rate": run_header_only_rate();
        "header_only_fill": run_header_only_fill("header_only_fill", fill_percent);
        "header_only_fill_full": run_header_only_fill("header_only_fill_full", 100);
        "refusal_free_wait": run_refusal_free_wait();
        "refusal_last_word": run_refusal_last_word();
        default: fail($sformatf("unknown task %s", task_name));
      endcase
    end
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

  initial begin : watchdog
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 60.0;
    while ($realtime - task_start < watchdog_us * 1000.0)
      #1000.0;
    fail($sformatf("watchdog expired after %.0f us of task %s", watchdog_us, task_name));
    finish_run();
  end

endmodule
