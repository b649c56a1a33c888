module tl_lane_align
  import tl_pkg::*;
#(
  parameter int LATENCY = RX_READ_LATENCY
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        lane_rx_ready_low,
  input  logic        lane_overflow_low,
  input  logic        core_rx_written_low,
  output logic        core_rx_read_low,
  input  logic        core_rx_valid_low,
  input  logic        core_rx_first_low,
  input  logic        core_rx_ctrl_low,
  input  logic [31:0] core_rx_data_low,

  input  logic        lane_rx_ready_high,
  input  logic        lane_overflow_high,
  input  logic        core_rx_written_high,
  output logic        core_rx_read_high,
  input  logic        core_rx_valid_high,
  input  logic        core_rx_first_high,
  input  logic        core_rx_ctrl_high,
  input  logic [31:0] core_rx_data_high,

  output logic        out_valid,
  output logic        out_ctrl,
  output logic [31:0] out_low,
  output logic [31:0] out_high,
  output logic        out_break,
  output logic        aligned
);

  localparam int HISTORY = DESKEW_DEPTH + 4;
  localparam int SKEW_LIMIT = DESKEW_DEPTH + 4;

  typedef enum logic [1:0] {
    ALIGN_SEARCH,
    ALIGN_ADJUST,
    ALIGN_LOCK
  } align_state_t;

  align_state_t state;
  logic         confirmed;

  // lane inputs, registered

  logic        ready_q [2];
  logic        overflow_q [2];
  logic        written_q [2];
  logic        valid_q [2];
  logic        first_q [2];
  logic        ctrl_q [2];
  logic [31:0] data_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        ready_q[i] <= 1'b0;
        overflow_q[i] <= 1'b0;
        written_q[i] <= 1'b0;
        valid_q[i] <= 1'b0;
      end
    end else begin
      ready_q[0] <= lane_rx_ready_low;
      ready_q[1] <= lane_rx_ready_high;
      overflow_q[0] <= lane_overflow_low;
      overflow_q[1] <= lane_overflow_high;
      written_q[0] <= core_rx_written_low;
      written_q[1] <= core_rx_written_high;
      valid_q[0] <= core_rx_valid_low;
      valid_q[1] <= core_rx_valid_high;
    end
  end

  always_ff @(posedge clk) begin
    first_q[0] <= core_rx_first_low;
    first_q[1] <= core_rx_first_high;
    ctrl_q[0] <= core_rx_ctrl_low;
    ctrl_q[1] <= core_rx_ctrl_high;
    data_q[0] <= core_rx_data_low;
    data_q[1] <= core_rx_data_high;
  end

  // block requests

  logic [3:0] available [2];
  logic [1:0] gap [2];
  logic       read_q [2];
  logic [5:0] requested [2];
  logic       can_read [2];
  logic       read_now [2];
  logic [5:0] offset;
  logic [5:0] excess;

  assign excess = requested[0] - requested[1] - offset;

  always_comb begin
    for (int i = 0; i < 2; i++)
      can_read[i] = ready_q[i] && available[i] != 4'd0 && gap[i] == 2'd3;
    read_now[0] = 1'b0;
    read_now[1] = 1'b0;
    case (state)
      ALIGN_SEARCH: begin
        read_now[0] = can_read[0];
        read_now[1] = can_read[1];
      end
      ALIGN_ADJUST: begin
        if (excess != 6'd0) begin
          read_now[0] = excess[5] && can_read[0];
          read_now[1] = !excess[5] && can_read[1];
        end
      end
      default: begin
        read_now[0] = can_read[0] && can_read[1];
        read_now[1] = can_read[0] && can_read[1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        available[i] <= 4'd0;
        gap[i] <= 2'd3;
        read_q[i] <= 1'b0;
        requested[i] <= 6'd0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        read_q[i] <= read_now[i];
        if (!ready_q[i])
          available[i] <= 4'd0;
        else
          available[i] <= available[i] + 4'(written_q[i]) - 4'(read_now[i]);
        if (read_now[i])
          gap[i] <= 2'd0;
        else if (gap[i] != 2'd3)
          gap[i] <= gap[i] + 2'd1;
        if (read_now[i])
          requested[i] <= requested[i] + 6'd1;
      end
    end
  end

  assign core_rx_read_low = read_q[0];
  assign core_rx_read_high = read_q[1];

  // block arrivals at the fixed read latency: word 0 is in the input registers when the line's last bit is set

  logic [LATENCY:0] arrival_line [2];
  logic [LATENCY:0] pass_line;
  logic             arrival [2];
  logic             arrival_pass;
  logic [5:0]       arrived [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_line[0] <= '0;
      arrival_line[1] <= '0;
      pass_line <= '0;
      arrived[0] <= 6'd0;
      arrived[1] <= 6'd0;
    end else begin
      arrival_line[0] <= {arrival_line[0][LATENCY-1:0], read_q[0]};
      arrival_line[1] <= {arrival_line[1][LATENCY-1:0], read_q[1]};
      pass_line <= {pass_line[LATENCY-1:0], read_q[0] && read_q[1] && state == ALIGN_LOCK};
      for (int i = 0; i < 2; i++)
        if (arrival[i])
          arrived[i] <= arrived[i] + 6'd1;
    end
  end

  assign arrival[0] = arrival_line[0][LATENCY];
  assign arrival[1] = arrival_line[1][LATENCY];
  assign arrival_pass = pass_line[LATENCY] && arrival[0] && arrival[1];

  // align word halves: the low lane carries the type, the high lane the marker and the sequence, and the
  // hec covers both. Only a marked high half is compared, because idle words and fill blocks have a zero
  // high half and a credit word's can share an align half's check value.

  localparam logic [7:0] ALIGN_MARKER = 8'ha5;

  // check values are registered beside data_q from the lane outputs, which keeps the hec trees
  // off the path through out_valid to the path table and the credit RAM
  logic       low_align;
  logic       high_marked;
  logic [7:0] low_target;
  logic [7:0] high_check;
  logic       align_good;

  always_ff @(posedge clk) begin
    logic       next_align;
    logic       next_marked;
    logic [7:0] next_target;
    logic [7:0] next_check;
    next_align = core_rx_ctrl_low && core_rx_data_low[11:8] == TYPE_ALIGN;
    next_marked = core_rx_ctrl_high && core_rx_data_high[31:24] == ALIGN_MARKER;
    next_target = core_rx_data_low[7:0] ^ hec({32'd0, core_rx_data_low});
    next_check = hec({core_rx_data_high, 32'd0});
    low_align <= next_align;
    high_marked <= next_marked;
    low_target <= next_target;
    high_check <= next_check;
    align_good <= next_align && next_marked && next_check == next_target;
  end

  // lockstep check on word 0 of every block pair

  logic pair_good;
  logic check_fail;
  logic lane_fault;

  assign pair_good = valid_q[0] && valid_q[1] && first_q[0] && first_q[1] && ctrl_q[0] == ctrl_q[1]
                     && (!low_align || align_good);
  assign check_fail = state == ALIGN_LOCK && arrival_pass && !pair_good;
  assign lane_fault = !ready_q[0] || !ready_q[1] || overflow_q[0] || overflow_q[1];

  // search stage: check values of the blocks just arrived

  logic       e_arrival [2];
  logic       e_align;
  logic       e_marked;
  logic [7:0] e_target;
  logic [7:0] e_check;
  logic [5:0] e_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_arrival[0] <= 1'b0;
      e_arrival[1] <= 1'b0;
    end else begin
      e_arrival[0] <= arrival[0];
      e_arrival[1] <= arrival[1];
    end
  end

  always_ff @(posedge clk) begin
    e_align <= low_align;
    e_marked <= high_marked;
    e_target <= low_target;
    e_check <= high_check;
    e_index[0] <= arrived[0];
    e_index[1] <= arrived[1];
  end

  // the low lane's align block against recent marked high blocks, and the reverse

  logic [7:0] history_check [HISTORY];
  logic       history_marked [HISTORY];
  logic       memory_valid;
  logic [7:0] memory_target;
  logic [5:0] memory_index;
  logic [4:0] memory_age;

  logic       memory_live;
  logic       search_low;
  logic       search_high;
  logic       match_found;
  logic [4:0] match_add;
  logic [5:0] match_base;

  assign search_low = state == ALIGN_SEARCH && e_arrival[0] && e_align;
  assign search_high = state == ALIGN_SEARCH && e_arrival[1];
  assign memory_live = memory_valid && memory_age < 5'(HISTORY);

  always_comb begin
    match_found = 1'b0;
    match_add = 5'd0;
    match_base = e_index[0] - e_index[1];
    if (search_low) begin
      for (int j = HISTORY - 1; j >= 0; j--) begin
        if (history_marked[j] && history_check[j] == e_target) begin
          match_found = 1'b1;
          match_add = 5'(j + 1);
        end
      end
      if (search_high && e_marked && e_check == e_target) begin
        match_found = 1'b1;
        match_add = 5'd0;
      end
    end
    if (!match_found && search_high && memory_live && e_marked && e_check == memory_target) begin
      match_found = 1'b1;
      match_base = memory_index - e_index[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != ALIGN_SEARCH) begin
      for (int j = 0; j < HISTORY; j++)
        history_marked[j] <= 1'b0;
      memory_valid <= 1'b0;
    end else begin
      if (search_high) begin
        history_marked[0] <= e_marked;
        for (int j = 1; j < HISTORY; j++)
          history_marked[j] <= history_marked[j - 1];
      end
      if (search_low)
        memory_valid <= 1'b1;
    end
  end

  logic history_clock;

  tl_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (e_arrival[1]),
    .test_enable (test_enable),
    .gclk        (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history_check[0] <= e_check;
    for (int j = 1; j < HISTORY; j++)
      history_check[j] <= history_check[j - 1];
  end

  always_ff @(posedge clk) begin
    if (search_low) begin
      memory_target <= e_target;
      memory_index <= e_index[0];
      memory_age <= 5'd0;
    end else if (search_high && memory_age != 5'd31) begin
      memory_age <= memory_age + 5'd1;
    end
  end

  // the match is registered before the offset is formed, to keep the search off the state logic

  logic       found;
  logic [5:0] found_base;
  logic [4:0] found_add;

  always_ff @(posedge clk) begin
    if (!rst_n)
      found <= 1'b0;
    else
      found <= match_found;
  end

  always_ff @(posedge clk) begin
    found_base <= match_base;
    found_add <= match_add;
  end

  // state

  logic excess_large;
  logic lock_lost;

  assign excess_large = excess[5] ? (6'd0 - excess) > 6'(SKEW_LIMIT) : excess > 6'(SKEW_LIMIT);
  assign lock_lost = state == ALIGN_LOCK && (lane_fault || check_fail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALIGN_SEARCH;
      confirmed <= 1'b0;
    end else begin
      case (state)
        ALIGN_SEARCH: begin
          if (found && !lane_fault)
            state <= ALIGN_ADJUST;
        end
        ALIGN_ADJUST: begin
          if (lane_fault || excess_large)
            state <= ALIGN_SEARCH;
          else if (excess == 6'd0)
            state <= ALIGN_LOCK;
        end
        default: begin
          if (lock_lost) begin
            state <= ALIGN_SEARCH;
            confirmed <= 1'b0;
          end else if (arrival_pass && align_good) begin
            confirmed <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ALIGN_SEARCH && found)
      offset <= found_base + 6'(found_add);
  end

  assign aligned = confirmed;

  // words out, registered by tl_destripe

  logic [1:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n)
      window <= 2'd0;
    else if (arrival_pass)
      window <= 2'd3;
    else if (window != 2'd0)
      window <= window - 2'd1;
  end

  // word 0 of the confirming align block pair is passed too, since tl_route resumes from its position
  assign out_valid = valid_q[0] && valid_q[1] && (arrival_pass || window != 2'd0)
                     && state == ALIGN_LOCK && (confirmed || (arrival_pass && align_good)) && !check_fail && !lane_fault;
  assign out_ctrl = ctrl_q[0];
  assign out_low = data_q[0];
  assign out_high = data_q[1];
  assign out_break = lock_lost && confirmed;

endmodule
