module tl_egress
  import tl_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_abort,
  output logic        in_ready,

  output logic        room,
  input  logic [4:0]  avail_hop,
  output logic [9:0]  avail_granted,
  output logic [9:0]  avail_spent,
  input  logic        charge,
  input  logic [4:0]  charge_hop,
  input  logic [5:0]  charge_words,

  input  logic        link_credit_valid,
  input  logic [10:0] link_credit_hop,
  input  logic [11:0] link_credit_total,

  input  logic        credit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] credit_hop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] credit_total,
  output logic        credit_taken,

  output logic        tx_valid,
  output logic        tx_first,
  output logic        tx_ctrl,
  output logic [63:0] tx_data,
  input  logic [1:0]  tx_credit,
  input  logic [1:0]  tx_ready,
  input  logic        link_aligned,
  input  logic        partner_synced
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int AVAIL_WIDTH = 10;

  // clearing sweep of the path credits after reset
  logic       sweeping;
  logic [4:0] sweep_hop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_hop <= '0;
    end else if (sweeping) begin
      sweep_hop <= sweep_hop + 5'd1;
      if (sweep_hop == 5'd31)
        sweeping <= 1'b0;
    end
  end

  // Partner credits per path: the low ten bits of the partner's granted total and the spent total
  // (12 bits). A path never holds more than 256 credits, so avail, granted less spent, is exact in ten
  // bits signed. Each register has one writer and a clock gate of its own: a partner's credit word
  // writes granted and a charge writes spent, so both are written in the same cycle, to any paths.
  logic [PATHS-1:0][AVAIL_WIDTH-1:0] granted_total;
  logic [PATHS-1:0][11:0]            spent_total;
  logic                              link_valid;
  logic [4:0]                        link_hop;
  logic [4:0]                        turn_hop;
  logic [4:0]                        sync_hop;
  logic                              abort_sync;
  logic [4:0]                        abort_hop;
  logic [AVAIL_WIDTH-1:0]            read_granted;
  logic [11:0]                       read_spent_total;
  logic [11:0]                       spent_seen;
  logic [11:0]                       write_spent;
  logic [11:0]                       read_spent;

  // The partner's credit word is registered here first, because tl_route sits at the port's
  // receive side, far from the path registers. It is written one cycle after tl_route shows it.
  logic        link_registered;
  logic [4:0]  link_registered_hop;
  logic [11:0] link_registered_total;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_registered <= 1'b0;
    else
      link_registered <= link_credit_valid & (link_credit_hop[10:5] == '0);
  end

  always_ff @(posedge clk) begin
    link_registered_hop <= link_credit_hop[4:0];
    link_registered_total <= link_credit_total;
  end

  assign link_valid = link_registered & !sweeping;
  assign link_hop = link_registered_hop;

  // The allocator reads a path's granted and spent totals through avail_hop. A grant charges the path in the next cycle,
  // spent plus the packet's words, from the spent total read at the grant and registered; when the
  // charge of that cycle was written to the path read, its new total is registered instead.
  assign read_granted = granted_total[avail_hop];
  assign read_spent_total = spent_total[avail_hop];
  assign avail_granted = read_granted;
  assign avail_spent = read_spent_total[AVAIL_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (charge && charge_hop == avail_hop)
      spent_seen <= write_spent;
    else
      spent_seen <= read_spent_total;
  end

  assign write_spent = spent_seen + 12'(charge_words);

  // an abort leaves the packet's unsent words charged until a sync returns them, so the path
  // of an abort marker gets a sync of its own at the next free slot, ahead of the turn
  assign sync_hop = abort_sync ? abort_hop : turn_hop;

  // a sync reads its path's spent total through a read port of its own, so that it never holds
  // the allocator off the port output
  assign read_spent = spent_total[sync_hop];

  for (genvar h = 0; h < PATHS; h++) begin : g_path
    logic                   granted_clock;
    logic                   spent_clock;
    logic [AVAIL_WIDTH-1:0] granted_value;
    logic [11:0]            spent_value;

    assign granted_total[h] = granted_value;
    assign spent_total[h] = spent_value;

    tl_clock_gate u_granted_gate (
      .clk         (clk),
      .enable      (sweeping ? sweep_hop == 5'(h) : link_valid & (link_hop == 5'(h))),
      .test_enable (test_enable),
      .gclk        (granted_clock)
    );

    tl_clock_gate u_spent_gate (
      .clk         (clk),
      .enable      (sweeping ? sweep_hop == 5'(h) : charge & (charge_hop == 5'(h))),
      .test_enable (test_enable),
      .gclk        (spent_clock)
    );

    always_ff @(posedge granted_clock)
      granted_value <= sweeping ? '0 : link_registered_total[AVAIL_WIDTH-1:0];

    always_ff @(posedge spent_clock)
      spent_value <= sweeping ? '0 : write_spent;
  end
  // word queue, each word tagged with the path whose spent total holds it
  logic [DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0]       queue_last;
  logic [DEPTH-1:0]       queue_abort;
  logic [DEPTH-1:0]       queue_counted;
  logic [DEPTH-1:0][4:0]  queue_hop;
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER:0]       queue_count;
  logic [5:0]             incoming;
  logic                   counted;
  logic                   pop;

  assign in_ready = queue_count != (POINTER+1)'(DEPTH);
  assign counted = (charge | (incoming != '0)) & !in_abort;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry_data;
    logic        entry_last;
    logic        entry_abort;
    logic        entry_counted;
    logic [4:0]  entry_hop;

    assign queue_data[k] = entry_data;
    assign queue_last[k] = entry_last;
    assign queue_abort[k] = entry_abort;
    assign queue_counted[k] = entry_counted;
    assign queue_hop[k] = entry_hop;

    tl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & (write_pointer == POINTER'(k))),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= in_data;
      entry_last <= in_last;
      entry_abort <= in_abort;
      entry_counted <= counted;
      entry_hop <= charge_hop;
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

  // charged words of the granted packet still to come through the crossbar; an abort
  // marker stands for all of them
  always_ff @(posedge clk) begin
    if (!rst_n)
      incoming <= '0;
    else if (in_valid && in_abort)
      incoming <= '0;
    else if (charge)
      incoming <= charge_words - 6'(in_valid);
    else if (in_valid && incoming != '0)
      incoming <= incoming - 6'd1;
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

  // words of the sync path charged but not yet gone from the queue
  logic [5:0]  flight;
  logic [11:0] sync_total;

  always_comb begin
    flight = (incoming != '0 && charge_hop == sync_hop) ? incoming : 6'd0;
    for (int k = 0; k < DEPTH; k++) begin
      logic [POINTER-1:0] offset;
      offset = POINTER'(k) - read_pointer;
      if ((POINTER+1)'(offset) < queue_count && queue_counted[k] && queue_hop[k] == sync_hop)
        flight = flight + 6'd1;
    end
  end

  assign sync_total = read_spent - 12'(flight);

  // credit word taken from tl_credit into a buffer, so that taken depends on registers only;
  // with the buffer empty the word is also sent straight from tl_credit's registers
  logic        buffer_valid;
  logic [4:0]  buffer_hop;
  logic [11:0] buffer_total;
  logic        credit_ready;
  logic        credit_sent;

  assign credit_taken = credit_valid & !buffer_valid;
  assign credit_ready = credit_valid | buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_valid <= 1'b0;
    else
      buffer_valid <= credit_ready & !credit_sent;
  end

  always_ff @(posedge clk) begin
    if (credit_taken) begin
      buffer_hop <= credit_hop[4:0];
      buffer_total <= credit_total;
    end
  end

  // lane credits
  logic [1:0][2:0] lane_credit;
  logic            lanes_up;
  logic            start;

  // no new packet and no credit sync while the port's receive side is unaligned, because the
  // link relocks for up to 30 us after a lane restart and words sent meanwhile are lost
  assign lanes_up = tx_ready[0] & tx_ready[1];
  assign room = lanes_up & link_aligned & !sweeping;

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
  logic                              announced;
  logic [10:0]                       packet_hop;
  logic [5:0]                        position;

  logic       align_due;
  logic       sync_point;
  logic       credit_held;
  logic       sync_cause;
  logic       in_packet_next;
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

  // A sync goes between packets. It is not sent in the cycle of a charge, in which the words still to
  // come may be the packet's before it.
  assign sync_cause = sync_due | abort_sync | (partner_synced & !announced);
  assign sync_ready = sync_cause & link_aligned & !in_packet & !charge & !sweeping;
  assign abort_ready = in_packet & held[0] & window_abort[0];
  assign data_start = packet_ready[4] & !discard & !(head_doomed & !in_packet) & announced & !abort_sync;

  // a block starts on every pair of lane credits, idle or not. The credit loop through the
  // partition takes about three of its four blocks, so a spare credit would let the earlier lane
  // of a pair run empty and send its zero fill while the other lane sends a block.
  assign start = !in_block & credit_held;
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
        else if (credit_ready)
          pick = PICK_CREDIT;
        else if (sync_ready)
          pick = PICK_SYNC;
        else if (packet_ready[remaining] && !head_doomed && !abort_sync)
          pick = PICK_QUEUE;
      end else begin
        if (current_align && current_slot == 2'd0)
          pick = PICK_ALIGN;
        else if (credit_ready)
          pick = PICK_CREDIT;
        else if (!current_align && abort_ready)
          pick = PICK_ABORT;
        else if (!current_align && sync_ready)
          pick = PICK_SYNC;
      end
    end
  end

  assign credit_sent = pick == PICK_CREDIT;

  always_comb begin
    in_packet_next = in_packet;
    if (pick == PICK_QUEUE)
      in_packet_next = !window_last[0];
    else if (pick == PICK_ABORT || (!active && !lanes_up))
      in_packet_next = 1'b0;
  end

  // After a core reset no data block pair leaves until a sync has gone out in a control block pair
  // after one came in, and that sync is sent at once rather than at the next turn. The partner was
  // aligned when it sent its sync, so it takes ours as its packet boundary before our first packet.
  always_ff @(posedge clk) begin
    if (!rst_n)
      announced <= 1'b0;
    else if (pick == PICK_SYNC && current_ctrl && partner_synced)
      announced <= 1'b1;
  end

  // words of a packet that can never be sent are dropped outside data slots. One abort sync waits
  // at a time: no packet starts and no further abort marker leaves the queue until it has gone,
  // because a second abort would take over its HopID.
  always_comb begin
    drop = 1'b0;
    if (!(active && !current_ctrl) && pick != PICK_ABORT && held[0] && !(window_abort[0] && abort_sync)) begin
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
      turn_hop <= '0;
      abort_sync <= 1'b0;
    end else begin
      if (start) begin
        in_block <= 1'b1;
        slot <= 2'd1;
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
      else if (pick == PICK_SYNC && !abort_sync)
        sync_due <= 1'b0;

      if (pick == PICK_SYNC && !abort_sync)
        turn_hop <= turn_hop + 5'd1;

      if (pop && held[0] && window_abort[0])
        abort_sync <= 1'b1;
      else if (pick == PICK_SYNC)
        abort_sync <= 1'b0;

      // a lane restart drops the rest of the packet, which the partner loses anyway
      in_packet <= in_packet_next;
      if (!active && !lanes_up && in_packet)
        discard <= 1'b1;

      if (drop) begin
        if (discard)
          discard <= !(window_last[0] | window_abort[0]);
        else if (!in_packet && !window_abort[0])
          discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_ctrl <= current_ctrl;
      block_align <= align_due;
    end
  end

  always_ff @(posedge clk)
    if (pick == PICK_QUEUE && !in_packet)
      packet_hop <= word_hop(head_data);

  // the align word's position is one more than the words of the packet in progress still to come,
  // so that 1 marks a packet boundary and 0 stays the value of a sender that gives none
  always_ff @(posedge clk) begin
    if (!rst_n)
      position <= 6'd1;
    else if (pick == PICK_QUEUE)
      position <= window_last[0] ? 6'd1 : (in_packet ? position - 6'd1 : word_length(head_data) + 6'd1);
    else if (pick == PICK_ABORT || discard)
      position <= 6'd1;
  end

  always_ff @(posedge clk)
    if (pop && held[0] && window_abort[0])
      abort_hop <= queue_hop[read_pointer];

  // control words share one check code generator
  localparam logic [7:0] ALIGN_MARKER = 8'ha5;

  logic [3:0]  control_type;
  logic [10:0] control_hop;
  logic [7:0]  control_marker;
  logic [5:0]  control_position;
  logic [11:0] control_total;
  logic [63:0] control_word;

  always_comb begin
    control_type = TYPE_IDLE;
    control_hop = '0;
    control_marker = '0;
    control_position = '0;
    control_total = '0;
    case (pick)
      PICK_CREDIT: begin
        control_type = TYPE_CREDIT;
        control_hop = {6'd0, buffer_valid ? buffer_hop : credit_hop[4:0]};
        control_total = buffer_valid ? buffer_total : credit_total;
      end
      PICK_SYNC: begin
        control_type = TYPE_SYNC;
        control_hop = {6'd0, sync_hop};
        control_total = sync_total;
      end
      PICK_ALIGN: begin
        control_type = TYPE_ALIGN;
        control_marker = ALIGN_MARKER;
        control_position = position;
        control_total = {4'd0, align_sequence};
      end
      PICK_ABORT: begin
        control_type = TYPE_ABORT;
        control_hop = packet_hop;
      end
      default: ;
    endcase
  end

  // the position takes bits 45:40 of an align word, whose total field holds only the sequence
  assign control_word = make_header(control_type, control_hop, 6'd0, 3'd0,
                                    {control_marker, 12'd0, control_total} | {18'd0, control_position, 8'd0});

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
    tx_data <= (pick == PICK_QUEUE) ? head_data : control_word;
  end

endmodule
