module tl_regs (
  input  logic            cfg_clk,
  input  logic            cfg_rst_n,
  input  logic            reg_req,
  input  logic            reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]      reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  input  logic            clk,
  input  logic            rst_n,

  output logic [7:0]      lane_fec_enable,
  output logic            table_write_valid,
  output logic [1:0]      table_write_port,
  output logic [4:0]      table_write_path,
  output logic [45:0]     table_write_entry,
  output logic            table_write_set_valid,
  input  logic [3:0]      table_write_done,

  input  logic [7:0]      lane_rx_ready,
  input  logic [7:0]      lane_tx_ready,
  input  logic [3:0]      port_aligned,
  input  logic            credit_cleared,
  input  logic [3:0]      ad_in_up,
  input  logic [3:0]      ad_out_up,
  input  logic [3:0][31:0] path_valid,

  input  logic [3:0]      hec_error,
  input  logic [3:0][1:0] dropped,
  input  logic [7:0]      lane_corrected,
  input  logic [7:0]      lane_uncorrectable,
  input  logic [7:0]      lane_overflow
);

  localparam logic [31:0] ID = 32'h55544C01;

  // cfg_clk side
  logic        request_seen;
  logic        cfg_request;
  logic        ack_synced;
  logic        start;
  logic        request_write;
  logic [5:0]  request_index;
  logic [31:0] request_data;
  logic        core_ack;
  logic        core_busy;
  logic        busy_synced;
  logic [31:0] core_rdata;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= reg_req;
  end

  // a request starts only while the core side is idle, since after a cfg reset that cut a request the
  // core side may still perform it, and its acknowledge must not answer the next one
  assign start = request_seen & !cfg_request & !ack_synced & !busy_synced;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_request <= 1'b0;
    else if (start)
      cfg_request <= 1'b1;
    else if (ack_synced && !request_seen)
      cfg_request <= 1'b0;
  end

  // the payload has no reset, so a cfg reset cannot change a request that clk_core may still take
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_index <= reg_addr[7:2];
      request_data <= reg_wdata;
    end
  end

  tl_sync u_sync_ack (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  tl_sync u_sync_busy (
    .clk (cfg_clk),
    .d   (core_busy),
    .q   (busy_synced)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= ack_synced & cfg_request;
  end

  always_ff @(posedge cfg_clk)
    if (ack_synced && cfg_request && !reg_ack)
      reg_rdata <= core_rdata;

  // clk_core side
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE,
    DONE
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        access_write;
  logic [5:0]  access_index;
  logic [31:0] access_data;
  logic [31:0] path_low;
  logic [13:0] path_high;
  logic [31:0] read_data;

  tl_sync u_sync_request (
    .clk (clk),
    .d   (cfg_request),
    .q   (request_synced)
  );

  always_ff @(posedge clk) begin
    if (state == IDLE && request_synced) begin
      access_write <= request_write;
      access_index <= request_index;
      access_data <= request_data;
    end
  end

  // high from the cycle after a request is taken until the cycle after the core side is idle again
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_busy <= 1'b0;
    else
      core_busy <= state != IDLE || request_synced;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      table_write_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_synced)
            state <= ACCESS;
        end
        ACCESS: begin
          if (access_write && access_index == 6'h12) begin
            table_write_valid <= 1'b1;
            state <= TABLE;
          end else begin
            core_ack <= 1'b1;
            state <= DONE;
          end
        end
        TABLE: begin
          if (table_write_done[table_write_port]) begin
            table_write_valid <= 1'b0;
            core_ack <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_synced) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_fec_enable <= 8'hFF;
    else if (state == ACCESS && access_write && access_index == 6'h01)
      lane_fec_enable <= access_data[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_low <= '0;
      path_high <= '0;
    end else if (state == ACCESS && access_write) begin
      if (access_index == 6'h10)
        path_low <= access_data;
      if (access_index == 6'h11)
        path_high <= access_data[13:0];
    end
  end

  // the staged entry and the command fields stay put while the table write is in progress
  assign table_write_entry = {path_high, path_low};
  assign table_write_path = access_data[4:0];
  assign table_write_port = access_data[6:5];
  assign table_write_set_valid = access_data[8];

  // error counters
  logic [3:0][15:0] hec_count;
  logic [3:0][15:0] dropped_count;
  logic [7:0][7:0]  corrected_count;
  logic [7:0][7:0]  uncorrectable_count;
  logic [7:0][7:0]  overflow_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hec_count <= '0;
      dropped_count <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      overflow_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        hec_count[p] <= hec_count[p] + 16'(hec_error[p]);
        dropped_count[p] <= dropped_count[p] + 16'(dropped[p]);
      end
      for (int n = 0; n < 8; n++) begin
        corrected_count[n] <= corrected_count[n] + 8'(lane_corrected[n]);
        uncorrectable_count[n] <= uncorrectable_count[n] + 8'(lane_uncorrectable[n]);
        overflow_count[n] <= overflow_count[n] + 8'(lane_overflow[n]);
      end
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    case (access_index[5:2])
      4'h0: begin
        case (access_index[1:0])
          2'd0: read_data = ID;
          2'd1: read_data = {24'd0, lane_fec_enable};
          2'd2: read_data = {ad_out_up, ad_in_up, 3'd0, credit_cleared, port_aligned, lane_tx_ready, lane_rx_ready};
          default: read_data = '0;
        endcase
      end
      4'h1: read_data = {dropped_count[access_index[1:0]], hec_count[access_index[1:0]]};
      4'h2, 4'h3: read_data = {8'd0, overflow_count[access_index[2:0]], uncorrectable_count[access_index[2:0]],
                               corrected_count[access_index[2:0]]};
      4'h4: begin
        if (access_index[1:0] == 2'd0)
          read_data = path_low;
        else if (access_index[1:0] == 2'd1)
          read_data = {18'd0, path_high};
      end
      4'h5: read_data = path_valid[access_index[1:0]];
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk)
    if (state == ACCESS)
      core_rdata <= access_write ? 32'd0 : read_data;

endmodule
