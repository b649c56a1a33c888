module tl_xbar #(
  parameter int PORT_DEPTH = 4,
  parameter int ADAPTER_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           src_valid,
  input  logic [7:0][63:0]     src_data,
  input  logic [7:0]           src_last,
  input  logic [7:0]           src_abort,
  output logic [7:0]           src_ready,

  input  logic [7:0]           lock_valid,
  input  logic [7:0][7:0]      lock_source,
  output logic [7:0]           out_end,

  output logic [7:0]           out_valid,
  output logic [7:0][63:0]     out_data,
  output logic [7:0]           out_last,
  output logic [7:0]           out_abort,
  input  logic [7:0]           out_credit
);

  logic [7:0][3:0] used;
  logic [7:0]      room;
  logic [7:0]      move;

  // downstream slots per output
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      if (o < 4)
        room[o] = used[o] < 4'(PORT_DEPTH);
      else
        room[o] = used[o] < 4'(ADAPTER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!rst_n)
        used[o] <= '0;
      else if (move[o] && !out_credit[o])
        used[o] <= used[o] + 4'd1;
      else if (!move[o] && out_credit[o])
        used[o] <= used[o] - 4'd1;
    end
  end

  // source handshake
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      src_ready[i] = 1'b0;
      for (int o = 0; o < 8; o++)
        src_ready[i] = src_ready[i] | (lock_source[o][i] & lock_valid[o] & room[o]);
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic offered;
      logic ending;
      offered = 1'b0;
      ending = 1'b0;
      for (int i = 0; i < 8; i++) begin
        offered = offered | (lock_source[o][i] & src_valid[i]);
        ending = ending | (lock_source[o][i] & (src_last[i] | src_abort[i]));
      end
      move[o] = lock_valid[o] & room[o] & offered;
      out_end[o] = move[o] & ending;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!rst_n)
        out_valid[o] <= 1'b0;
      else
        out_valid[o] <= move[o];
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      logic [63:0] data;
      logic        last;
      logic        abort;
      data = '0;
      last = 1'b0;
      abort = 1'b0;
      for (int i = 0; i < 8; i++) begin
        data = data | ({64{lock_source[o][i]}} & src_data[i]);
        last = last | (lock_source[o][i] & src_last[i]);
        abort = abort | (lock_source[o][i] & src_abort[i]);
      end
      out_data[o] <= data;
      out_last[o] <= last;
      out_abort[o] <= abort;
    end
  end

endmodule
