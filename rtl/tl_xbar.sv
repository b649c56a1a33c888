module tl_xbar (
  input  logic [7:0]           src_valid,
  input  logic [7:0][63:0]     src_data,
  input  logic [7:0]           src_last,
  input  logic [7:0]           src_abort,
  output logic [7:0]           src_ready,

  input  logic [7:0]           lock_valid,
  input  logic [7:0]           lock_waiting,
  input  logic [7:0][7:0]      lock_source,
  output logic [7:0]           out_end,

  output logic [7:0]           out_valid,
  output logic [7:0][63:0]     out_data,
  output logic [7:0]           out_last,
  output logic [7:0]           out_abort,
  input  logic [7:0]           out_ready
);

  logic [7:0] open_output;

  assign open_output = lock_valid & ~lock_waiting & out_ready;

  // the output buffers register the words, so the crossbar holds no state of its own; an
  // output granted to an input that still finishes a packet elsewhere waits for it
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      src_ready[i] = 1'b0;
      for (int o = 0; o < 8; o++)
        src_ready[i] = src_ready[i] | (lock_source[o][i] & open_output[o]);
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic offered;
      offered = 1'b0;
      out_data[o] = '0;
      out_last[o] = 1'b0;
      out_abort[o] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        offered = offered | (lock_source[o][i] & src_valid[i]);
        out_data[o] = out_data[o] | ({64{lock_source[o][i]}} & src_data[i]);
        out_last[o] = out_last[o] | (lock_source[o][i] & src_last[i]);
        out_abort[o] = out_abort[o] | (lock_source[o][i] & src_abort[i]);
      end
      out_valid[o] = open_output[o] & offered;
      out_end[o] = out_valid[o] & (out_last[o] | out_abort[o]);
    end
  end

endmodule
