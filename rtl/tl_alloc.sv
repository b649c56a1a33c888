module tl_alloc
  import tl_pkg::*;
  import tl_avail_pkg::covers;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           src_req_valid,
  input  logic [7:0][2:0]      src_req_output,
  input  logic [7:0][10:0]     src_req_hop,
  input  logic [7:0][5:0]      src_req_words,
  input  logic [7:4]           src_next_valid,
  input  logic [7:4][2:0]      src_next_output,
  input  logic [7:4][4:0]      src_next_hop,
  input  logic [7:4]           src_next_high,
  input  logic [7:4][5:0]      src_next_words,
  output logic [7:0]           src_grant,
  output logic [3:0]           src_blocked,
  input  logic [7:0]           src_valid,
  input  logic [7:0]           src_last,
  input  logic [7:0]           src_abort,

  input  logic [7:0]           out_room,
  output logic [3:0][4:0]      out_credit_hop,
  input  logic [3:0][9:0]      out_credit_granted,
  input  logic [3:0][9:0]      out_credit_spent,
  input  logic [7:4][5:0]      out_adapter_credits,
  output logic [3:0]           out_charge,
  output logic [3:0][4:0]      out_charge_hop,
  output logic [3:0][5:0]      out_charge_words,

  input  logic [7:0]           out_end,
  output logic [7:0]           lock_valid,
  output logic [7:0]           lock_waiting,
  output logic [7:0][7:0]      lock_source
);

  logic [7:0][7:0] wanted;
  logic [7:4][7:0] wanted_next;
  logic [7:4]      grant_copy;
  logic [7:0][4:0] request_hop;
  logic [7:0]      request_high;
  logic [7:0][5:0] request_words;
  logic [7:0]      busy;
  logic [7:0]      queued;
  logic [7:0]      lock_new;
  logic [7:0]      lock_held;
  logic [7:0]      other_busy;
  logic [7:0]      eligible;
  logic [7:0][7:0] request;
  logic [7:0]      free;
  logic [7:0][7:0] candidate;
  logic [7:0][2:0] candidate_index;
  logic [7:0]      any_request;
  logic [7:0]      offer;
  logic [7:0]      grant;
  logic [7:0]      refuse;
  logic [7:4]      pause;
  logic [7:0][2:0] previous;
  logic [3:0]      high_hop;
  logic [7:0][5:0] candidate_words;
  logic [3:0]      path_ok;
  logic [3:0]      charged_path;
  logic [7:0]      credit_ok;
  logic [7:0]      accept;

  // In the cycle after its grant an ingress still shows the packet granted and is not eligible. An
  // adapter input then shows the packet after it as its next request, so it can be granted again.
  // Both requests are decoded by output from their registers, and src_grant only picks between them
  // on the grant's own critical path. A copy of src_grant selects the fields used by the credit check.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int i = 0; i < 8; i++)
        wanted[o][i] = src_req_valid[i] & (src_req_output[i] == 3'(o));
      for (int i = 4; i < 8; i++)
        wanted_next[i][o] = src_next_valid[i] & (src_next_output[i] == 3'(o));
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      request_hop[i] = src_req_hop[i][4:0];
      request_high[i] = src_req_hop[i][10:5] != '0;
      request_words[i] = src_req_words[i];
    end
    for (int i = 4; i < 8; i++) begin
      if (grant_copy[i]) begin
        request_hop[i] = src_next_hop[i];
        request_high[i] = src_next_high[i];
        request_words[i] = src_next_words[i];
      end
    end
  end

  // an input may be granted its next packet once the last word of its current one is offered;
  // a grant on another output then waits for that word to move, so eligibility depends on
  // registers only
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic seen;
      busy[i] = 1'b0;
      queued[i] = 1'b0;
      for (int o = 0; o < 8; o++) begin
        seen = lock_valid[o] & lock_source[o][i];
        queued[i] = queued[i] | (busy[i] & seen);
        busy[i] = busy[i] | seen;
      end
      eligible[i] = (!busy[i] | (src_valid[i] & (src_last[i] | src_abort[i]) & !queued[i]));
      if (i < 4)
        eligible[i] = eligible[i] & !src_blocked[i];
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int i = 0; i < 4; i++)
        request[o][i] = eligible[i] & !src_grant[i] & wanted[o][i];
      for (int i = 4; i < 8; i++)
        request[o][i] = eligible[i] & (src_grant[i] ? wanted_next[i][o] : wanted[o][i]);
    end
  end

  // an output whose packet ends this cycle may be granted again
  always_comb begin
    for (int o = 0; o < 8; o++)
      free[o] = !lock_valid[o] | out_end[o];
  end

  // round robin, starting after the last input granted
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic [7:0] masked;
      logic [7:0] first_masked;
      logic [7:0] first_any;
      logic       seen_masked;
      logic       seen_any;
      for (int i = 0; i < 8; i++)
        masked[i] = request[o][i] & (3'(i) > previous[o]);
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
          candidate_index[o] = candidate_index[o] | 3'(i);
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      candidate_words[o] = '0;
      for (int i = 0; i < 8; i++)
        candidate_words[o] = candidate_words[o] | ({6{candidate[o][i]}} & request_words[i]);
    end
  end

  // Credit check on the port outputs, by the candidate's path. The charge written in this cycle is not
  // yet in avail, so a candidate on its path is granted when avail covers the charge and a packet of the
  // longest length. The bound comes from registers, which keeps an adder off the grant path.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic [6:0]  bound;
      logic [6:0]  need;
      logic        same_path;
      out_credit_hop[o] = '0;
      high_hop[o] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        out_credit_hop[o] = out_credit_hop[o] | ({5{candidate[o][i]}} & request_hop[i]);
        high_hop[o] = high_hop[o] | (candidate[o][i] & request_high[i]);
      end
      bound = 7'(out_charge_words[o]) + 7'(MAX_PAYLOAD + 1);
      same_path = out_charge[o] & (out_credit_hop[o] == out_charge_hop[o]);
      charged_path[o] = same_path & !high_hop[o];
      need = same_path ? bound : 7'(candidate_words[o]);
      path_ok[o] = high_hop[o] | covers(out_credit_granted[o], out_credit_spent[o], need);
    end
  end

  // an adapter output takes a packet only when its credits cover it whole, so that no source
  // stalls inside a packet; a packet still on its way spends one of them this cycle
  always_comb begin
    credit_ok[3:0] = path_ok;
    for (int o = 4; o < 8; o++) begin
      if (lock_valid[o])
        credit_ok[o] = out_adapter_credits[o] > candidate_words[o];
      else
        credit_ok[o] = out_adapter_credits[o] >= candidate_words[o];
    end
  end

  // An output that is down refuses its candidate, so that an ingress turns to its other paths. A port
  // output passes over a refused candidate, since no other input's grant can give its path credit. An
  // adapter output keeps the turn on a refused candidate until it has room and credit, and refuses every
  // ingress that requests it meanwhile, because an adapter input ahead of them never gives up its request.
  // A port output that is up holds the turn on a candidate on the path of the charge of the cycle, whose
  // bound may be short only until the charge is in avail, so that it is not passed over for it.
  assign offer = free & any_request & ~{pause, 4'h0};
  assign accept = out_room & credit_ok;
  assign grant = offer & accept;
  assign refuse = offer & ~accept & ~({4'h0, charged_path} & out_room);

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!rst_n)
        previous[o] <= 3'd7;
      else if (grant[o] || (o < 4 && refuse[o]))
        previous[o] <= candidate_index[o];
    end
  end

  // A refused ingress may give up its request in the next cycle, so it is not granted then. An adapter
  // output that refused an ingress waits that cycle too, or the input after it would take the turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_blocked <= '0;
      pause <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic refused;
        refused = 1'b0;
        for (int o = 0; o < 4; o++)
          refused = refused | (refuse[o] & candidate[o][i]);
        for (int o = 4; o < 8; o++)
          refused = refused | (refuse[o] & request[o][i]);
        src_blocked[i] <= refused;
      end
      for (int o = 4; o < 8; o++)
        pause[o] <= refuse[o] & (|candidate[o][3:0]);
    end
  end

  // grants and locks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_grant <= '0;
      grant_copy <= '0;
      lock_valid <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        logic granted;
        granted = 1'b0;
        for (int o = 0; o < 8; o++)
          granted = granted | (grant[o] & candidate[o][i]);
        src_grant[i] <= granted;
        if (i >= 4)
          grant_copy[i] <= granted;
      end
      for (int o = 0; o < 8; o++) begin
        if (grant[o])
          lock_valid[o] <= 1'b1;
        else if (out_end[o])
          lock_valid[o] <= 1'b0;
      end
    end
  end

  // the lock source and the charge fields load with every offer, granted or not, which keeps
  // the late credit check off their enables; they matter only while the output is locked
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++)
      if (offer[o])
        lock_source[o] <= candidate[o];
  end

  // an output granted to an input that still holds another lock waits until that lock is
  // released; the older lock is the one not marked new or waiting
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      other_busy[o] = 1'b0;
      for (int i = 0; i < 8; i++)
        other_busy[o] = other_busy[o] | (lock_source[o][i] & queued[i]);
      lock_waiting[o] = lock_valid[o] & other_busy[o] & (lock_new[o] | lock_held[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_new <= '0;
      lock_held <= '0;
    end else begin
      lock_new <= grant;
      lock_held <= lock_waiting;
    end
  end

  // charge of the granted packet on a port output; path and words stay until the next offer
  // because the egress tags the packet's words with them
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_charge <= '0;
    else
      for (int o = 0; o < 4; o++)
        out_charge[o] <= grant[o] & !high_hop[o];
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      if (offer[o]) begin
        out_charge_hop[o] <= out_credit_hop[o];
        out_charge_words[o] <= candidate_words[o];
      end
    end
  end

endmodule
