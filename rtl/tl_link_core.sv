module tl_link_core (
  input  logic clk,
  input  logic rst_n,

  input  logic lane_armed,
  input  logic lane_linked,

  output logic core_up,
  output logic linked,
  output logic flush
);

  typedef enum logic [1:0] {
    FLUSH,
    UP,
    LINKED
  } state_t;

  state_t state;
  logic [1:0] flush_age;
  logic   flush_open;
  logic   go_up;
  logic   armed_sync;
  logic   linked_sync;
  logic   armed_seen;
  logic   linked_seen;

  tl_sync #(.WIDTH(2)) u_sync_lane_state (
    .clk (clk),
    .d   ({lane_armed, lane_linked}),
    .q   ({armed_sync, linked_sync})
  );

  // one stage more than the pointer synchronizers, so a pointer that stopped
  // with the lane state has settled when the state is seen
  always_ff @(posedge clk) begin
    armed_seen <= armed_sync;
    linked_seen <= linked_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH;
      core_up <= 1'b0;
    end else begin
      case (state)
        FLUSH:
          if (go_up) begin
            state <= UP;
            core_up <= 1'b1;
          end
        UP:
          if (!armed_seen) begin
            state <= FLUSH;
            core_up <= 1'b0;
          end else if (linked_seen) begin
            state <= LINKED;
          end
        default:
          if (!linked_seen) begin
            state <= FLUSH;
            core_up <= 1'b0;
          end
      endcase
    end
  end

  assign linked = state == LINKED;

  // requests made up to the cycle in which the ready flag falls are still served,
  // so the pointers are flushed from the fourth cycle of the state on
  always_ff @(posedge clk) begin
    if (!rst_n || state != FLUSH)
      flush_age <= '0;
    else if (!flush_open)
      flush_age <= flush_age + 2'd1;
  end

  assign flush_open = flush_age == 2'd2;

  // the core pointers follow the lane pointers only once the lane has stopped
  // watching them, and the state moves on after one such cycle
  assign go_up = state == FLUSH && flush && armed_seen && !linked_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush <= 1'b0;
    else
      flush <= state == FLUSH && flush_open && !linked_seen && !go_up;
  end

endmodule
