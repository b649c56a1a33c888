module tl_adapter_out
  import tl_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_abort,
  output logic        in_credit,
  output logic        room,

  output logic        ad_valid,
  output logic [63:0] ad_data,
  input  logic        ad_credit,
  output logic        ad_src_ready,
  input  logic        ad_dst_ready,
  output logic        up
);

  localparam int POINTER = $clog2(DEPTH);

  // boundary registers
  logic sink_ready;
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sink_ready <= 1'b0;
      credit_returned <= 1'b0;
      ad_src_ready <= 1'b0;
    end else begin
      sink_ready <= ad_dst_ready;
      credit_returned <= ad_credit;
      ad_src_ready <= enable;
    end
  end

  assign up = ad_src_ready & sink_ready;
  assign room = up;

  // credits held for the adapter's buffer
  logic [5:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n || !up)
      credits <= '0;
    else
      credits <= credits + 6'(credit_returned) - 6'(send);
  end

  // word fifo behind the crossbar
  logic [DEPTH-1:0][63:0] fifo_data;
  logic [DEPTH-1:0]       fifo_last;
  logic [DEPTH-1:0]       fifo_abort;
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER:0]       count;
  logic                   pop;
  logic                   head_valid;
  logic [63:0]            head_data;
  logic                   head_last;
  logic                   head_abort;

  assign head_valid = count != '0;
  assign head_data = fifo_data[read_pointer];
  assign head_last = fifo_last[read_pointer];
  assign head_abort = fifo_abort[read_pointer];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry_data;
    logic        entry_last;
    logic        entry_abort;

    assign fifo_data[k] = entry_data;
    assign fifo_last[k] = entry_last;
    assign fifo_abort[k] = entry_abort;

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
      count <= '0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER+1)'(in_valid) - (POINTER+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_credit <= 1'b0;
    else
      in_credit <= pop;
  end

  // packet state of the words leaving the fifo
  logic        sending;
  logic        dropping;
  logic        deliver;
  logic        send_abort;
  logic [10:0] packet_hop;
  logic [2:0]  packet_select;

  // a packet is delivered only if its header reaches a stream that is up; once the stream
  // goes down the rest of it is dropped, and a source abort becomes an abort word
  assign deliver = up & (credits != '0);
  assign send_abort = sending & head_abort;

  always_comb begin
    pop = 1'b0;
    send = 1'b0;
    if (head_valid) begin
      if (dropping || !up) begin
        pop = 1'b1;
      end else if (sending) begin
        pop = deliver;
        send = deliver;
      end else if (head_abort) begin
        pop = 1'b1;
      end else begin
        pop = deliver;
        send = deliver;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      dropping <= 1'b0;
    end else if (pop) begin
      if (send) begin
        sending <= !(head_last | head_abort);
      end else if (sending || dropping) begin
        sending <= 1'b0;
        dropping <= !(head_last | head_abort);
      end else begin
        dropping <= !(head_last | head_abort);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send && !sending) begin
      packet_hop <= word_hop(head_data);
      packet_select <= word_select(head_data);
    end
  end

  // adapter outputs
  always_ff @(posedge clk) begin
    if (!rst_n)
      ad_valid <= 1'b0;
    else
      ad_valid <= send;
  end

  always_ff @(posedge clk)
    ad_data <= send_abort ? make_header(TYPE_ABORT, packet_hop, 6'd0, packet_select, 32'd0) : head_data;

endmodule
