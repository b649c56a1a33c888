module tl_adapter_in
  import tl_pkg::*;
#(
  parameter logic [2:0] INDEX = 3'd4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,

  input  logic        ad_valid,
  input  logic [63:0] ad_data,
  output logic        ad_credit,
  input  logic        ad_src_ready,
  output logic        ad_dst_ready,
  output logic        up,

  output logic        src_req_valid,
  output logic [2:0]  src_req_output,
  output logic [10:0] src_req_hop,
  output logic [5:0]  src_req_words,
  output logic        src_next_valid,
  output logic [2:0]  src_next_output,
  output logic [4:0]  src_next_hop,
  output logic        src_next_high,
  output logic [5:0]  src_next_words,
  input  logic        src_grant,

  output logic        src_valid,
  output logic [63:0] src_data,
  output logic        src_last,
  output logic        src_abort,
  input  logic        src_ready
);

  localparam int DEPTH = ADAPTER_FIFO_DEPTH;
  localparam int POINTER = $clog2(DEPTH);

  // stream state
  logic source_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_ready <= 1'b0;
      ad_dst_ready <= 1'b0;
    end else begin
      source_ready <= ad_src_ready;
      ad_dst_ready <= enable;
    end
  end

  assign up = source_ready & ad_dst_ready;

  // receive fifo; its entries are the input registers. The write position is kept one-hot, so that
  // ad_valid, which comes late from its port, meets only one gate before the entry clock gates
  logic [DEPTH-1:0][63:0] fifo;
  logic [DEPTH-1:0]       write_select;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER:0]       count;
  logic                   push;
  logic                   pop;
  logic [63:0]            head;
  logic                   head_valid;

  assign push = ad_valid & up;
  assign head = fifo[read_pointer];
  assign head_valid = count != '0;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry_data;

    assign fifo[k] = entry_data;

    tl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & write_select[k]),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry_data <= ad_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  // the head packet streams once granted and the requests hold the packets after it, in order. The
  // second request is loaded only behind a lone header, the one case in which this input can be
  // granted in consecutive cycles, and both are cleared by a grant while the head still streams
  logic        streaming;
  logic        queued;
  logic        aborting;
  logic        payload;
  logic        active;
  logic        grant_next;
  logic        head_end;
  logic [5:0]  remaining;
  logic [6:0]  look_offset;
  logic        look_present;
  logic [63:0] look;
  logic        look_ok;
  logic        load_request;
  logic        drop;
  logic        moved;
  logic        starved;
  logic        draining;
  logic        head_granted;
  logic        load_first;
  logic        load_second;
  logic [5:0]  after_length;
  logic        request_high;
  logic [4:0]  request_hop;
  logic [10:0] look_hop;

  assign active = streaming | src_grant;
  assign grant_next = src_grant & streaming;
  assign head_granted = src_grant & !streaming;
  assign look_offset = (active ? 7'(remaining) + 7'd1 : 7'd0)
                     + 7'(src_req_valid & !head_granted) + 7'(src_next_valid);
  assign look_present = look_offset < 7'(count);
  assign look = fifo[read_pointer + POINTER'(look_offset)];
  assign look_ok = (word_type(look) == TYPE_DATA) & (word_length(look) <= 6'(MAX_PAYLOAD));
  assign look_hop = word_hop(look);

  assign load_request = !aborting & !queued & !grant_next & (!src_next_valid | src_grant)
                      & look_present & look_ok;
  assign load_second = load_request & (src_grant ? src_next_valid & (src_next_words == 6'd1)
                                                 : src_req_valid & (src_req_words == 6'd1));
  assign load_first = load_request & (src_grant ? !src_next_valid : !src_req_valid);

  // the allocator reads the HopID's low bits and whether any high bit is set
  assign src_req_hop = {5'd0, request_high, request_hop};

  // malformed headers are dropped alone
  assign drop = !aborting & !active & !src_req_valid & look_present & !look_ok;

  assign starved = draining & streaming & !head_valid;

  assign src_valid = aborting | ((active | src_req_valid) & head_valid);
  assign src_abort = aborting;
  assign src_last = remaining == '0;
  assign moved = src_valid & src_ready;
  assign head_end = active & moved & !aborting & src_last;
  assign pop = (moved & !aborting) | drop;

  always_comb begin
    src_data = head;
    if (!payload)
      src_data[31:29] = head[31] ? INDEX : 3'd0;
  end

  // a cut packet is the last one in the fifo, so nothing is queued or requested behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_req_valid <= 1'b0;
      src_next_valid <= 1'b0;
      streaming <= 1'b0;
      queued <= 1'b0;
      aborting <= 1'b0;
    end else if (aborting) begin
      if (moved) begin
        streaming <= 1'b0;
        aborting <= 1'b0;
      end
    end else if (starved) begin
      aborting <= 1'b1;
    end else begin
      if (head_end) begin
        streaming <= queued | grant_next;
        queued <= 1'b0;
      end else begin
        if (src_grant)
          streaming <= 1'b1;
        if (grant_next)
          queued <= 1'b1;
      end
      if (grant_next) begin
        src_req_valid <= 1'b0;
        src_next_valid <= 1'b0;
      end else if (src_grant) begin
        src_req_valid <= src_next_valid | load_request;
        src_next_valid <= load_second;
      end else begin
        src_req_valid <= src_req_valid | load_request;
        src_next_valid <= src_next_valid | load_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      payload <= 1'b0;
    else if (moved)
      payload <= !src_last & !aborting;
  end

  // remaining words after the head, loaded from the packet after it when a packet ends
  always_comb begin
    if (head_granted)
      after_length = src_next_valid ? src_next_words - 6'd1 : word_length(look);
    else
      after_length = src_req_valid ? src_req_words - 6'd1 : word_length(look);
  end

  always_ff @(posedge clk) begin
    if (moved && !aborting && src_last)
      remaining <= after_length;
    else if (moved && !aborting)
      remaining <= remaining - 6'd1;
    else if (load_first && !active)
      remaining <= word_length(look);
  end

  always_ff @(posedge clk) begin
    if (src_grant && src_next_valid) begin
      src_req_output <= src_next_output;
      request_hop <= src_next_hop;
      request_high <= src_next_high;
      src_req_words <= src_next_words;
    end else if (load_first) begin
      src_req_output <= word_select(look);
      request_hop <= look_hop[4:0];
      request_high <= look_hop[10:5] != '0;
      src_req_words <= word_length(look) + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      src_next_output <= word_select(look);
      src_next_hop <= look_hop[4:0];
      src_next_high <= look_hop[10:5] != '0;
      src_next_words <= word_length(look) + 6'd1;
    end
  end

  // The words held when the stream goes down still leave, and a packet cut by it ends with an abort
  // word once the fifo has run dry. No credit is returned before that, so that the first word after
  // the restart always starts a packet.
  logic idle;

  assign idle = !head_valid & !streaming;

  always_ff @(posedge clk) begin
    if (!rst_n)
      draining <= 1'b1;
    else
      draining <= !up | (draining & !idle);
  end

  // credits owed to the adapter, one returned per cycle
  logic [POINTER:0] owed;
  logic             give;
  logic             open;

  assign open = up & (!draining | idle);
  assign give = open & (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !open)
      owed <= (POINTER+1)'(DEPTH);
    else
      owed <= owed - (POINTER+1)'(give) + (POINTER+1)'(pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ad_credit <= 1'b0;
    else
      ad_credit <= give;
  end

endmodule
