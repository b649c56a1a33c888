module tl_route
  import tl_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic        clk,
  input  logic        rst_n,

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

  input  logic        region_request,
  input  logic [4:0]  region_path,
  output logic        region_grant,
  output logic        region_valid,
  output logic [7:0]  region_base,
  output logic [8:0]  region_size,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_header,
  output logic        word_last,
  output logic [4:0]  word_path,
  output logic [7:0]  word_base,
  output logic [8:0]  word_size,
  output logic        word_abort,
  output logic [5:0]  word_abort_free,

  output logic        path_reset_valid,
  output logic [4:0]  path_reset_path,
  output logic [7:0]  path_reset_base,

  output logic        update_valid,
  output logic        update_sync,
  output logic [4:0]  update_path,
  output logic [11:0] update_value,

  output logic        alloc_valid,
  output logic [4:0]  alloc_path,
  output logic [8:0]  alloc_credits,
  input  logic        alloc_ready,

  output logic        link_credit_valid,
  output logic [10:0] link_credit_hop,
  output logic [11:0] link_credit_total,

  output logic        hec_error,
  output logic        dropped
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

  logic        payload_in;
  logic        layout_in;
  logic        header_in;
  logic        abort_in;

  assign payload_in = in_valid && in_packet && !in_ctrl;
  assign layout_in = in_valid && hec_ok && !(in_packet && !in_ctrl);
  assign header_in = layout_in && !in_ctrl && !in_packet && kind == TYPE_DATA && length_ok;
  assign abort_in = in_break ? in_packet : (layout_in && kind == TYPE_ABORT && in_packet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (abort_in || in_break) begin
      in_packet <= 1'b0;
    end else if (header_in) begin
      in_packet <= length != 6'd0;
    end else if (payload_in && remaining == 6'd1) begin
      in_packet <= 1'b0;
    end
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

  // stage a

  logic        a_header;
  logic        a_payload;
  logic        a_last;
  logic        a_sync;
  logic        a_abort;
  logic        a_break;
  logic [63:0] a_data;
  logic [5:0]  a_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_header <= 1'b0;
      a_payload <= 1'b0;
      a_sync <= 1'b0;
      a_abort <= 1'b0;
      link_credit_valid <= 1'b0;
      hec_error <= 1'b0;
    end else begin
      a_header <= header_in;
      a_payload <= payload_in;
      a_sync <= layout_in && kind == TYPE_SYNC;
      a_abort <= abort_in;
      link_credit_valid <= layout_in && kind == TYPE_CREDIT;
      hec_error <= in_valid && !(in_packet && !in_ctrl) && !(hec_ok && (length_ok || kind != TYPE_DATA));
    end
  end

  always_ff @(posedge clk) begin
    a_data <= in_data;
    a_last <= header_in ? length == 6'd0 : remaining == 6'd1;
    a_count <= header_in ? 6'd1 : (payload_in ? received + 6'd1 : received);
    a_break <= in_break;
    link_credit_hop <= word_hop(in_data);
    link_credit_total <= word_total(in_data);
  end

  // stage b: lookup and drop

  logic [4:0] a_path;
  logic       a_known;
  logic       lookup;
  logic       packet_drop;
  logic [4:0] packet_path;
  logic [4:0] current_path;
  logic       forward;

  assign a_path = a_data[16:12];
  assign a_known = word_hop(a_data) < 11'(PATHS) && path_valid[a_path];
  assign lookup = a_header && a_known;
  assign current_path = a_header ? a_path : packet_path;
  assign forward = lookup || (a_payload && !packet_drop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_drop <= 1'b1;
    else if (a_header)
      packet_drop <= !a_known;
  end

  always_ff @(posedge clk) begin
    if (a_header)
      packet_path <= a_path;
  end

  logic b_valid;
  logic b_header;
  logic b_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_header <= 1'b0;
      b_abort <= 1'b0;
      update_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      b_valid <= forward;
      b_header <= lookup;
      b_abort <= a_abort && !packet_drop;
      update_valid <= (forward && a_last) || (a_abort && !packet_drop) || (a_sync && a_known);
      dropped <= (a_header && !a_known) || (a_abort && a_break && !packet_drop);
    end
  end

  logic [63:0] b_data;
  logic        b_last;
  logic [4:0]  b_path;
  logic [5:0]  b_free;

  always_ff @(posedge clk) begin
    b_data <= a_data;
    b_last <= a_last;
    b_path <= current_path;
    b_free <= a_count;
    update_sync <= a_sync;
    update_path <= a_sync ? a_path : current_path;
    update_value <= a_sync ? word_total(a_data) : {6'd0, a_count};
  end

  // path table port: lookups first, then register writes, then region reads

  logic write_hold;
  logic write_here;
  logic write_go;

  assign write_here = table_write_valid && table_write_port == 2'(PORT) && !lookup && !write_hold;
  assign alloc_valid = write_here && table_write_set_valid;
  assign alloc_path = table_write_path;
  assign alloc_credits = table_write_entry[30:22];
  assign write_go = write_here && (!table_write_set_valid || alloc_ready);
  assign region_grant = region_request && !lookup && !write_go;

  assign table_enable = lookup || write_go || region_grant;
  assign table_write = write_go;
  assign table_address = lookup ? a_path : (write_go ? table_write_path : region_path);
  assign table_write_data = table_write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold <= 1'b0;
      path_valid <= 32'd0;
      path_reset_valid <= 1'b0;
      region_valid <= 1'b0;
    end else begin
      write_hold <= write_go;
      path_reset_valid <= write_go && table_write_set_valid;
      region_valid <= region_grant;
      if (write_go)
        path_valid[table_write_path] <= table_write_set_valid;
    end
  end

  assign table_write_done = write_hold;

  always_ff @(posedge clk) begin
    path_reset_path <= table_write_path;
    path_reset_base <= table_write_entry[21:14];
  end

  assign region_base = table_read_data[21:14];
  assign region_size = table_read_data[30:22];

  // stage c: header rewrite from the entry

  logic [10:0] new_hop;
  logic [10:0] hop_change;
  logic [7:0]  new_hec;
  logic [63:0] rewritten;

  assign new_hop = table_read_data[10:0];
  assign hop_change = new_hop ^ word_hop(b_data);
  assign new_hec = b_data[7:0] ^ hec({41'd0, hop_change, 12'd0});

  always_comb begin
    rewritten = b_data;
    rewritten[7:0] = new_hec;
    rewritten[22:12] = new_hop;
    rewritten[31:29] = table_read_data[13:11];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_abort <= 1'b0;
    end else begin
      word_valid <= b_valid;
      word_abort <= b_abort;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= b_header ? rewritten : b_data;
    word_header <= b_header;
    word_last <= b_last;
    word_path <= b_path;
    word_abort_free <= b_free;
    if (b_header) begin
      word_base <= table_read_data[21:14];
      word_size <= table_read_data[30:22];
    end
  end

endmodule
