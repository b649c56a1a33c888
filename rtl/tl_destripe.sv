module tl_destripe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_ctrl,
  input  logic [31:0] in_low,
  input  logic [31:0] in_high,
  input  logic        in_break,

  output logic        out_valid,
  output logic        out_ctrl,
  output logic [63:0] out_data,
  output logic        out_break
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_break <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_break <= in_break;
    end
  end

  always_ff @(posedge clk) begin
    out_ctrl <= in_ctrl;
    out_data <= {in_high, in_low};
  end

endmodule
