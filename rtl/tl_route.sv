module tl_route
  import tl_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        early_valid,
  input  logic        early_ctrl,
  input  logic [16:8] early_data,

  input  logic        in_valid,
  input  logic        in_ctrl,
  input  logic [63:0] in_data,
  input  logic        in_break,

  output logic        table_enable,
  output logic        table_write,
  output logic [4:0]  table_address,
  output logic [45:0] table_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] table_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        table_write_valid,
  input  logic [1:0]  table_write_port,
  input  logic [4:0]  table_write_path,
  input  logic [45:0] table_write_entry,
  input  logic        table_write_set_valid,
  output logic        table_write_done,
  output logic [31:0] path_valid,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_header,
  output logic        word_last,
  output logic [4:0]  word_path,
  output logic [7:0]  word_base,
  output logic [7:0]  word_end,
  output logic        word_abort,
  output logic [4:0]  lookup_path,

  output logic        path_reset_valid,
  output logic [4:0]  path_reset_path,
  output logic [7:0]  path_reset_base,

  output logic        update_valid,
  output logic        update_sync,
  output logic        update_free,
  output logic        update_check,
  output logic        update_probe,
  output logic [4:0]  update_path,
  output logic [11:0] update_value,
  input  logic        refused,

  output logic        alloc_valid,
  output logic [4:0]  alloc_path,
  output logic [8:0]  alloc_credits,
  input  logic        alloc_ready,

  output logic        link_credit_valid,
  output logic [10:0] link_credit_hop,
  output logic [11:0] link_credit_total,

  output logic        hec_error,
  output logic [1:0]  dropped,
  output logic        partner_synced
);

  // word classification

  logic       hec_ok;
  logic [3:0] kind;
  logic [5:0] length;
  logic       length_ok;

  assign hec_ok = hec(in_data) == in_data[7:0];
  assign kind = word_type(in_data);
  assign length = word_length(in_data);
  assign length_ok = length <= 6'(MAX_PAYLOAD);

  logic       in_packet;
  logic [5:0] remaining;
  logic [5:0] received;

  logic payload_slot;
  logic payload_in;
  logic layout_in;
  logic header_in;
  logic fill_in;
  logic abort_in;

  // After a core reset or a loss of alignment the partner may be inside a packet, whose payload
  // could pass for a header. No data block pair is taken until the partner's place in its packets is
  // known: from the position in an align word, or from a word that the partner sends only between
  // packets or as a packet's end, in a control block pair (a credit sync, an abort or the zero fill).
  logic       settled;
  logic       boundary_in;
  logic       sync_control_in;
  logic       sync_in;
  logic       position_in;
  logic [5:0] position;
  logic       skipping;
  logic [5:0] skip;

  assign sync_control_in = in_valid && in_ctrl && hec_ok && kind == TYPE_SYNC;
  assign boundary_in = sync_control_in || (in_valid && in_ctrl && (in_data == 64'd0 || (hec_ok && kind == TYPE_ABORT)));
  assign position = in_data[45:40];
  assign position_in = in_valid && in_ctrl && hec_ok && kind == TYPE_ALIGN && position != 6'd0 && !settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
      skipping <= 1'b0;
      partner_synced <= 1'b0;
    end else begin
      if (in_break) begin
        settled <= 1'b0;
        skipping <= 1'b0;
      end else if (boundary_in) begin
        settled <= 1'b1;
        skipping <= 1'b0;
      end else if (position_in) begin
        settled <= position == 6'd1;
        skipping <= position != 6'd1;
      end else if (skipping && in_valid && !in_ctrl && skip == 6'd1) begin
        settled <= 1'b1;
        skipping <= 1'b0;
      end
      // a sync in a data block pair counts only once settled, so no payload word can pass for one
      if (sync_in)
        partner_synced <= 1'b1;
    end
  end

  // payload words of the packet in progress at the align word, all in data block pairs
  always_ff @(posedge clk) begin
    if (position_in)
      skip <= position - 6'd1;
    else if (skipping && in_valid && !in_ctrl)
      skip <= skip - 6'd1;
  end

  assign payload_slot = in_packet && !in_ctrl;
  assign payload_in = in_valid && payload_slot;
  assign layout_in = in_valid && hec_ok && !payload_slot && (in_ctrl || settled);
  assign header_in = layout_in && !in_ctrl && kind == TYPE_DATA && length_ok;

  // a zero word in a control block pair is the fill of a partner whose core restarts, which never
  // finishes the packet in progress, so it ends that packet as an abort word would
  assign fill_in = in_valid && in_ctrl && in_data == 64'd0;
  assign abort_in = in_break ? in_packet : ((layout_in && kind == TYPE_ABORT || fill_in) && in_packet);

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_packet <= 1'b0;
    else if (abort_in || in_break)
      in_packet <= 1'b0;
    else if (header_in)
      in_packet <= length != 6'd0;
    else if (payload_in && remaining == 6'd1)
      in_packet <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (header_in) begin
      remaining <= length;
      received <= 6'd1;
    end else if (payload_in) begin
      remaining <= remaining - 6'd1;
      received <= received + 6'd1;
    end
  end

  // path table port: every data word of type 0 is looked up a cycle before it arrives here, so the
  // entry of a header comes with it; register writes take the other cycles

  logic lookup_slot;
  logic write_hold;
  logic write_here;
  logic write_go;

  assign lookup_slot = early_valid && !early_ctrl && early_data[11:8] == TYPE_DATA;
  assign write_here = table_write_valid && table_write_port == 2'(PORT) && !lookup_slot && !write_hold;
  assign alloc_valid = write_here && table_write_set_valid;
  assign alloc_path = table_write_path;
  assign alloc_credits = table_write_entry[30:22];
  assign write_go = write_here && (!table_write_set_valid || alloc_ready);

  assign table_enable = lookup_slot || write_go;
  assign table_write = write_go;
  assign table_address = write_go ? table_write_path : early_data[16:12];
  assign table_write_data = table_write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold <= 1'b0;
      path_valid <= 32'd0;
    end else begin
      write_hold <= write_go;
      if (write_go)
        path_valid[table_write_path] <= table_write_set_valid;
    end
  end

  // the register port holds the write until done, so the reset fields are still on its outputs; a write
  // of either value resets the path's region, which discards the packets it holds
  assign table_write_done = write_hold;
  assign path_reset_valid = write_hold;
  assign path_reset_path = table_write_path;
  assign path_reset_base = table_write_entry[21:14];

  // lookup result and drop

  logic [4:0] in_path;
  logic       in_known;
  logic       write_in;
  logic       write_packet;
  logic       lookup;
  logic       packet_drop;
  logic [4:0] packet_path;
  logic [4:0] current_path;
  logic       forward;
  logic       abort_known;
  logic       in_last;
  logic [5:0] in_count;
  logic       check_first;
  logic       check_second;
  logic       refused_here;

  assign in_path = in_data[16:12];
  // a header, sync or packet in progress of the path written in this cycle is dropped, so that nothing of
  // it reaches the region or the totals after the reset
  assign write_in = write_go && table_write_path == in_path;
  assign write_packet = write_go && table_write_path == packet_path;
  assign in_known = word_hop(in_data) < 11'(PATHS) && path_valid[in_path] && !write_in;
  assign lookup = header_in && in_known;
  assign current_path = header_in ? in_path : packet_path;
  assign forward = lookup || (payload_in && !packet_drop && !write_packet && !refused_here);
  assign sync_in = layout_in && kind == TYPE_SYNC;
  assign abort_known = abort_in && !packet_drop && !write_packet && !refused_here;
  assign in_last = header_in ? length == 6'd0 : remaining == 6'd1;
  assign in_count = header_in ? length + 6'd1 : (payload_in ? received + 6'd1 : received);

  // tl_credit answers the check of a header against its path's free room two cycles after the header was
  // here. The answer concerns the packet in progress unless a header has come since.
  assign refused_here = refused && check_second && !header_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_first <= 1'b0;
      check_second <= 1'b0;
    end else begin
      check_first <= lookup;
      check_second <= check_first && !header_in;
    end
  end

  assign lookup_path = in_path;

  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_drop <= 1'b1;
    else if (header_in)
      packet_drop <= !in_known;
    else if (write_packet || refused_here)
      packet_drop <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (header_in)
      packet_path <= in_path;
  end

  // header rewrite: the hec is linear, so only the changed hop bits need their own crc

  logic [10:0] new_hop;
  logic [10:0] hop_change;
  logic [63:0] rewritten;

  assign new_hop = table_read_data[10:0];
  assign hop_change = new_hop ^ word_hop(in_data);

  always_comb begin
    rewritten = in_data;
    rewritten[7:0] = in_data[7:0] ^ hec({41'd0, hop_change, 12'd0});
    rewritten[22:12] = new_hop;
    rewritten[31:29] = table_read_data[13:11];
  end

  // words to the ingress buffer. A refusal and a drop of another packet can meet in one cycle, so the drop
  // count is two bits. A packet cut by a loss of alignment just after its header is counted once, as cut.

  logic invalid_drop;
  logic cut_counted;
  logic refused_counted;

  assign invalid_drop = (header_in && !in_known) || (abort_known && in_break);
  assign refused_counted = refused && !cut_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_counted <= 1'b0;
      word_valid <= 1'b0;
      word_abort <= 1'b0;
      update_valid <= 1'b0;
      link_credit_valid <= 1'b0;
      hec_error <= 1'b0;
      dropped <= 2'd0;
    end else begin
      word_valid <= forward;
      word_abort <= abort_known;
      update_valid <= lookup || (forward && in_last) || abort_known || (sync_in && in_known);
      link_credit_valid <= layout_in && kind == TYPE_CREDIT;
      hec_error <= in_valid && !payload_slot && (in_ctrl || settled) && !(in_ctrl && kind == TYPE_DATA)
                   && !(hec_ok && (length_ok || kind != TYPE_DATA));
      dropped <= 2'(invalid_drop) + 2'(refused_counted);
      cut_counted <= abort_known && in_break && check_first;
    end
  end

  // a word that may be a header takes the rewrite; one that then fails its checks is not forwarded
  logic header_slot;

  assign header_slot = !in_ctrl && !in_packet && kind == TYPE_DATA;

  always_ff @(posedge clk) begin
    word_data <= header_slot ? rewritten : in_data;
    word_header <= lookup;
    word_last <= in_last;
    word_path <= current_path;
    word_base <= table_read_data[21:14];
    word_end <= table_read_data[21:14] + table_read_data[29:22];
  end

  // receive count at the end of each packet, credit sync, and the words of an aborted packet, which are freed at once

  always_ff @(posedge clk) begin
    link_credit_hop <= word_hop(in_data);
    link_credit_total <= word_total(in_data);
  end

  always_ff @(posedge clk) begin
    update_sync <= sync_in;
    update_free <= abort_known;
    update_check <= lookup;
    update_probe <= lookup && length != 6'd0;
    update_path <= sync_in ? in_path : current_path;
    update_value <= sync_in ? word_total(in_data) : {6'd0, in_count};
  end

endmodule
