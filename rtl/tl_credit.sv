module tl_credit
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        update_valid,
  input  logic        update_sync,
  input  logic        update_free,
  input  logic        update_check,
  input  logic        update_probe,
  input  logic [4:0]  update_path,
  input  logic [11:0] update_value,
  output logic        refused,

  input  logic        free_valid,
  input  logic [4:0]  free_path,
  input  logic [5:0]  free_count,
  output logic        free_ready,

  input  logic        alloc_valid,
  input  logic [4:0]  alloc_path,
  input  logic [8:0]  alloc_credits,
  output logic        alloc_ready,

  output logic        ram_read_enable,
  output logic [4:0]  ram_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] ram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ram_write_enable,
  output logic [4:0]  ram_write_address,
  output logic [45:0] ram_write_data,

  output logic        credit_valid,
  output logic [10:0] credit_hop,
  output logic [11:0] credit_total,
  input  logic        credit_taken,

  output logic        cleared
);

  // clearing sweep

  logic       sweep_active;
  logic [4:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 5'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 5'd1;
      if (sweep_address == 5'd31)
        sweep_active <= 1'b0;
    end
  end

  assign cleared = !sweep_active;

  // request selection: updates from the link first, then frees, table writes and waiting credit words

  logic [31:0] pending;
  logic        candidate_valid;
  logic [4:0]  candidate_path;
  logic        s1_valid;
  logic        s1_refresh;

  logic       merge_free;
  logic       take_update;
  logic       take_free;
  logic       take_alloc;
  logic       take_refresh;
  logic       select_valid;
  logic [4:0] select_path;

  assign merge_free = update_valid && free_path == update_path;
  assign take_update = update_valid && !sweep_active;
  assign take_free = free_valid && !sweep_active && (!update_valid || (merge_free && !update_check));
  assign take_alloc = alloc_valid && !sweep_active && !update_valid && !free_valid;
  assign take_refresh = candidate_valid && pending[candidate_path] && !sweep_active && !update_valid
                        && !free_valid && !alloc_valid && !s1_refresh && !credit_valid;

  assign free_ready = take_free;
  assign alloc_ready = take_alloc;
  assign select_valid = take_update || take_free || take_alloc || take_refresh;

  always_comb begin
    if (update_valid)
      select_path = update_path;
    else if (free_valid)
      select_path = free_path;
    else if (alloc_valid)
      select_path = alloc_path;
    else
      select_path = candidate_path;
  end

  assign ram_read_enable = select_valid;
  assign ram_read_address = select_path;

  // operands: a path keeps its granted total and the difference granted minus received, so that every
  // operation, a credit sync included (granted = sync total + difference), is one addition per counter

  logic [5:0]  free_part;
  logic [11:0] granted_add;
  logic [11:0] difference_add;
  logic [5:0]  words;
  logic        cancelled;
  logic [4:0]  s1_path;

  assign free_part = take_free ? free_count : 6'd0;

  // A header takes the path's free room as it is before its own count. The end or abort of a packet
  // refused in stage 1 may already be here, and it then counts nothing.
  assign cancelled = refused && !update_sync && !update_check && update_path == s1_path;
  assign words = (update_probe || cancelled) ? 6'd0 : update_value[5:0];

  always_comb begin
    granted_add = 12'(free_part);
    difference_add = 12'(free_part);
    if (take_alloc) begin
      granted_add = {3'd0, alloc_credits};
      difference_add = {3'd0, alloc_credits};
    end else if (take_update && update_sync) begin
      granted_add = update_value + 12'(free_part);
    end else if (take_update && update_free) begin
      granted_add = 12'(words) + 12'(free_part);
    end else if (take_update) begin
      difference_add = 12'(free_part) - 12'(words);
    end
  end

  // stage 1: counters read

  logic [5:0]  s1_need;
  logic        s1_counted;
  logic        s1_sync;
  logic        s1_alloc;
  logic        s1_word;
  logic [11:0] s1_granted_add;
  logic [11:0] s1_difference_add;
  logic        s1_forward;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    s1_path <= select_path;
    s1_sync <= take_update && update_sync;
    s1_alloc <= take_alloc;
    s1_refresh <= take_refresh;
    s1_word <= (take_update && (update_sync || update_free)) || take_free || take_alloc || take_refresh;
    s1_granted_add <= granted_add;
    s1_difference_add <= difference_add;
    s1_need <= (take_update && update_check) ? update_value[5:0] : 6'd0;
    s1_counted <= !update_probe;
    s1_forward <= s1_valid && s1_path == select_path;
  end

  // read-modify-write; the result is written in the cycle it is formed, and a read of the same path in
  // that cycle still returns the old counters, so the result is kept one cycle for it

  logic [11:0] s2_granted;
  logic [11:0] s2_difference;
  logic [11:0] base_granted;
  logic [11:0] base_difference;
  logic [11:0] next_granted;
  logic [11:0] next_difference;

  always_comb begin
    if (s1_forward) begin
      base_granted = s2_granted;
      base_difference = s2_difference;
    end else begin
      base_granted = ram_read_data[11:0];
      base_difference = ram_read_data[23:12];
    end
  end

  // A packet whose words exceed the free room is refused. A one-word packet is counted in the same
  // update, which is then not written, and a free never merges into a header's update for that reason.
  assign refused = s1_valid && s1_need != 6'd0
                   && (base_difference[11] || (base_difference[10:6] == 5'd0 && base_difference[5:0] < s1_need));

  always_comb begin
    if (s1_alloc) begin
      next_granted = s1_granted_add;
      next_difference = s1_difference_add;
    end else begin
      next_granted = (s1_sync ? base_difference : base_granted) + s1_granted_add;
      next_difference = base_difference + s1_difference_add;
    end
  end

  always_ff @(posedge clk) begin
    s2_granted <= next_granted;
    s2_difference <= (refused && s1_counted) ? base_difference : next_difference;
  end

  assign ram_write_enable = (s1_valid && !(refused && s1_counted)) || sweep_active;
  assign ram_write_address = sweep_active ? sweep_address : s1_path;
  assign ram_write_data = sweep_active ? 46'd0 : {22'd0, next_difference, next_granted};

  // credit word request; a later total of the same path replaces the waiting one, others wait in the pending set

  logic       word_here;
  logic       same_path;
  logic       load_word;
  logic [4:0] credit_path;

  assign word_here = s1_valid && s1_word;
  assign same_path = credit_valid && credit_path == s1_path;
  assign load_word = word_here && (same_path || (!credit_valid && (s1_refresh || pending == 32'd0)));

  // credit_taken clears the valid flag only, and a new word is loaded into an empty register
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_valid <= 1'b0;
    else if (load_word)
      credit_valid <= 1'b1;
    else if (credit_taken)
      credit_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      credit_path <= s1_path;
      credit_total <= next_granted;
    end
  end

  assign credit_hop = {6'd0, credit_path};

  // waiting paths, served in turn

  logic [4:0] pending_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 32'd0;
      pending_pointer <= 5'd0;
    end else begin
      if (take_refresh) begin
        pending[candidate_path] <= 1'b0;
        pending_pointer <= candidate_path + 5'd1;
      end
      if (word_here)
        pending[s1_path] <= !load_word;
    end
  end

  logic [31:0] upper_pending;
  logic [31:0] pick_from;
  logic [31:0] lowest_bit;
  logic [4:0]  lowest_index;

  assign upper_pending = pending & ~((32'd1 << pending_pointer) - 32'd1);
  assign pick_from = (upper_pending != 32'd0) ? upper_pending : pending;
  assign lowest_bit = pick_from & (~pick_from + 32'd1);

  always_comb begin
    lowest_index = 5'd0;
    for (int i = 0; i < 32; i++)
      if (lowest_bit[i])
        lowest_index = lowest_index | 5'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= pending != 32'd0;
  end

  always_ff @(posedge clk) begin
    candidate_path <= lowest_index;
  end

endmodule
