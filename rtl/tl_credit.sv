module tl_credit
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        update_valid,
  input  logic        update_sync,
  input  logic [4:0]  update_path,
  input  logic [11:0] update_value,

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

  logic        sweep_active;
  logic [4:0]  sweep_address;

  logic        s1_valid;
  logic [4:0]  s1_path;
  logic        s1_receive;
  logic        s1_sync;
  logic [11:0] s1_value;
  logic [5:0]  s1_free;
  logic        s1_alloc;
  logic        s1_refresh;
  logic        s1_word;
  logic        s1_forward_near;
  logic        s1_forward_far;

  logic        s2_valid;
  logic [4:0]  s2_path;
  logic [11:0] s2_granted;
  logic [11:0] s2_received;

  logic [11:0] s3_granted;
  logic [11:0] s3_received;

  logic [31:0] pending;
  logic [4:0]  pending_pointer;
  logic        candidate_valid;
  logic [4:0]  candidate_path;
  logic [4:0]  credit_path;

  // clearing sweep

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

  // request selection

  logic       merge_free;
  logic       take_update;
  logic       take_free;
  logic       take_alloc;
  logic       take_refresh;
  logic       select_valid;
  logic [4:0] select_path;

  assign merge_free = update_valid && (free_path == update_path);
  assign take_update = update_valid && !sweep_active;
  assign take_free = free_valid && !sweep_active && (!update_valid || merge_free);
  assign take_alloc = alloc_valid && !sweep_active && !update_valid && !free_valid;
  assign take_refresh = candidate_valid && pending[candidate_path] && !sweep_active && !update_valid
                        && !free_valid && !alloc_valid && !s1_refresh && (!credit_valid || credit_taken);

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

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    s1_path <= select_path;
    s1_receive <= take_update && !update_sync;
    s1_sync <= take_update && update_sync;
    s1_value <= take_alloc ? {3'd0, alloc_credits} : update_value;
    s1_free <= take_free ? free_count : 6'd0;
    s1_alloc <= take_alloc;
    s1_refresh <= take_refresh;
    s1_word <= (take_update && update_sync) || take_free || take_alloc || take_refresh;
    s1_forward_near <= s1_valid && (s1_path == select_path);
    s1_forward_far <= s2_valid && (s2_path == select_path);
  end

  // read-modify-write, forwarding the two updates still ahead of the ram

  logic [11:0] base_granted;
  logic [11:0] base_received;
  logic [11:0] sync_delta;
  logic [11:0] next_granted;
  logic [11:0] next_received;

  always_comb begin
    if (s1_forward_near) begin
      base_granted = s2_granted;
      base_received = s2_received;
    end else if (s1_forward_far) begin
      base_granted = s3_granted;
      base_received = s3_received;
    end else begin
      base_granted = ram_read_data[11:0];
      base_received = ram_read_data[23:12];
    end
  end

  assign sync_delta = s1_sync ? s1_value - base_received : 12'd0;

  always_comb begin
    if (s1_alloc) begin
      next_granted = s1_value;
      next_received = 12'd0;
    end else begin
      next_granted = base_granted + {6'd0, s1_free} + sync_delta;
      if (s1_sync)
        next_received = s1_value;
      else if (s1_receive)
        next_received = base_received + s1_value;
      else
        next_received = base_received;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_path <= s1_path;
    s2_granted <= next_granted;
    s2_received <= next_received;
    s3_granted <= s2_granted;
    s3_received <= s2_received;
  end

  assign ram_write_enable = s2_valid || sweep_active;
  assign ram_write_address = sweep_active ? sweep_address : s2_path;
  assign ram_write_data = sweep_active ? 46'd0 : {22'd0, s2_received, s2_granted};

  // credit word request, merging later totals of the same path

  logic        word_here;
  logic        register_free;
  logic        same_path;
  logic        load_word;

  assign word_here = s1_valid && s1_word;
  assign register_free = !credit_valid || credit_taken;
  assign same_path = credit_valid && !credit_taken && (credit_path == s1_path);
  assign load_word = word_here && (same_path || (register_free && (s1_refresh || pending == 32'd0)));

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

  // paths waiting for the request register, served in turn

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 32'd0;
      pending_pointer <= 5'd0;
    end else begin
      if (take_refresh) begin
        pending[candidate_path] <= 1'b0;
        pending_pointer <= candidate_path + 5'd1;
      end
      if (word_here && !load_word)
        pending[s1_path] <= 1'b1;
      else if (load_word)
        pending[s1_path] <= 1'b0;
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
      candidate_valid <= (pending != 32'd0);
  end

  always_ff @(posedge clk) begin
    candidate_path <= lowest_index;
  end

endmodule
