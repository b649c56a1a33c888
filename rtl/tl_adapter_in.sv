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
  input  logic        src_grant,

  output logic        src_valid,
  output logic [63:0] src_data,
  output logic        src_last,
  output logic        src_abort,
  input  logic        src_ready
);

  localparam int DEPTH = ADAPTER_FIFO_DEPTH;
  localparam int POINTER = $clog2(DEPTH);

  // boundary registers
  logic        word_valid;
  logic [63:0] word_data;
  logic        source_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      source_ready <= 1'b0;
      ad_dst_ready <= 1'b0;
    end else begin
      word_valid <= ad_valid;
      source_ready <= ad_src_ready;
      ad_dst_ready <= enable;
    end
  end

  always_ff @(posedge clk)
    word_data <= ad_data;

  assign up = source_ready & ad_dst_ready;

  // receive fifo, emptied while the stream is down
  logic [DEPTH-1:0][63:0] fifo;
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER:0]       count;
  logic                   push;
  logic                   pop;
  logic [63:0]            head;
  logic                   head_valid;

  assign push = word_valid & up;
  assign head = fifo[read_pointer];
  assign head_valid = count != '0;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry_data;

    assign fifo[k] = entry_data;

    tl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & write_pointer == POINTER'(k)),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !up) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  // credits owed to the adapter, one returned per cycle
  logic [POINTER:0] owed;
  logic             give;

  assign give = up & (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !up)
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

  // packets toward the crossbar, streamed from the fifo head; the header is offered with
  // the request so that it can move in the cycle the grant arrives
  logic       streaming;
  logic       aborting;
  logic       payload;
  logic [5:0] remaining;
  logic       header_ok;
  logic       offer;
  logic       moved;

  assign header_ok = (word_type(head) == TYPE_DATA) & (word_length(head) <= 6'(MAX_PAYLOAD));
  assign offer = up & head_valid & !streaming & !src_req_valid & !src_grant & header_ok;

  assign src_valid = aborting | ((src_req_valid | streaming) & head_valid);
  assign src_abort = aborting;
  assign src_last = remaining == '0;
  assign moved = src_valid & src_ready;

  always_comb begin
    src_data = head;
    if (!payload)
      src_data[31:29] = head[31] ? INDEX : 3'd0;
  end

  // malformed headers are dropped alone
  assign pop = (moved & !aborting) | (up & head_valid & !streaming & !src_req_valid & !src_grant & !header_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_req_valid <= 1'b0;
      streaming <= 1'b0;
      aborting <= 1'b0;
    end else if (aborting) begin
      if (moved) begin
        aborting <= 1'b0;
        streaming <= 1'b0;
      end
    end else if (src_grant && !src_req_valid) begin
      // a request withdrawn when the stream went down was granted: release the output
      aborting <= 1'b1;
      streaming <= 1'b1;
    end else if (src_grant || streaming) begin
      src_req_valid <= 1'b0;
      if (moved && src_last)
        streaming <= 1'b0;
      else if (!up) begin
        aborting <= 1'b1;
        streaming <= 1'b1;
      end else
        streaming <= 1'b1;
    end else if (src_req_valid) begin
      if (!up)
        src_req_valid <= 1'b0;
    end else if (offer) begin
      src_req_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || offer)
      payload <= 1'b0;
    else if (moved)
      payload <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      src_req_output <= word_select(head);
      src_req_hop <= word_hop(head);
      src_req_words <= word_length(head) + 6'd1;
      remaining <= word_length(head);
    end else if (moved && !aborting) begin
      remaining <= remaining - 6'd1;
    end
  end

endmodule
