module tl_block_sync
  import tl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [65:0]  phy_rx_data,

  input  logic         frame_slip,
  input  logic         lock_retry,

  output logic         block_lock,
  output logic         block_valid,
  output logic [131:0] block_data,
  output logic [3:0]   block_index,
  output logic         block_held
);

  logic [65:0]  data_in;
  logic [65:0]  data_previous;
  logic [65:0]  aligned;
  logic [65:0]  aligned_previous;
  logic [131:0] window;
  logic [6:0]   offset;
  logic         phase;
  logic         strobe;
  logic         sync_valid;
  logic         skip;
  logic [5:0]   good_count;
  logic [63:0]  bad_history;
  logic [4:0]   bad_count;
  logic [4:0]   bad_count_next;
  logic         slip;
  logic         retry_pending;
  logic         hold_pending;
  logic [3:0]   index;
  logic [3:0]   index_next;

  // input gearbox
  always_ff @(posedge clk) begin
    data_in <= phy_rx_data;
    data_previous <= data_in;
    aligned <= 66'(window >> offset);
    aligned_previous <= aligned;
  end

  assign window = {data_in, data_previous};
  assign strobe = phase;
  assign sync_valid = aligned_previous[0] ^ aligned_previous[1];

  // bit slip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      phase <= 1'b0;
    end else if (slip && offset == 7'd65) begin
      offset <= '0;
    end else begin
      if (slip)
        offset <= offset + 7'd1;
      phase <= !phase;
    end
  end

  // block lock
  assign bad_count_next = bad_count + {4'd0, !sync_valid} - {4'd0, bad_history[63]};

  always_comb begin
    slip = 1'b0;
    if (strobe && !skip) begin
      if (!block_lock)
        slip = !sync_valid;
      else
        slip = bad_count_next == 5'd16 || retry_pending;
    end
  end

  // a repeated payload can show valid sync fields at a wrong bit, so the
  // decoder gives up a lock that yields no frame and the search moves on
  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock)
      retry_pending <= 1'b0;
    else if (lock_retry)
      retry_pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_lock <= 1'b0;
      skip <= 1'b0;
      good_count <= '0;
      bad_history <= '0;
      bad_count <= '0;
    end else if (strobe) begin
      skip <= slip;
      if (skip) begin
        good_count <= '0;
      end else if (!block_lock) begin
        if (!sync_valid)
          good_count <= '0;
        else if (good_count == 6'd63)
          block_lock <= 1'b1;
        else
          good_count <= good_count + 6'd1;
        bad_history <= '0;
        bad_count <= '0;
      end else if (slip) begin
        block_lock <= 1'b0;
        good_count <= '0;
      end else begin
        bad_history <= {bad_history[62:0], !sync_valid};
        bad_count <= bad_count_next;
      end
    end
  end

  // place in the fec frame
  always_comb begin
    if (hold_pending)
      index_next = index;
    else if (index == 4'(FRAME_BLOCKS - 1))
      index_next = '0;
    else
      index_next = index + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock) begin
      index <= 4'(FRAME_BLOCKS - 1);
      hold_pending <= 1'b0;
    end else begin
      if (strobe) begin
        index <= index_next;
        hold_pending <= 1'b0;
      end
      if (frame_slip)
        hold_pending <= 1'b1;
    end
  end

  // block out
  always_ff @(posedge clk) begin
    if (!rst_n)
      block_valid <= 1'b0;
    else
      block_valid <= strobe && block_lock;
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      block_data <= {aligned, aligned_previous};
      block_index <= index_next;
      block_held <= hold_pending;
    end
  end

endmodule
