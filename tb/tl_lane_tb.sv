module tl_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tl_pkg::DESKEW_DEPTH;
  import tl_pkg::TX_DEPTH;
  import tl_pkg::RX_READ_LATENCY;
  import tl_pkg::LANE_SCAN_CHAINS;
  import tl_lane_model::*;

  localparam int MAX_ERRORS = 20;
  localparam int HUNT_BLOCKS = 24;
  localparam int LOCK_BLOCKS = 64;
  localparam int READY_FALL_CYCLES = 16;
  localparam int RESET_QUIET_CYCLES = 2;
  localparam int DELIVERY_SLACK_BLOCKS = 48;
  localparam real LOCK_LIMIT_NS = 30000.0;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int RELOCK_TRIALS = 4;
  localparam real LOSS_LIMIT_NS = 400.0;
  localparam int TX_POINTER_RANGE = 2 * TX_DEPTH;
  localparam logic [31:0] FILL_WORD = 32'h0000_0107;

  typedef enum int {READ_FULL, READ_RANDOM, READ_HOLD_SIX, READ_KEEP_ONE, READ_AT_LIMIT, READ_STOP} read_policy_t;
  typedef enum int {WRITE_FULL, WRITE_RANDOM, WRITE_COUNT, WRITE_HOLD} write_policy_t;
  typedef enum int {ERRORS_NONE, ERRORS_SINGLE, ERRORS_DOUBLE, ERRORS_RANDOM} error_mode_t;
  typedef enum int {FAULT_NONE, FAULT_DOUBLE, FAULT_SYNC} fault_kind_t;

  typedef struct packed {
    logic [127:0] payload;
    logic         control;
    logic [31:0]  epoch;
  } tx_entry_t;

  // count is the blocks with invalid sync fields; judged is 0 for a frame cut off by a loss of block lock
  typedef struct packed {
    fault_kind_t kind;
    int          count;
    bit          judged;
  } fault_t;

  // clocks and resets
  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  // design ports
  logic [65:0] phy_rx_data = '0;
  logic [65:0] phy_tx_data;
  logic core_rx_written;
  logic core_rx_read = 1'b0;
  logic core_rx_valid;
  logic core_rx_first;
  logic core_rx_ctrl;
  logic [31:0] core_rx_data;
  logic core_tx_valid = 1'b0;
  logic core_tx_first = 1'b0;
  logic core_tx_ctrl = 1'b0;
  logic [31:0] core_tx_data = '0;
  logic core_tx_credit;
  logic lane_fec_enable = 1'b1;
  logic lane_rx_ready;
  logic lane_tx_ready;
  logic lane_corrected;
  logic lane_uncorrectable;
  logic lane_overflow;
  logic scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  tl_lane dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .core_rx_written(core_rx_written),
    .core_rx_read(core_rx_read),
    .core_rx_valid(core_rx_valid),
    .core_rx_first(core_rx_first),
    .core_rx_ctrl(core_rx_ctrl),
    .core_rx_data(core_rx_data),
    .core_tx_valid(core_tx_valid),
    .core_tx_first(core_tx_first),
    .core_tx_ctrl(core_tx_ctrl),
    .core_tx_data(core_tx_data),
    .core_tx_credit(core_tx_credit),
    .lane_fec_enable(lane_fec_enable),
    .lane_rx_ready(lane_rx_ready),
    .lane_tx_ready(lane_tx_ready),
    .lane_corrected(lane_corrected),
    .lane_uncorrectable(lane_uncorrectable),
    .lane_overflow(lane_overflow),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real core_period = 0.941176;
  real rx_period = 3.3;
  real tx_period = 3.3;
  real core_phase;
  real rx_phase;
  real tx_phase;
  int bit_slip = 0;
  int frame_slip = 0;
  error_mode_t error_mode = ERRORS_NONE;
  bit tx_full_rate = 1'b0;
  bit fill_payload = 1'b0;
  read_policy_t read_policy = READ_FULL;
  write_policy_t write_policy = WRITE_FULL;
  int write_budget = 0;
  bit writer_stopped = 1'b0;

  // random streams
  longint unsigned rng_main;
  longint unsigned rng_rx;
  longint unsigned rng_tx;
  longint unsigned rng_core;

  function automatic longint unsigned random_next(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int random_below(inout longint unsigned state, input int limit);
    longint unsigned value;
    value = random_next(state);
    return int'(value % longint'(limit));
  endfunction

  function automatic logic [127:0] random_payload(inout longint unsigned state);
    logic [63:0] low;
    logic [63:0] high;
    low = random_next(state);
    high = random_next(state);
    return {high, low};
  endfunction

  function automatic real random_ns(inout longint unsigned state, input real low, input real high);
    return low + (high - low) * real'(random_below(state, 100000)) / 100000.0;
  endfunction

  // errors
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("%t error: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish(0);
  endtask

  // settings by run
  task automatic configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clean";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    rng_main = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h00000100000001b3);
    if (rng_main == 0)
      rng_main = 1;
    rng_rx = random_next(rng_main) | 1;
    rng_tx = random_next(rng_main) | 1;
    rng_core = random_next(rng_main) | 1;
    bit_slip = random_below(rng_main, BLOCK_BITS);
    frame_slip = random_below(rng_main, FRAME_BLOCKS);
    case (test_name)
      "clean": begin
        bit_slip = 0;
        frame_slip = 0;
        tx_full_rate = 1'b1;
      end
      "slip": begin
        tx_full_rate = 1'b1;
        fill_payload = 1'b1;
      end
      "single": begin
        error_mode = ERRORS_SINGLE;
      end
      "single_off": begin
        error_mode = ERRORS_SINGLE;
        lane_fec_enable = 1'b0;
      end
      "double": begin
        error_mode = ERRORS_DOUBLE;
      end
      "overflow": begin
      end
      "rx_reset", "tx_reset", "core_reset": begin
      end
      "clocks": begin
        rx_period = 3.267;
        tx_period = 3.267;
        tx_full_rate = 1'b1;
      end
      "random": begin
        error_mode = ERRORS_RANDOM;
        read_policy = READ_RANDOM;
        write_policy = WRITE_RANDOM;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    core_phase = random_ns(rng_main, 0.0, core_period);
    rx_phase = random_ns(rng_main, 0.0, rx_period);
    tx_phase = random_ns(rng_main, 0.0, tx_period);
    $display("run %s seed %0d: core %.6f ns, rx %.3f ns, tx %.3f ns, bit slip %0d, frame slip %0d, fec %0d, fill %0d",
             test_name, seed, core_period, rx_period, tx_period, bit_slip, frame_slip, lane_fec_enable, fill_payload);
  endtask

  task automatic run_clock(ref logic clock, input real period, input real phase);
    real high;
    real low;
    high = $floor(period * 500.0) / 1000.0;
    low = period - high;
    #(phase);
    forever begin
      clock = 1'b1;
      #(high);
      clock = 1'b0;
      #(low);
    end
  endtask

  // receive line
  logic [399:0] rx_line_bits;
  int rx_line_count = 0;
  int rx_drop_bits = 0;
  frame_t rx_frame_line;
  frame_t rx_frame_plain;
  int rx_frame_block = FRAME_BLOCKS;
  int rx_frame_count = 0;
  int rx_error_kind = 0;
  bit rx_first_frame = 1'b1;
  logic [127:0] rx_sent_payload [$];
  logic rx_sent_control [$];
  realtime rx_sent_time [$];
  bit inject_errors = 1'b0;
  int expect_corrected = 0;
  int expect_uncorrectable = 0;
  fault_t rx_faults [$];
  int rx_fault_last_seq = -1;
  realtime rx_fault_time = 0.0;

  function automatic symbol_t random_symbol(inout longint unsigned state);
    return symbol_t'(random_below(state, 255) + 1);
  endfunction

  // sync values that only swap 01 and 10, so the block type stays defined
  function automatic symbol_t swap_symbol(inout longint unsigned state);
    logic [3:0] mask;
    symbol_t value;
    mask = 4'(random_below(state, 15) + 1);
    for (int j = 0; j < 4; j++)
      value[2*j +: 2] = {2{mask[j]}};
    return value;
  endfunction

  function automatic frame_status_t plan_errors(inout frame_t line);
    int first;
    int second;
    int kind;
    case (error_mode)
      ERRORS_SINGLE, ERRORS_RANDOM: begin
        kind = (error_mode == ERRORS_SINGLE) ? rx_error_kind % 4 : random_below(rng_rx, 4);
        rx_error_kind++;
        if (kind == 1) begin
          first = PAYLOAD_SYMBOLS + random_below(rng_rx, 3);
          if (lane_fec_enable && error_mode == ERRORS_SINGLE)
            add_error(line, first, random_symbol(rng_rx));
          else
            add_error(line, first, swap_symbol(rng_rx));
        end else if (kind == 3) begin
          first = MESSAGE_SYMBOLS + random_below(rng_rx, 3);
          add_error(line, first, random_symbol(rng_rx));
        end else begin
          first = random_below(rng_rx, PAYLOAD_SYMBOLS);
          add_error(line, first, random_symbol(rng_rx));
        end
        return (first < MESSAGE_SYMBOLS) ? FRAME_SINGLE : FRAME_UNCORRECTABLE;
      end
      ERRORS_DOUBLE: begin
        first = random_below(rng_rx, PAYLOAD_SYMBOLS);
        second = first;
        while (second == first)
          second = random_below(rng_rx, FRAME_SYMBOLS);
        add_error(line, first, random_symbol(rng_rx));
        if (second >= PAYLOAD_SYMBOLS && second < MESSAGE_SYMBOLS)
          add_error(line, second, swap_symbol(rng_rx));
        else
          add_error(line, second, random_symbol(rng_rx));
        return FRAME_UNCORRECTABLE;
      end
      default: return FRAME_CLEAN;
    endcase
  endfunction

  // sync fields 00 or 11 in blocks 0 to count - 1, spread over the sync symbols
  function automatic void invalidate_syncs(inout frame_t line, input int count);
    symbol_t value;
    for (int s = 0; s < 3; s++) begin
      value = '0;
      for (int j = 0; j < 4; j++)
        if (4 * s + j < count)
          value[2*j +: 2] = 2'(random_below(rng_rx, 2) + 1);
      if (value != 0)
        add_error(line, PAYLOAD_SYMBOLS + s, value);
    end
  endfunction

  function automatic frame_status_t apply_fault(inout frame_t line, input fault_t fault);
    int first;
    int second;
    case (fault.kind)
      FAULT_DOUBLE: begin
        first = random_below(rng_rx, PAYLOAD_SYMBOLS);
        second = (first + 1 + random_below(rng_rx, PAYLOAD_SYMBOLS - 1)) % PAYLOAD_SYMBOLS;
        add_error(line, first, random_symbol(rng_rx));
        add_error(line, second, random_symbol(rng_rx));
        return FRAME_UNCORRECTABLE;
      end
      FAULT_SYNC: begin
        invalidate_syncs(line, fault.count);
        return fault.count > 4 ? FRAME_UNCORRECTABLE : FRAME_SINGLE;
      end
      default: return FRAME_CLEAN;
    endcase
  endfunction

  task automatic new_rx_frame();
    logic [127:0] payload [FRAME_BLOCKS];
    logic control [FRAME_BLOCKS];
    frame_status_t planned;
    frame_status_t status;
    int position;
    bit inject;
    bit judged;
    fault_t fault;
    for (int b = 0; b < FRAME_BLOCKS; b++) begin
      payload[b] = random_payload(rng_rx);
      control[b] = random_below(rng_rx, 4) == 0;
      // an idle link repeats one fill word, which can show valid sync fields off the block boundary
      if (fill_payload)
        payload[b] = {32'(rx_frame_count * FRAME_BLOCKS + b), {3{FILL_WORD}}};
    end
    encode(payload, control, rx_frame_line);
    inject = inject_errors && rx_frame_count % 2 == 1;
    if (error_mode == ERRORS_RANDOM)
      inject = inject && random_below(rng_rx, 2) == 0;
    judged = 1'b1;
    if (rx_faults.size() > 0) begin
      fault = rx_faults.pop_front();
      planned = apply_fault(rx_frame_line, fault);
      judged = fault.judged;
      rx_fault_last_seq = rx_sent_payload.size() + FRAME_BLOCKS - 1;
      rx_fault_time = $realtime;
    end else begin
      planned = inject ? plan_errors(rx_frame_line) : FRAME_CLEAN;
    end
    status = decode(rx_frame_line, lane_fec_enable, rx_frame_plain, position);
    if (status != planned)
      fail($sformatf("model classed frame %0d as %s, planned %s", rx_frame_count, status.name(), planned.name()));
    if (status == FRAME_CLEAN || (status == FRAME_SINGLE && lane_fec_enable))
      for (int b = 0; b < FRAME_BLOCKS; b++)
        if (rx_frame_plain[b][131:4] !== payload[b] || (rx_frame_plain[b][1:0] == 2'b10) !== control[b])
          fail($sformatf("model did not restore block %0d of frame %0d", b, rx_frame_count));
    if (status == FRAME_SINGLE && judged)
      expect_corrected++;
    if (status == FRAME_UNCORRECTABLE && judged)
      expect_uncorrectable++;
    rx_frame_count++;
  endtask

  always @(posedge rx_clk) begin
    while (rx_line_count < BEAT_BITS + rx_drop_bits) begin
      if (rx_frame_block == FRAME_BLOCKS) begin
        new_rx_frame();
        rx_frame_block = rx_first_frame ? frame_slip : 0;
        rx_first_frame = 1'b0;
      end
      rx_line_bits[rx_line_count +: BLOCK_BITS] = rx_frame_line[rx_frame_block];
      rx_sent_payload.push_back(rx_frame_plain[rx_frame_block][131:4]);
      rx_sent_control.push_back(rx_frame_plain[rx_frame_block][1:0] == 2'b10);
      rx_sent_time.push_back($realtime);
      rx_frame_block++;
      rx_line_count += BLOCK_BITS;
    end
    rx_line_bits = rx_line_bits >> rx_drop_bits;
    rx_line_count -= rx_drop_bits;
    rx_drop_bits = 0;
    phy_rx_data <= rx_line_bits[65:0];
    rx_line_bits = rx_line_bits >> BEAT_BITS;
    rx_line_count -= BEAT_BITS;
  end

  // core side state
  longint core_cycle = 0;
  int rx_outstanding = 0;
  int rx_outstanding_peak = 0;
  int rx_written_ignored = 0;
  longint rx_last_request = -100;
  longint rx_requests [$];
  logic [31:0] rx_words [4];
  logic rx_word_control [4];
  int rx_delivered = 0;
  int rx_last_seq = -1;
  bit rx_chain = 1'b0;
  int rx_floor_seq = -1;
  realtime rx_floor_time = 0.0;
  int rx_gaps = 0;
  int rx_restarts = 0;
  int corrected_count = 0;
  int uncorrectable_count = 0;
  int overflow_count = 0;
  bit probe_read = 1'b0;
  bit probe_write = 1'b0;
  int probes_done = 0;

  int tx_credits = 0;
  int tx_credit_pulses = 0;
  int tx_word = 0;
  logic [127:0] tx_payload;
  logic tx_control;
  logic [31:0] tx_block_epoch;
  int tx_epoch = 0;
  int tx_events = 0;
  int tx_written = 0;
  tx_entry_t tx_expected [$];

  bit hold_rx_ready = 1'b0;
  bit hold_tx_ready = 1'b0;
  int core_reset_edges = 0;
  int core_release_edges = 100;
  int rx_reset_edges = 0;
  int tx_reset_edges = 0;
  realtime rx_release_time = 0.0;
  logic rx_ready_seen = 1'b0;

  // receive delivery
  function automatic int find_sent(input logic [127:0] payload, input int from);
    for (int seq = from; seq < rx_sent_payload.size(); seq++)
      if (rx_sent_payload[seq] === payload)
        return seq;
    return -1;
  endfunction

  function automatic void deliver_block();
    logic [127:0] payload;
    logic control;
    int seq;
    payload = {rx_words[3], rx_words[2], rx_words[1], rx_words[0]};
    control = rx_word_control[0];
    for (int i = 1; i < 4; i++)
      if (rx_word_control[i] !== control)
        fail($sformatf("core_rx_ctrl changes within a block at word %0d", i));
    if (!rx_chain) begin
      seq = find_sent(payload, rx_floor_seq + 1);
      if (seq < 0) begin
        fail($sformatf("delivered block %h is not a block sent since the last restart", payload));
        return;
      end
      if (rx_sent_time[seq] <= rx_floor_time) begin
        fail($sformatf("block %0d was sent at %t, before the receive reset ended", seq, rx_sent_time[seq]));
      end
      rx_chain = 1'b1;
      rx_restarts++;
    end else begin
      seq = find_sent(payload, rx_last_seq + 1);
      if (seq < 0) begin
        fail($sformatf("delivered block %h after block %0d matches no sent block", payload, rx_last_seq));
        return;
      end
      rx_gaps += seq - rx_last_seq - 1;
    end
    if (control !== rx_sent_control[seq])
      fail($sformatf("block %0d delivered with core_rx_ctrl %b", seq, control));
    rx_last_seq = seq;
    rx_delivered++;
  endfunction

  function automatic bit read_allowed();
    case (read_policy)
      READ_FULL: return 1'b1;
      READ_RANDOM: return random_below(rng_core, 3) != 0;
      READ_HOLD_SIX: return rx_outstanding > DESKEW_DEPTH - 2;
      READ_KEEP_ONE: return rx_outstanding > 1;
      READ_AT_LIMIT: return rx_outstanding >= DESKEW_DEPTH && random_below(rng_core, 2) == 0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit write_allowed();
    case (write_policy)
      WRITE_FULL: return !writer_stopped;
      WRITE_RANDOM: return !writer_stopped && random_below(rng_core, 4) != 0;
      WRITE_COUNT: return !writer_stopped && write_budget > 0;
      default: return 1'b0;
    endcase
  endfunction

  // top reset
  function automatic void reset_top();
    rx_outstanding = 0;
    rx_requests.delete();
    tx_epoch = tx_events;
    tx_credits = 0;
    tx_word = 0;
    core_rx_read <= 1'b0;
    core_tx_valid <= 1'b0;
    core_tx_first <= 1'b0;
    core_tx_ctrl <= 1'b0;
    core_tx_data <= '0;
  endfunction

  function automatic void check_quiet_in_reset();
    if (core_reset_edges > RESET_QUIET_CYCLES) begin
      if (lane_rx_ready !== 1'b0 || lane_tx_ready !== 1'b0)
        fail("ready flag high during core reset");
      if ({core_rx_written, core_rx_valid, core_tx_credit} !== 3'b000)
        fail("core port active during core reset");
      if ({lane_corrected, lane_uncorrectable, lane_overflow} !== 3'b000)
        fail("lane status pulse during core reset");
    end
  endfunction

  function automatic void check_status();
    if (core_release_edges > 4) begin
      if ($isunknown({core_rx_written, core_rx_valid, core_tx_credit, lane_rx_ready, lane_tx_ready,
                      lane_corrected, lane_uncorrectable, lane_overflow}))
        fail("unknown value on a core side control output");
      if (core_rx_valid === 1'b1 && $isunknown({core_rx_first, core_rx_ctrl, core_rx_data}))
        fail("unknown value on a delivered word");
    end
    if (core_release_edges <= RESET_QUIET_CYCLES && (lane_rx_ready === 1'b1 || lane_tx_ready === 1'b1))
      fail("ready flag high in the first cycles after core reset");
    if (rx_reset_edges > READY_FALL_CYCLES && lane_rx_ready === 1'b1)
      fail("lane_rx_ready high during receive reset");
    if (tx_reset_edges > READY_FALL_CYCLES && lane_tx_ready === 1'b1)
      fail("lane_tx_ready high during transmit reset");
    if (hold_rx_ready && lane_rx_ready !== 1'b1)
      fail("lane_rx_ready fell while the receive side was left alone");
    if (hold_tx_ready && lane_tx_ready !== 1'b1)
      fail("lane_tx_ready fell while the transmit side was left alone");
    if (lane_rx_ready === 1'b1 && $realtime - rx_release_time < LOCK_BLOCKS * 2 * rx_period)
      fail("lane_rx_ready rose before block lock could be found");
    if (lane_rx_ready === 1'b1 && rx_ready_seen !== 1'b1 && rx_rst_n !== 1'b1)
      fail("lane_rx_ready rose during receive reset");
  endfunction

  function automatic void check_receive();
    longint seen;
    int index;
    bit probe;
    seen = core_cycle - 1;

    // delivered words
    if (rx_requests.size() > 0 && seen >= rx_requests[0] + RX_READ_LATENCY) begin
      index = int'(seen - rx_requests[0] - RX_READ_LATENCY);
      if (core_rx_valid !== 1'b1) begin
        fail($sformatf("word %0d of the block requested in cycle %0d missing", index, rx_requests[0]));
      end else if (core_rx_first !== (index == 0)) begin
        fail($sformatf("core_rx_first is %b on word %0d", core_rx_first, index));
      end
      rx_words[index] = core_rx_data;
      rx_word_control[index] = core_rx_ctrl;
      if (index == 3) begin
        void'(rx_requests.pop_front());
        deliver_block();
      end
    end else if (core_rx_valid !== 1'b0) begin
      fail("core_rx_valid without a request three cycles before");
    end

    // pulses
    if (lane_corrected === 1'b1)
      corrected_count++;
    if (lane_uncorrectable === 1'b1)
      uncorrectable_count++;
    if (lane_overflow === 1'b1)
      overflow_count++;

    // written count
    if (lane_rx_ready !== 1'b1) begin
      if (core_rx_written === 1'b1)
        rx_written_ignored++;
      rx_outstanding = 0;
    end else if (core_rx_written === 1'b1) begin
      rx_outstanding++;
      if (rx_outstanding > rx_outstanding_peak)
        rx_outstanding_peak = rx_outstanding;
      if (rx_outstanding > DESKEW_DEPTH)
        fail($sformatf("%0d unread blocks reported, more than the FIFO holds", rx_outstanding));
    end

    // request
    probe = 1'b0;
    if (probe_read) begin
      probe_read = 1'b0;
      probe = rx_outstanding > 0 && core_cycle - rx_last_request >= 4;
      if (probe)
        probes_done++;
      else
        fail("no legal request possible in the first cycle after the reset");
    end
    if (rx_outstanding > 0 && core_cycle - rx_last_request >= 4 && (probe || read_allowed())) begin
      core_rx_read <= 1'b1;
      rx_outstanding--;
      rx_last_request = core_cycle;
      rx_requests.push_back(core_cycle);
    end else begin
      core_rx_read <= 1'b0;
    end
  endfunction

  function automatic void check_transmit();
    bit probe;
    if (lane_tx_ready !== 1'b1) begin
      if (core_tx_credit === 1'b1)
        fail("core_tx_credit while lane_tx_ready is low");
      tx_credits = 0;
      tx_epoch = tx_events;
    end else if (core_tx_credit === 1'b1) begin
      tx_credits++;
      tx_credit_pulses++;
      if (tx_credits > TX_DEPTH)
        fail($sformatf("%0d credits held, more than the transmit FIFO holds", tx_credits));
    end

    probe = 1'b0;
    if (probe_write) begin
      probe_write = 1'b0;
      probe = tx_word == 0 && tx_credits > 0 && lane_tx_ready === 1'b1;
      if (probe)
        probes_done++;
      else
        fail("no legal write possible in the first cycle after the reset");
    end

    if (tx_word == 0 && tx_credits > 0 && lane_tx_ready === 1'b1 && (probe || write_allowed())) begin
      tx_payload = random_payload(rng_tx);
      tx_control = random_below(rng_tx, 4) == 0;
      tx_block_epoch = tx_epoch;
      tx_credits--;
      if (write_policy == WRITE_COUNT)
        write_budget--;
    end else if (tx_word == 0) begin
      core_tx_valid <= 1'b0;
      core_tx_first <= 1'b0;
      return;
    end
    core_tx_valid <= 1'b1;
    core_tx_first <= tx_word == 0;
    core_tx_ctrl <= tx_control;
    core_tx_data <= tx_payload[32*tx_word +: 32];
    tx_word++;
    if (tx_word == 4) begin
      tx_expected.push_back('{payload: tx_payload, control: tx_control, epoch: tx_block_epoch});
      tx_written++;
      tx_word = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (rx_rst_n === 1'b0)
      rx_reset_edges++;
    else
      rx_reset_edges = 0;
    if (tx_rst_n === 1'b0)
      tx_reset_edges++;
    else
      tx_reset_edges = 0;
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
      core_release_edges = 0;
      check_quiet_in_reset();
      reset_top();
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
      check_status();
      check_receive();
      check_transmit();
    end
    rx_ready_seen = lane_rx_ready;
  end

  // ready flags around a core reset
  localparam int CORE_READY_FALL_EDGES = 1;
  localparam int CORE_READY_RISE_EDGES = 8;
  int core_held_edges;
  int core_free_edges;
  bit core_rise_pending;

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b0) begin
      core_held_edges++;
      core_free_edges = 0;
      core_rise_pending = 1'b1;
      if (core_held_edges > CORE_READY_FALL_EDGES && lane_rx_ready !== 1'b0)
        fail($sformatf("lane_rx_ready high %0d clk_core edges into a core reset", core_held_edges - 1));
    end else begin
      core_held_edges = 0;
      core_free_edges++;
      if (core_rise_pending && lane_rx_ready === 1'b1) begin
        $display("%t lane_rx_ready rose %0d clk_core edges after the core reset", $realtime, core_free_edges - 1);
        if (core_free_edges - 1 < CORE_READY_RISE_EDGES)
          fail($sformatf("lane_rx_ready rose %0d clk_core edges after the core reset", core_free_edges - 1));
        core_rise_pending = 1'b0;
      end
    end
  end

  // transmit line
  logic [65:0] tx_beats [$];
  longint tx_event_marks [$];
  longint tx_frame_position = -1;
  longint tx_hunt_position = 0;
  longint tx_floor = 0;
  int tx_decode_epoch = 0;
  int tx_checked = 0;
  int tx_fillers = 0;
  int tx_filler_run = 0;
  int tx_locks = 0;
  int tx_dropped = 0;
  bit tx_matched = 1'b0;
  logic [127:0] tx_discarded [$];

  function automatic longint tx_available();
    return longint'(tx_beats.size()) * BEAT_BITS - 2 * BEAT_BITS;
  endfunction

  function automatic block_t tx_block_at(input longint position);
    longint beat;
    int offset;
    logic [197:0] window;
    beat = position / BEAT_BITS;
    offset = int'(position % BEAT_BITS);
    window = {tx_beats[beat+2], tx_beats[beat+1], tx_beats[beat]};
    return window[offset +: BLOCK_BITS];
  endfunction

  function automatic bit tx_sync_valid(input longint position);
    block_t block;
    block = tx_block_at(position);
    return block[1:0] == 2'b01 || block[1:0] == 2'b10;
  endfunction

  function automatic bit tx_frame_at(input longint position, output frame_t plain);
    frame_t line;
    for (int b = 0; b < FRAME_BLOCKS; b++) begin
      line[b] = tx_block_at(position + b * BLOCK_BITS);
      if (line[b][1:0] != 2'b01 && line[b][1:0] != 2'b10)
        return 1'b0;
    end
    plain = line;
    scramble(plain);
    return frame_clean(plain);
  endfunction

  function automatic void tx_hunt();
    frame_t plain;
    longint start;
    longint frame;
    bit aligned;
    for (int offset = 0; offset < BLOCK_BITS; offset++) begin
      start = tx_hunt_position + offset;
      aligned = 1'b1;
      for (int m = 0; m < HUNT_BLOCKS && aligned; m++)
        aligned = tx_sync_valid(start + m * BLOCK_BITS);
      if (!aligned)
        continue;
      for (int f = 0; f < FRAME_BLOCKS; f++) begin
        frame = start + f * BLOCK_BITS;
        if (tx_frame_at(frame, plain) && tx_frame_at(frame + FRAME_BITS, plain)) begin
          // step back over valid frames, because the hunt needs two frames and would skip the first blocks
          while (frame - FRAME_BITS >= tx_floor && tx_frame_at(frame - FRAME_BITS, plain))
            frame -= FRAME_BITS;
          tx_frame_position = frame;
          tx_locks++;
          return;
        end
      end
    end
  endfunction

  function automatic bit tx_pending();
    foreach (tx_expected[k])
      if (tx_expected[k].epoch >= tx_decode_epoch)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void tx_lost_frame(input longint position);
    bit event_inside;
    event_inside = tx_event_marks.size() > 0 && tx_event_marks[0] < position + FRAME_BITS;
    if (tx_matched && !event_inside && tx_pending())
      fail($sformatf("transmit frame at bit %0d has a bad sync field or syndromes while blocks are waiting", position));
  endfunction

  function automatic void tx_check_block(input block_t plain, input longint position);
    logic [127:0] payload;
    logic control;
    int index;
    tx_entry_t entry;
    payload = plain[131:4];
    control = plain[1:0] == 2'b10;

    while (tx_event_marks.size() > 0 && tx_event_marks[0] <= position) begin
      void'(tx_event_marks.pop_front());
      tx_decode_epoch++;
      tx_matched = 1'b0;
      tx_filler_run = 0;
    end

    index = -1;
    foreach (tx_expected[k])
      if (index < 0 && tx_expected[k].payload === payload)
        index = k;

    // filler or unknown block
    if (index < 0) begin
      foreach (tx_discarded[k])
        if (tx_discarded[k] === payload)
          fail("a discarded transmit block was sent after the reset");
      if (payload !== '0 || control !== 1'b1)
        fail($sformatf("transmit block %h with sync field %b was never written and is no zero control block",
                       payload, plain[1:0]));
      while (tx_expected.size() > 0 && tx_expected[0].epoch < tx_decode_epoch) begin
        tx_discarded.push_back(tx_expected[0].payload);
        void'(tx_expected.pop_front());
        tx_dropped++;
      end
      tx_fillers++;
      tx_filler_run++;
      return;
    end

    if (tx_expected[index].epoch < tx_decode_epoch) begin
      if (index != 0)
        fail("transmit blocks from before the reset sent out of order");
    end else begin
      for (int k = 0; k < index; k++)
        if (tx_expected[k].epoch >= tx_decode_epoch) begin
          fail($sformatf("%0d transmit blocks lost before block %0d", index - k, tx_checked));
          break;
        end
    end
    for (int k = 0; k < index; k++) begin
      tx_discarded.push_back(tx_expected[0].payload);
      void'(tx_expected.pop_front());
      tx_dropped++;
    end
    entry = tx_expected.pop_front();
    if (entry.control !== control)
      fail($sformatf("transmit block %0d sent with sync field %b", tx_checked, plain[1:0]));
    if (entry.epoch >= tx_decode_epoch) begin
      if (tx_full_rate && tx_matched && tx_filler_run > 0)
        fail($sformatf("transmit FIFO ran empty before block %0d with the top writing at every credit", tx_checked));
      tx_matched = 1'b1;
    end
    tx_filler_run = 0;
    tx_checked++;
  endfunction

  function automatic void tx_decode();
    frame_t plain;
    forever begin
      if (tx_frame_position < 0) begin
        if (tx_available() < tx_hunt_position + 2 * BLOCK_BITS + (FRAME_BLOCKS - 1) * BLOCK_BITS + 2 * FRAME_BITS)
          return;
        tx_hunt();
        if (tx_frame_position < 0) begin
          tx_hunt_position += FRAME_BITS;
          continue;
        end
      end
      if (tx_available() < tx_frame_position + FRAME_BITS)
        return;
      if (tx_frame_at(tx_frame_position, plain)) begin
        for (int b = 0; b < FRAME_BLOCKS; b++)
          tx_check_block(plain[b], tx_frame_position + b * BLOCK_BITS);
        tx_frame_position += FRAME_BITS;
        tx_floor = tx_frame_position;
      end else begin
        tx_lost_frame(tx_frame_position);
        tx_hunt_position = tx_frame_position;
        tx_floor = tx_frame_position;
        tx_frame_position = -1;
      end
    end
  endfunction

  always @(posedge tx_clk) begin
    tx_beats.push_back(phy_tx_data);
    tx_decode();
  end

  // From the second edge of a transmit reset every half carries a control sync field and zeros, so
  // that the partner never takes a stale block for data. The first edge may still finish a block.
  int tx_fill_edges = 0;

  always @(posedge tx_clk) begin
    if (tx_rst_n === 1'b0) begin
      tx_fill_edges++;
      if (tx_fill_edges >= 3 && phy_tx_data !== 66'(2'b10))
        fail($sformatf("transmit half %h during the transmit reset is no control fill", phy_tx_data));
    end else begin
      tx_fill_edges = 0;
    end
  end

  // blocks begun before lane_tx_ready is seen low keep the old epoch and may be discarded
  function automatic void mark_transmit_event();
    tx_events++;
    tx_event_marks.push_back(longint'(tx_beats.size()) * BEAT_BITS);
  endfunction

  // waits
  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic wait_rx_ready(input real limit);
    realtime start;
    start = $realtime;
    while (lane_rx_ready !== 1'b1 && $realtime - start < limit)
      @(posedge clk_core);
    if (lane_rx_ready !== 1'b1)
      fail($sformatf("lane_rx_ready not high %.0f ns after the wait began", limit));
    else
      $display("%t lane_rx_ready", $realtime);
  endtask

  task automatic wait_tx_ready(input real limit);
    realtime start;
    start = $realtime;
    while (lane_tx_ready !== 1'b1 && $realtime - start < limit)
      @(posedge clk_core);
    if (lane_tx_ready !== 1'b1)
      fail($sformatf("lane_tx_ready not high %.0f ns after the wait began", limit));
  endtask

  task automatic wait_delivered(input int count, input real limit);
    realtime start;
    start = $realtime;
    while (rx_delivered < count && $realtime - start < limit)
      @(posedge clk_core);
    if (rx_delivered < count)
      fail($sformatf("only %0d blocks delivered, %0d awaited", rx_delivered, count));
  endtask

  task automatic expect_fall(input bit receive);
    int cycles;
    cycles = 0;
    while (cycles <= READY_FALL_CYCLES && (receive ? lane_rx_ready : lane_tx_ready) === 1'b1) begin
      @(posedge clk_core);
      cycles++;
    end
    if ((receive ? lane_rx_ready : lane_tx_ready) === 1'b1)
      fail($sformatf("%s did not fall within %0d cycles of the reset", receive ? "lane_rx_ready" : "lane_tx_ready",
                     READY_FALL_CYCLES));
  endtask

  // the settle must leave fewer than DESKEW_DEPTH blocks unread, or blocks overflow before the reset
  task automatic stop_reading(input real settle);
    read_policy = READ_STOP;
    wait_ns(settle);
    if (rx_outstanding == 0)
      fail("no unread block held when the reset began");
  endtask

  // reset scenarios
  task automatic receive_reset(input int shift);
    real hold;
    stop_reading(25.0);
    hold_rx_ready = 1'b0;
    wait_ns(random_ns(rng_main, 0.0, 3.0));
    rx_rst_n = 1'b0;
    rx_floor_seq = rx_last_seq + rx_requests.size() + rx_outstanding;
    rx_chain = 1'b0;
    expect_fall(1'b1);
    rx_drop_bits = shift;
    hold = random_ns(rng_main, 30.0, 80.0);
    wait_ns(hold);
    write_policy = WRITE_HOLD;
    wait_ns(20.0);
    rx_rst_n = 1'b1;
    rx_release_time = $realtime;
    rx_floor_time = $realtime;
    probe_write = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    write_policy = WRITE_FULL;
    read_policy = READ_FULL;
    wait_rx_ready(LOCK_LIMIT_NS);
    hold_rx_ready = 1'b1;
    wait_delivered(rx_delivered + 40, 2000.0);
  endtask

  task automatic transmit_reset();
    read_policy = READ_KEEP_ONE;
    wait_ns(random_ns(rng_main, 40.0, 60.0));
    hold_tx_ready = 1'b0;
    tx_rst_n = 1'b0;
    mark_transmit_event();
    expect_fall(1'b0);
    wait_ns(random_ns(rng_main, 30.0, 80.0));
    read_policy = READ_STOP;
    wait_ns(12.0);
    tx_rst_n = 1'b1;
    probe_read = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    read_policy = READ_FULL;
    wait_tx_ready(2000.0);
    hold_tx_ready = 1'b1;
    wait_ns(2000.0);
  endtask

  task automatic core_reset();
    stop_reading(25.0);
    wait_ns(random_ns(rng_main, 0.0, 3.0));
    hold_rx_ready = 1'b0;
    hold_tx_ready = 1'b0;
    core_rst_n = 1'b0;
    rx_floor_seq = rx_last_seq + rx_requests.size() + rx_outstanding;
    rx_chain = 1'b0;
    mark_transmit_event();
    wait_ns(random_ns(rng_main, 30.0, 80.0));
    read_policy = READ_FULL;
    core_rst_n = 1'b1;
    wait_rx_ready(2000.0);
    wait_tx_ready(2000.0);
    hold_rx_ready = 1'b1;
    hold_tx_ready = 1'b1;
    wait_delivered(rx_delivered + 40, 2000.0);
  endtask

  task automatic wait_transmit_drained(input real limit);
    realtime start;
    start = $realtime;
    while ((tx_pending() || tx_word != 0) && $realtime - start < limit)
      @(posedge clk_core);
    if (tx_pending() || tx_word != 0)
      fail($sformatf("written transmit blocks not sent %.0f ns after the writer stopped", limit));
  endtask

  // receive reset while the lane still searches for block lock, with the core side already up
  task automatic search_reset();
    wait_ns(random_ns(rng_main, 20.0, 60.0));
    if (lane_rx_ready === 1'b1)
      fail("lane_rx_ready high before the search reset");
    rx_rst_n = 1'b0;
    wait_ns(random_ns(rng_main, 30.0, 80.0));
    rx_rst_n = 1'b1;
    rx_release_time = $realtime;
    rx_floor_time = $realtime;
  endtask

  // the FIFO pointers count twice its depth, so the second core reset comes with the FIFO empty
  // and the sent blocks at 6 modulo 8, a restart from the upper half that the first leaves to chance
  task automatic prepare_idle_transmit();
    write_policy = WRITE_HOLD;
    wait_transmit_drained(3000.0);
    write_budget = (TX_POINTER_RANGE - 2 - tx_checked % TX_POINTER_RANGE + TX_POINTER_RANGE) % TX_POINTER_RANGE;
    write_policy = WRITE_COUNT;
    while (write_budget > 0 || tx_word != 0)
      @(posedge clk_core);
    write_policy = WRITE_HOLD;
    wait_transmit_drained(3000.0);
    $display("%t core reset with the transmit FIFO empty after %0d blocks", $realtime, tx_checked);
  endtask

  // receive faults
  task automatic wait_faults_sent();
    while (rx_faults.size() > 0)
      @(posedge rx_clk);
  endtask

  // the last planned frame costs the lock, and reading stops before lane_rx_ready falls
  task automatic lose_lock(input real stop_delay, input bit block_lock);
    realtime start;
    wait_faults_sent();
    wait_ns(stop_delay);
    read_policy = READ_STOP;
    hold_rx_ready = 1'b0;
    start = $realtime;
    while (lane_rx_ready === 1'b1 && $realtime - start < LOSS_LIMIT_NS)
      @(posedge clk_core);
    if (lane_rx_ready === 1'b1) begin
      fail(block_lock ? "lane_rx_ready still high after 16 invalid sync fields in 64 blocks"
                      : "lane_rx_ready still high after four uncorrectable frames in a row");
      read_policy = READ_FULL;
      return;
    end
    if (rx_requests.size() > 0)
      fail("block request in flight when lane_rx_ready fell");
    rx_floor_seq = rx_fault_last_seq;
    rx_chain = 1'b0;
    if (block_lock)
      rx_release_time = $realtime;
    read_policy = READ_FULL;
    wait_rx_ready(LOCK_LIMIT_NS);
    hold_rx_ready = 1'b1;
    wait_delivered(rx_delivered + 40, 2000.0);
  endtask

  // three uncorrectable frames in a row keep frame lock, the fourth loses it
  task automatic frame_lock_faults();
    // one clean frame first, because error injection may have just hit the frame before
    rx_faults.push_back('{kind: FAULT_NONE, count: 0, judged: 1'b1});
    repeat (3)
      rx_faults.push_back('{kind: FAULT_DOUBLE, count: 0, judged: 1'b1});
    wait_faults_sent();
    wait_ns(500.0);
    repeat (4)
      rx_faults.push_back('{kind: FAULT_DOUBLE, count: 0, judged: 1'b1});
    lose_lock(60.0, 1'b0);
  endtask

  // 15 invalid sync fields within 64 blocks keep block lock, and 16 lose it in the
  // last frame, which is then never judged
  task automatic block_lock_faults();
    rx_faults.push_back('{kind: FAULT_SYNC, count: 8, judged: 1'b1});
    rx_faults.push_back('{kind: FAULT_SYNC, count: 7, judged: 1'b1});
    repeat (5)
      rx_faults.push_back('{kind: FAULT_NONE, count: 0, judged: 1'b1});
    rx_faults.push_back('{kind: FAULT_SYNC, count: 8, judged: 1'b1});
    rx_faults.push_back('{kind: FAULT_SYNC, count: 8, judged: 1'b0});
    lose_lock(0.0, 1'b1);
  endtask

  // overflow scenario
  task automatic overflow();
    int previous;
    read_policy = READ_HOLD_SIX;
    wait_ns(100.0);
    previous = overflow_count;
    rx_outstanding_peak = 0;
    wait_ns(600.0);
    if (overflow_count != previous)
      fail($sformatf("%0d blocks dropped with %0d unread blocks held", overflow_count - previous, DESKEW_DEPTH - 2));
    if (rx_outstanding_peak < DESKEW_DEPTH - 1)
      fail("the top never held the tolerated number of unread blocks");
    read_policy = READ_STOP;
    wait_ns(400.0);
    if (rx_outstanding != DESKEW_DEPTH)
      fail($sformatf("%0d unread blocks reported with reading stopped, FIFO holds %0d", rx_outstanding, DESKEW_DEPTH));
    if (overflow_count == previous)
      fail("no lane_overflow pulse while the FIFO was full");

    // blocks that meet a full FIFO and find room a cycle later
    read_policy = READ_AT_LIMIT;
    wait_ns(800.0);
    read_policy = READ_FULL;
    wait_ns(2000.0);
  endtask

  // end of run
  task automatic final_checks();
    writer_stopped = 1'b1;
    inject_errors = 1'b0;
    wait_ns(1200.0);

    if (rx_delivered < 40)
      fail($sformatf("only %0d blocks delivered", rx_delivered));
    if (rx_last_seq < rx_sent_payload.size() - DELIVERY_SLACK_BLOCKS)
      fail($sformatf("last delivered block %0d lags the line by %0d blocks", rx_last_seq,
                     rx_sent_payload.size() - rx_last_seq));
    if (rx_gaps != overflow_count)
      fail($sformatf("%0d blocks missing from the delivered stream, %0d lane_overflow pulses", rx_gaps, overflow_count));
    if (test_name != "overflow" && overflow_count != 0)
      fail($sformatf("%0d lane_overflow pulses with the top reading", overflow_count));
    if (corrected_count != expect_corrected)
      fail($sformatf("%0d lane_corrected pulses, %0d frames with one correctable symbol", corrected_count,
                     expect_corrected));
    if (uncorrectable_count != expect_uncorrectable)
      fail($sformatf("%0d lane_uncorrectable pulses, %0d uncorrectable frames", uncorrectable_count,
                     expect_uncorrectable));

    if (tx_checked < 40)
      fail($sformatf("only %0d transmit blocks checked", tx_checked));
    foreach (tx_expected[k])
      if (tx_expected[k].epoch >= tx_decode_epoch) begin
        fail($sformatf("%0d written transmit blocks never sent", tx_expected.size() - k));
        break;
      end
    if (tx_word == 0 && tx_credits != TX_DEPTH)
      fail($sformatf("%0d credits held after the transmit FIFO drained", tx_credits));
    if ((test_name == "rx_reset" || test_name == "tx_reset") && probes_done != 1)
      fail("no access was made in the first cycle after the reset");

    $display("receive: %0d blocks sent, %0d delivered, %0d restarts, %0d corrected, %0d uncorrectable, %0d overflow, %0d written pulses while not ready",
             rx_sent_payload.size(), rx_delivered, rx_restarts, corrected_count, uncorrectable_count, overflow_count,
             rx_written_ignored);
    $display("transmit: %0d blocks written, %0d checked, %0d discarded, %0d filler, %0d locks, %0d credits, %0d probes",
             tx_written, tx_checked, tx_dropped, tx_fillers, tx_locks, tx_credit_pulses, probes_done);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    configure();
    fork
      run_clock(clk_core, core_period, core_phase);
      run_clock(rx_clk, rx_period, rx_phase);
      run_clock(tx_clk, tx_period, tx_phase);
    join_none
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog");
        finish_run();
      end
      begin
        wait (error_count >= MAX_ERRORS);
        $display("stopped after %0d errors", error_count);
        finish_run();
      end
    join_none

    rx_line_bits = {random_payload(rng_rx), random_payload(rng_rx), 8'h00};
    rx_line_count = bit_slip;
    fork
      begin
        wait_ns(random_ns(rng_main, 10.0, 30.0));
        core_rst_n = 1'b1;
      end
      begin
        wait_ns(random_ns(rng_main, 10.0, 30.0));
        rx_rst_n = 1'b1;
        rx_release_time = $realtime;
      end
      begin
        wait_ns(random_ns(rng_main, 10.0, 30.0));
        tx_rst_n = 1'b1;
      end
    join

    wait_tx_ready(1000.0);
    if (test_name == "rx_reset")
      search_reset();
    wait_rx_ready(LOCK_LIMIT_NS);
    wait_delivered(40, 2000.0);
    hold_rx_ready = 1'b1;
    hold_tx_ready = 1'b1;

    case (test_name)
      "single", "single_off", "random": begin
        inject_errors = 1'b1;
        wait_ns(6000.0);
        inject_errors = 1'b0;
      end
      "double": begin
        inject_errors = 1'b1;
        wait_ns(6000.0);
        inject_errors = 1'b0;
        frame_lock_faults();
      end
      "overflow": overflow();
      "rx_reset": begin
        receive_reset(0);
        block_lock_faults();
      end
      "slip": begin
        // the write hold of each reset leaves filler blocks, so full rate is checked only up to here
        tx_full_rate = 1'b0;
        for (int trial = 0; trial < RELOCK_TRIALS; trial++)
          receive_reset(1 + random_below(rng_main, BLOCK_BITS - 1));
        wait_ns(4000.0);
      end
      "tx_reset": transmit_reset();
      "core_reset": begin
        core_reset();
        prepare_idle_transmit();
        core_reset();
        write_policy = WRITE_FULL;
        wait_ns(1000.0);
      end
      default: wait_ns(4000.0);
    endcase

    final_checks();
    finish_run();
  end

endmodule
