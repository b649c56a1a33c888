module tl_alloc (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           src_req_valid,
  input  logic [7:0][2:0]      src_req_output,
  input  logic [7:0][10:0]     src_req_hop,
  input  logic [7:0][5:0]      src_req_words,
  output logic [7:0]           src_grant,

  input  logic [7:0]           out_room,
  output logic [3:0][31:0]     out_credit_select,
  input  logic [3:0][11:0]     out_credit_avail,
  output logic [3:0]           out_charge,
  input  logic [3:0]           out_charge_busy,
  output logic [3:0][4:0]      out_charge_hop,
  output logic [3:0][5:0]      out_charge_words,

  input  logic [7:0]           out_end,
  output logic [7:0]           lock_valid,
  output logic [7:0][7:0]      lock_source
);

  logic [7:0]      busy;
  logic [7:0]      eligible;
  logic [7:0][7:0] request;
  logic [7:0]      free;
  logic [7:0][7:0] candidate;
  logic [7:0][2:0] candidate_index;
  logic [7:0]      any_request;
  logic [7:0]      grant;
  logic [7:0][7:0] after_previous;
  logic [3:0]      high_hop;
  logic [3:0][5:0] candidate_words;
  logic [3:0]      credit_ok;
  logic [3:0][4:0] candidate_hop;
  logic [7:0][31:0] hop_select;
  logic [7:0]      hop_high;

  // hops decoded early, from the source registers
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hop_select[i] = 32'd1 << src_req_hop[i][4:0];
      hop_high[i] = |src_req_hop[i][10:5];
    end
  end

  // an input streaming a packet waits for the cycle after its last word
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      busy[i] = 1'b0;
      for (int o = 0; o < 8; o++)
        busy[i] = busy[i] | (lock_valid[o] & lock_source[o][i]);
      eligible[i] = src_req_valid[i] & !src_grant[i] & !busy[i];
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++)
      for (int i = 0; i < 8; i++)
        request[o][i] = eligible[i] & (src_req_output[i] == 3'(o));
  end

  // an output whose packet ends this cycle may be granted again; a port output waits while
  // the charge of its last grant is not yet in its credit registers
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      free[o] = !lock_valid[o] | out_end[o];
      if (o < 4)
        free[o] = free[o] & !out_charge[o] & !out_charge_busy[o];
    end
  end

  // round robin, starting after the previous candidate
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic [7:0] masked;
      logic [7:0] first_masked;
      logic [7:0] first_any;
      logic       seen_masked;
      logic       seen_any;
      for (int i = 0; i < 8; i++)
        masked[i] = request[o][i] & after_previous[o][i];
      seen_masked = 1'b0;
      seen_any = 1'b0;
      for (int i = 0; i < 8; i++) begin
        first_masked[i] = masked[i] & !seen_masked;
        first_any[i] = request[o][i] & !seen_any;
        seen_masked = seen_masked | masked[i];
        seen_any = seen_any | request[o][i];
      end
      any_request[o] = seen_any;
      candidate[o] = seen_masked ? first_masked : first_any;
      candidate_index[o] = '0;
      for (int i = 0; i < 8; i++)
        if (candidate[o][i])
          candidate_index[o] = 3'(i);
    end
  end

  // credit check on the port outputs
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic [11:0] avail;
      candidate_hop[o] = '0;
      candidate_words[o] = '0;
      out_credit_select[o] = '0;
      high_hop[o] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        candidate_hop[o] = candidate_hop[o] | ({5{candidate[o][i]}} & src_req_hop[i][4:0]);
        candidate_words[o] = candidate_words[o] | ({6{candidate[o][i]}} & src_req_words[i]);
        out_credit_select[o] = out_credit_select[o] | ({32{candidate[o][i]}} & hop_select[i]);
        high_hop[o] = high_hop[o] | (candidate[o][i] & hop_high[i]);
      end
      avail = out_credit_avail[o];
      credit_ok[o] = high_hop[o] | (!avail[11] & ((|avail[10:6]) | (avail[5:0] >= candidate_words[o])));
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      grant[o] = free[o] & any_request[o] & out_room[o];
      if (o < 4)
        grant[o] = grant[o] & credit_ok[o];
    end
  end

  // pointer moves past every candidate examined, granted or not
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!rst_n)
        after_previous[o] <= '0;
      else if (free[o] && any_request[o])
        for (int i = 0; i < 8; i++)
          after_previous[o][i] <= 3'(i) > candidate_index[o];
    end
  end

  // grants and locks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_grant <= '0;
      lock_valid <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        logic granted;
        granted = 1'b0;
        for (int o = 0; o < 8; o++)
          granted = granted | (grant[o] & candidate[o][i]);
        src_grant[i] <= granted;
      end
      for (int o = 0; o < 8; o++) begin
        if (grant[o])
          lock_valid[o] <= 1'b1;
        else if (out_end[o])
          lock_valid[o] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++)
      if (grant[o])
        lock_source[o] <= candidate[o];
  end

  // charge of the granted packet on a port output
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_charge <= '0;
    else
      for (int o = 0; o < 4; o++)
        out_charge[o] <= grant[o] & !high_hop[o];
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      out_charge_hop[o] <= candidate_hop[o];
      out_charge_words[o] <= candidate_words[o];
    end
  end

endmodule
