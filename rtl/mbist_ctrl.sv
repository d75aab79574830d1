module mbist_ctrl (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        start_req_i,
  output logic        start_ack_o,
  input  logic        drained_i,
  output logic        hold_o,
  output logic        freeze_o,
  output logic        bist_en_o,
  output logic        clear_o,
  output logic        seq_start_o,
  input  logic        seq_short_done_i,
  input  logic        seq_long_done_i,
  input  logic [10:0] fail_i,
  output logic        busy_o,
  output logic        done_o,
  output logic        fail_o
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    FREEZE,
    ENABLE,
    START,
    RUN,
    FINISH,
    DISABLE
  } state_t;

  logic   request;
  logic   request_q;
  logic   request_rise;
  state_t state_q;
  logic   second_q;
  logic   hold_q;
  logic   freeze_q;
  logic   bist_en_q;
  logic   clear_q;
  logic   start_q;
  logic   busy_q;
  logic   done_q;
  logic   fail_q;
  logic   ended_q;
  logic   result_q;
  logic   want_busy;
  logic   want_done;
  logic   want_fail;
  logic   [3:0] gap_q;

  // request from the TAP
  // the synchronizer and the edge detector have no reset, so they follow the request through a
  // core reset and a request that is still high afterwards is not taken as a new rising edge.
  sync_2ff u_request_sync (
    .clk_i (clk_i),
    .rst_ni(1'b1),
    .d_i   (start_req_i),
    .q_o   (request)
  );

  always_ff @(posedge clk_i) begin
    request_q <= request;
  end

  assign request_rise = request && !request_q;
  assign start_ack_o = request;

  // run sequence
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= IDLE;
      second_q <= 1'b0;
      hold_q <= 1'b0;
      freeze_q <= 1'b0;
      bist_en_q <= 1'b0;
      clear_q <= 1'b0;
      start_q <= 1'b0;
      ended_q <= 1'b0;
      result_q <= 1'b0;
    end else begin
      clear_q <= 1'b0;
      start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_rise) begin
            state_q <= HOLD;
            hold_q <= 1'b1;
            ended_q <= 1'b0;
          end
        end
        HOLD: begin
          if (drained_i) begin
            state_q <= FREEZE;
            freeze_q <= 1'b1;
          end
        end
        FREEZE: begin
          second_q <= !second_q;
          if (second_q) begin
            state_q <= ENABLE;
            bist_en_q <= 1'b1;
          end
        end
        ENABLE: begin
          second_q <= !second_q;
          if (second_q) begin
            state_q <= START;
            start_q <= 1'b1;
          end
        end
        START: begin
          state_q <= RUN;
        end
        RUN: begin
          if (seq_short_done_i && seq_long_done_i) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          second_q <= !second_q;
          if (second_q) begin
            state_q <= DISABLE;
            bist_en_q <= 1'b0;
          end
        end
        DISABLE: begin
          second_q <= !second_q;
          if (second_q) begin
            state_q <= IDLE;
            clear_q <= 1'b1;
            freeze_q <= 1'b0;
            hold_q <= 1'b0;
            ended_q <= 1'b1;
            result_q <= |fail_i;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // freeze is raised in the cycle that first sees the core drained, so a clusterizer cannot take a
  // queued overflow event in that cycle and leave a record behind the clear.
  assign freeze_o = freeze_q || (state_q == HOLD && drained_i);

  // status
  // busy, done and fail cross into the TCK domain each through its own
  // synchronizer, and the crossing bound lets each path take up to one TCK
  // period (100 ns). The TAP shows busy only while done is clear and fail only
  // while done is set, so only a change of done changes what a capture of
  // BIST_STATUS shows. The three bits change one at a time, busy, done and fail
  // at the start of a run and fail, done and busy at its end, each STATUS_GAP
  // cycles (133 ns) after the one before. Synchronizers that sample at the
  // same TCK edges therefore see busy and fail settled before the change of
  // done, and every capture shows the status of one run.
  localparam int STATUS_GAP = 16;

  assign want_busy = state_q != IDLE;
  assign want_done = ended_q;
  assign want_fail = ended_q && result_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      gap_q <= '0;
    end else if (gap_q != '0) begin
      gap_q <= gap_q - 4'd1;
    end else if (want_busy) begin
      if (!busy_q) begin
        busy_q <= 1'b1;
        gap_q <= 4'(STATUS_GAP - 1);
      end else if (done_q) begin
        done_q <= 1'b0;
        gap_q <= 4'(STATUS_GAP - 1);
      end else if (fail_q) begin
        fail_q <= 1'b0;
        gap_q <= 4'(STATUS_GAP - 1);
      end
    end else begin
      if (fail_q != want_fail) begin
        fail_q <= want_fail;
        gap_q <= 4'(STATUS_GAP - 1);
      end else if (done_q != want_done) begin
        done_q <= want_done;
        gap_q <= 4'(STATUS_GAP - 1);
      end else if (busy_q) begin
        busy_q <= 1'b0;
        gap_q <= 4'(STATUS_GAP - 1);
      end
    end
  end

  a_status_one_bit: assert property (@(posedge clk_i) disable iff (!rst_ni)
    $countones({busy_q, done_q, fail_q} ^ $past({busy_q, done_q, fail_q})) <= 1);

  assign hold_o = hold_q;
  assign bist_en_o = bist_en_q;
  assign clear_o = clear_q;
  assign seq_start_o = start_q;
  assign busy_o = busy_q;
  assign done_o = done_q;
  assign fail_o = fail_q;

endmodule
