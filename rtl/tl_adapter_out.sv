module tl_adapter_out
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_abort,
  output logic        in_ready,
  output logic        room,
  output logic [5:0]  credits,

  output logic        ad_valid,
  output logic [63:0] ad_data,
  input  logic        ad_credit,
  output logic        ad_src_ready,
  input  logic        ad_dst_ready,
  output logic        up
);

  // stream state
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

  // the crossbar writes straight into the output register while a credit is held; a
  // stream that is down takes the words of a packet in progress and drops them
  logic send;
  logic has_credit;
  logic fill;

  assign has_credit = credits != '0;
  assign in_ready = !up | (has_credit & !fill);

  // the count holds at 63, so credits that an adapter offers beyond that are never used
  logic take_credit;

  assign take_credit = credit_returned & ((credits != '1) | send);

  always_ff @(posedge clk) begin
    if (!rst_n || !up)
      credits <= '0;
    else
      credits <= credits + 6'(take_credit) - 6'(send);
  end

  // A packet is delivered only if its header reaches a stream that is up. A packet that its source
  // aborts is completed to its length with zero words and then followed by an abort word of its
  // HopID. The abort waits at the crossbar meanwhile, so the output stays locked until it has gone.
  logic        in_packet;
  logic        dropping;
  logic [10:0] packet_hop;
  logic [2:0]  packet_select;
  logic [5:0]  left;
  logic        pad;

  assign fill = in_abort & in_packet & !dropping & (left != '0);
  assign pad = fill & up & has_credit;
  assign send = (in_valid & up & !dropping & !(in_abort & !in_packet)) | pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else if (in_valid) begin
      in_packet <= !(in_last | in_abort);
      if (!in_packet)
        dropping <= !up & !(in_last | in_abort);
      else if (in_last || in_abort)
        dropping <= 1'b0;
      else if (!up)
        dropping <= 1'b1;
    end else if (!up && in_packet) begin
      dropping <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !in_packet) begin
      packet_hop <= word_hop(in_data);
      packet_select <= word_select(in_data);
    end
  end

  // payload words still due on ad_out
  always_ff @(posedge clk) begin
    if (!in_packet)
      left <= word_length(in_data);
    else if (send)
      left <= left - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ad_valid <= 1'b0;
    else
      ad_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (!in_abort)
      ad_data <= in_data;
    else if (fill)
      ad_data <= '0;
    else
      ad_data <= make_header(TYPE_ABORT, packet_hop, 6'd0, packet_select, 32'd0);
  end

endmodule
