module tl_egress
  import tl_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int IDLE_RESERVE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_abort,
  output logic        in_credit,

  output logic        room,
  input  logic        locked,
  input  logic [31:0] avail_select,
  output logic [11:0] avail,
  input  logic        charge,
  input  logic [4:0]  charge_hop,
  input  logic [5:0]  charge_words,
  output logic        charge_busy,

  input  logic        link_credit_valid,
  input  logic [10:0] link_credit_hop,
  input  logic [11:0] link_credit_total,

  input  logic        credit_valid,
  input  logic [10:0] credit_hop,
  input  logic [11:0] credit_total,
  output logic        credit_taken,

  output logic        tx_valid,
  output logic        tx_first,
  output logic        tx_ctrl,
  output logic [63:0] tx_data,
  input  logic [1:0]  tx_credit,
  input  logic [1:0]  tx_ready
);

  localparam int AVAIL_WIDTH = 12;
  localparam int POINTER = $clog2(DEPTH);
  localparam logic [63:0] IDLE_WORD = make_header(TYPE_IDLE, 11'd0, 6'd0, 3'd0, 32'd0);

  // partner credits per path: avail is granted minus spent
  logic [PATHS-1:0][AVAIL_WIDTH-1:0] avail_total;
  logic [PATHS-1:0][11:0]            spent_total;

  logic                   link_valid;
  logic [4:0]             link_hop;
  logic [11:0]            link_total;
  logic                   link_applied;
  logic [4:0]             link_applied_hop;
  logic [AVAIL_WIDTH-1:0] link_applied_value;
  logic [AVAIL_WIDTH-1:0] avail_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_valid <= 1'b0;
    else
      link_valid <= link_credit_valid & (link_credit_hop[10:5] == '0);
  end

  always_ff @(posedge clk) begin
    link_hop <= link_credit_hop[4:0];
    link_total <= link_credit_total;
  end

  // avail read for the allocator, one-hot select
  always_comb begin
    logic [AVAIL_WIDTH-1:0] value;
    value = '0;
    for (int h = 0; h < PATHS; h++)
      value = value | ({AVAIL_WIDTH{avail_select[h]}} & avail_total[h]);
    avail = value;
  end

  always_ff @(posedge clk)
    avail_seen <= avail;

  // a charge waits while a link credit of another path takes the spent port
  logic                   pending;
  logic [4:0]             pending_hop;
  logic [5:0]             pending_words;
  logic [AVAIL_WIDTH-1:0] pending_avail;
  logic                   charge_now;
  logic [4:0]             charge_now_hop;
  logic [5:0]             charge_now_words;
  logic [AVAIL_WIDTH-1:0] charge_now_avail;
  logic [AVAIL_WIDTH-1:0] charge_seen;
  logic                   absorbed;
  logic                   apply_charge;

  // the charge hop was the candidate of the previous cycle, so its avail was read then
  assign charge_seen = (link_applied && link_applied_hop == charge_hop) ? link_applied_value : avail_seen;

  assign charge_now = pending | charge;
  assign charge_now_hop = pending ? pending_hop : charge_hop;
  assign charge_now_words = pending ? pending_words : charge_words;
  assign charge_now_avail = pending ? pending_avail : charge_seen - AVAIL_WIDTH'(charge_words);
  assign absorbed = charge_now & link_valid & (link_hop == charge_now_hop);
  assign apply_charge = charge_now & !link_valid;
  assign charge_busy = pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= charge_now & link_valid & !absorbed;
  end

  always_ff @(posedge clk) begin
    if (!pending) begin
      pending_hop <= charge_hop;
      pending_words <= charge_words;
      pending_avail <= charge_now_avail;
    end
  end

  // one spent read port: link credit first, then a charge, then the sync word
  logic [4:0]             sync_hop;
  logic [4:0]             read_hop;
  logic [11:0]            read_spent;
  logic [AVAIL_WIDTH-1:0] link_value;
  logic [AVAIL_WIDTH-1:0] write_avail;
  logic [11:0]            write_spent;
  logic [4:0]             write_hop;
  logic                   write_avail_enable;
  logic                   write_spent_enable;

  always_comb begin
    if (link_valid)
      read_hop = link_hop;
    else if (charge_now)
      read_hop = charge_now_hop;
    else
      read_hop = sync_hop;
  end

  assign read_spent = spent_total[read_hop];

  logic [11:0]            link_less_charge;
  logic [11:0]            link_plain;

  // both differences are formed ahead of the late same-path compare
  assign link_less_charge = link_total - 12'(charge_now_words) - read_spent;
  assign link_plain = link_total - read_spent;
  assign link_value = absorbed ? link_less_charge : link_plain;

  assign write_hop = link_valid ? link_hop : charge_now_hop;
  assign write_avail = link_valid ? link_value : charge_now_avail;
  assign write_spent = read_spent + 12'(charge_now_words);
  assign write_avail_enable = link_valid | apply_charge;
  assign write_spent_enable = absorbed | apply_charge;

  for (genvar h = 0; h < PATHS; h++) begin : g_path
    logic                   avail_clock;
    logic                   spent_clock;
    logic [AVAIL_WIDTH-1:0] avail_value;
    logic [11:0]            spent_value;

    assign avail_total[h] = avail_value;
    assign spent_total[h] = spent_value;

    tl_clock_gate u_avail_gate (
      .clk         (clk),
      .enable      (!rst_n | (write_avail_enable & write_hop == 5'(h))),
      .test_enable (test_enable),
      .gclk        (avail_clock)
    );

    tl_clock_gate u_spent_gate (
      .clk         (clk),
      .enable      (!rst_n | (write_spent_enable & write_hop == 5'(h))),
      .test_enable (test_enable),
      .gclk        (spent_clock)
    );

    always_ff @(posedge avail_clock) begin
      if (!rst_n)
        avail_value <= '0;
      else
        avail_value <= write_avail;
    end

    always_ff @(posedge spent_clock) begin
      if (!rst_n)
        spent_value <= '0;
      else
        spent_value <= write_spent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_applied <= 1'b0;
    else
      link_applied <= link_valid;
  end

  always_ff @(posedge clk) begin
    link_applied_hop <= link_hop;
    link_applied_value <= link_value;
  end

  // word queue
  logic [DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0]       queue_last;
  logic [DEPTH-1:0]       queue_abort;
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER:0]       queue_count;
  logic                   pop;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry_data;
    logic        entry_last;
    logic        entry_abort;

    assign queue_data[k] = entry_data;
    assign queue_last[k] = entry_last;
    assign queue_abort[k] = entry_abort;

    tl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & write_pointer == POINTER'(k)),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= in_data;
      entry_last <= in_last;
      entry_abort <= in_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      queue_count <= queue_count + (POINTER+1)'(in_valid) - (POINTER+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_credit <= 1'b0;
    else
      in_credit <= pop;
  end

  // the next four entries, in order from the head
  logic [3:0]  held;
  logic [3:0]  word_ok;
  logic [3:0]  window_last;
  logic [3:0]  window_abort;
  logic [4:1]  packet_ready;
  logic        head_doomed;
  logic [63:0] head_data;

  assign head_data = queue_data[read_pointer];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [POINTER-1:0] entry;
      entry = read_pointer + POINTER'(k);
      held[k] = (k < DEPTH) && (queue_count > (POINTER+1)'(k));
      window_last[k] = queue_last[entry];
      window_abort[k] = queue_abort[entry];
      word_ok[k] = held[k] & !window_abort[k];
    end
  end

  // packet_ready[r]: the packet at the head fills the next r slots, or ends within them
  always_comb begin
    for (int r = 1; r <= 4; r++) begin
      logic run;
      logic ends;
      run = 1'b1;
      ends = 1'b0;
      for (int k = 0; k < r; k++) begin
        run = run & word_ok[k];
        ends = ends | (run & window_last[k]);
      end
      packet_ready[r] = run | ends;
    end
  end

  // an abort marker queued behind the head packet's words dooms that packet
  always_comb begin
    logic run;
    run = 1'b1;
    head_doomed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      head_doomed = head_doomed | (run & held[k] & window_abort[k]);
      run = run & word_ok[k] & !window_last[k];
    end
  end

  // lane credits
  logic [1:0][2:0] lane_credit;
  logic            lanes_up;
  logic            start;

  assign lanes_up = tx_ready[0] & tx_ready[1];
  assign room = lanes_up;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!rst_n || !tx_ready[l])
        lane_credit[l] <= '0;
      else
        lane_credit[l] <= lane_credit[l] + 3'(tx_credit[l]) - 3'(start);
    end
  end

  // block state
  logic                              in_block;
  logic [1:0]                        slot;
  logic                              block_ctrl;
  logic                              block_align;
  logic                              in_packet;
  logic                              discard;
  logic [$clog2(ALIGN_INTERVAL)-1:0] block_count;
  logic [7:0]                        align_sequence;
  logic                              sync_due;
  logic [10:0]                       packet_hop;

  logic       align_due;
  logic       sync_point;
  logic       credit_held;
  logic       reserve_spare;
  logic       queue_empty;
  logic       sync_ready;
  logic       abort_ready;
  logic       data_start;
  logic       active;
  logic [1:0] current_slot;
  logic       current_ctrl;
  logic       current_align;
  logic [2:0] remaining;

  assign align_due = block_count == '0;
  assign sync_point = (int'(block_count) % SYNC_INTERVAL) == 0;
  assign credit_held = lanes_up & (lane_credit[0] != '0) & (lane_credit[1] != '0);
  assign reserve_spare = (lane_credit[0] > 3'(IDLE_RESERVE)) & (lane_credit[1] > 3'(IDLE_RESERVE));

  // spent equals the words sent while no granted packet is on its way, and the sync word
  // takes the spent port only in a cycle without a link credit
  assign queue_empty = (queue_count == '0) & !in_valid & !locked & !in_packet & !discard & !charge_now;
  assign sync_ready = sync_due & queue_empty & !link_valid;
  assign abort_ready = in_packet & held[0] & window_abort[0];
  assign data_start = packet_ready[4] & !discard & !(head_doomed & !in_packet);

  assign start = !in_block & credit_held
               & (align_due | data_start | credit_valid | sync_ready | abort_ready | reserve_spare);
  assign active = in_block | start;
  assign current_slot = in_block ? slot : 2'd0;
  assign current_ctrl = in_block ? block_ctrl : (align_due | !data_start);
  assign current_align = in_block ? block_align : align_due;
  assign remaining = 3'd4 - 3'(current_slot);

  // word selection
  typedef enum logic [2:0] {
    PICK_IDLE,
    PICK_QUEUE,
    PICK_CREDIT,
    PICK_SYNC,
    PICK_ALIGN,
    PICK_ABORT
  } pick_t;

  pick_t pick;
  logic  drop;

  always_comb begin
    pick = PICK_IDLE;
    if (active) begin
      if (!current_ctrl) begin
        if (in_packet)
          pick = PICK_QUEUE;
        else if (credit_valid)
          pick = PICK_CREDIT;
        else if (packet_ready[remaining] && !head_doomed)
          pick = PICK_QUEUE;
        else if (sync_ready)
          pick = PICK_SYNC;
      end else begin
        if (current_align && current_slot == 2'd0)
          pick = PICK_ALIGN;
        else if (credit_valid)
          pick = PICK_CREDIT;
        else if (!current_align && abort_ready)
          pick = PICK_ABORT;
        else if (!current_align && sync_ready)
          pick = PICK_SYNC;
      end
    end
  end

  assign credit_taken = pick == PICK_CREDIT;

  // words of a packet that can never be sent are dropped outside data slots
  always_comb begin
    drop = 1'b0;
    if (!(active && !current_ctrl) && pick != PICK_ABORT && held[0]) begin
      if (discard)
        drop = 1'b1;
      else if (in_packet)
        drop = head_doomed & !window_abort[0];
      else
        drop = window_abort[0] | head_doomed;
    end
  end

  assign pop = (pick == PICK_QUEUE) | (pick == PICK_ABORT) | drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      slot <= '0;
      in_packet <= 1'b0;
      discard <= 1'b0;
      block_count <= '0;
      align_sequence <= '0;
      sync_due <= 1'b0;
      sync_hop <= '0;
    end else begin
      if (start) begin
        in_block <= 1'b1;
        slot <= 2'd1;
        block_ctrl <= current_ctrl;
        block_align <= align_due;
      end else if (in_block) begin
        slot <= slot + 2'd1;
        if (slot == 2'd3)
          in_block <= 1'b0;
      end

      if (!lanes_up)
        block_count <= '0;
      else if (start)
        block_count <= block_count + 1'b1;

      if (start && align_due)
        align_sequence <= align_sequence + 8'd1;

      if (start && sync_point)
        sync_due <= 1'b1;
      else if (pick == PICK_SYNC)
        sync_due <= 1'b0;

      if (pick == PICK_SYNC)
        sync_hop <= sync_hop + 5'd1;

      // a lane restart drops the rest of the packet, which the partner loses anyway
      if (pick == PICK_QUEUE)
        in_packet <= !window_last[0];
      else if (pick == PICK_ABORT)
        in_packet <= 1'b0;
      else if (!active && !lanes_up && in_packet) begin
        in_packet <= 1'b0;
        discard <= 1'b1;
      end

      if (drop) begin
        if (discard)
          discard <= !(window_last[0] | window_abort[0]);
        else if (!in_packet && !window_abort[0])
          discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (pick == PICK_QUEUE && !in_packet)
      packet_hop <= word_hop(head_data);

  // lane outputs, bits 31:0 to the even lane
  always_ff @(posedge clk) begin
    if (!rst_n)
      tx_valid <= 1'b0;
    else
      tx_valid <= active;
  end

  always_ff @(posedge clk) begin
    tx_first <= current_slot == 2'd0;
    tx_ctrl <= current_ctrl;
    case (pick)
      PICK_QUEUE: tx_data <= head_data;
      PICK_CREDIT: tx_data <= make_header(TYPE_CREDIT, credit_hop, 6'd0, 3'd0, {20'd0, credit_total});
      PICK_SYNC: tx_data <= make_header(TYPE_SYNC, {6'd0, sync_hop}, 6'd0, 3'd0, {20'd0, read_spent});
      PICK_ALIGN: tx_data <= make_header(TYPE_ALIGN, 11'd0, 6'd0, 3'd0, {24'd0, align_sequence});
      PICK_ABORT: tx_data <= make_header(TYPE_ABORT, packet_hop, 6'd0, 3'd0, 32'd0);
      default: tx_data <= IDLE_WORD;
    endcase
  end

endmodule
