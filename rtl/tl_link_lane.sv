module tl_link_lane (
  input  logic clk,
  input  logic rst_n,

  input  logic enable,
  input  logic core_up,

  output logic armed,
  output logic linked,
  output logic pointer_clear
);

  logic core_up_sync;

  tl_sync u_sync_core_up (
    .clk (clk),
    .d   (core_up),
    .q   (core_up_sync)
  );

  // armed once the core side has been seen down since this side's reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      linked <= 1'b0;
    end else begin
      armed <= armed || !core_up_sync;
      linked <= armed && core_up_sync && enable;
    end
  end

  // the pointer of this side is cleared only while the core side is down, so it
  // never jumps while the core side watches it
  assign pointer_clear = !rst_n && !core_up_sync;

endmodule
