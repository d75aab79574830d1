module config_regs (
  input  logic            clk_i,
  input  logic            rst_ni,
  input  logic            wr_toggle_i,
  input  logic [6:0]      wr_addr_i,
  input  logic [15:0]     wr_data_i,
  input  logic            rd_toggle_i,
  input  logic [6:0]      rd_addr_i,
  output logic [15:0]     rd_data_o,
  output logic [7:0][7:0] fe_delay_o,
  input  logic            trigger_i,
  input  logic            trigger_refused_i,
  input  logic            event_lost_i,
  input  logic            trailer_i,
  input  logic            trailer_overflow_i,
  input  logic            trailer_truncated_i,
  input  logic [11:0]     trailer_dropped_i,
  input  logic            bist_busy_i,
  input  logic            bist_done_i,
  input  logic            bist_fail_i
);

  localparam logic [15:0] ID = 16'hC1C0;
  localparam logic [7:0]  FE_DELAY_RESET = 8'h08;

  logic            wr_level;
  logic            wr_seen_q;
  logic            rd_level;
  logic            rd_seen_q;
  logic            write;
  logic            read;
  logic [15:0]     scratch_q;
  logic [7:0][7:0] fe_delay_q;
  logic            trigger_error_q;
  logic            event_lost_q;
  logic [15:0]     trigger_count_q;
  logic [15:0]     overflow_count_q;
  logic [15:0]     trunc_count_q;
  logic [15:0]     dropped_count_q;
  logic [15:0]     error_count_q;
  logic [15:0]     lost_count_q;
  logic [15:0]     read_value;
  logic [15:0]     rd_data_q;

  function automatic logic [15:0] add_saturating(input logic [15:0] value, input logic [11:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {5'b0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // toggles from the SPI slave
  // the detectors reset to the SPI toggles' reset value, so no access is replayed after rst_ni.
  sync_2ff u_wr_sync (
    .clk_i (clk_i),
    .rst_ni(rst_ni),
    .d_i   (wr_toggle_i),
    .q_o   (wr_level)
  );

  sync_2ff u_rd_sync (
    .clk_i (clk_i),
    .rst_ni(rst_ni),
    .d_i   (rd_toggle_i),
    .q_o   (rd_level)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      wr_seen_q <= 1'b0;
      rd_seen_q <= 1'b0;
    end else begin
      wr_seen_q <= wr_level;
      rd_seen_q <= rd_level;
    end
  end

  assign write = wr_level ^ wr_seen_q;
  assign read = rd_level ^ rd_seen_q;

  // writable registers
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      scratch_q <= '0;
      fe_delay_q <= {8{FE_DELAY_RESET}};
    end else if (write) begin
      if (wr_addr_i == 7'h01) begin
        scratch_q <= wr_data_i;
      end
      if (wr_addr_i[6:3] == 4'h2) begin
        fe_delay_q[wr_addr_i[2:0]] <= wr_data_i[7:0];
      end
    end
  end

  assign fe_delay_o = fe_delay_q;

  // status and counters
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      trigger_error_q <= 1'b0;
      event_lost_q <= 1'b0;
      trigger_count_q <= '0;
      overflow_count_q <= '0;
      trunc_count_q <= '0;
      dropped_count_q <= '0;
      error_count_q <= '0;
      lost_count_q <= '0;
    end else begin
      if (trigger_refused_i) begin
        trigger_error_q <= 1'b1;
        error_count_q <= add_saturating(error_count_q, 12'd1);
      end
      if (event_lost_i) begin
        event_lost_q <= 1'b1;
        lost_count_q <= add_saturating(lost_count_q, 12'd1);
      end
      if (trigger_i) begin
        trigger_count_q <= trigger_count_q + 16'd1;
      end
      if (trailer_i) begin
        if (trailer_overflow_i) begin
          overflow_count_q <= add_saturating(overflow_count_q, 12'd1);
        end
        if (trailer_truncated_i) begin
          trunc_count_q <= add_saturating(trunc_count_q, 12'd1);
        end
        dropped_count_q <= add_saturating(dropped_count_q, trailer_dropped_i);
      end
    end
  end

  // read, held until the next read
  always_comb begin
    read_value = '0;
    case (rd_addr_i)
      7'h00: read_value = ID;
      7'h01: read_value = scratch_q;
      // busy and fail as the TAP shows them: busy only while done is clear, fail only while it is set
      7'h02: read_value = {11'd0, bist_fail_i && bist_done_i, bist_done_i, bist_busy_i && !bist_done_i, event_lost_q, trigger_error_q};
      7'h03: read_value = trigger_count_q;
      7'h04: read_value = overflow_count_q;
      7'h05: read_value = trunc_count_q;
      7'h06: read_value = dropped_count_q;
      7'h07: read_value = error_count_q;
      7'h08: read_value = lost_count_q;
      7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17: read_value = {8'd0, fe_delay_q[rd_addr_i[2:0]]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rd_data_q <= '0;
    end else if (read) begin
      rd_data_q <= read_value;
    end
  end

  assign rd_data_o = rd_data_q;

endmodule
