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
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      clear_q <= 1'b0;
      start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_rise) begin
            state_q <= HOLD;
            hold_q <= 1'b1;
            busy_q <= 1'b1;
            done_q <= 1'b0;
            fail_q <= 1'b0;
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
            busy_q <= 1'b0;
            done_q <= 1'b1;
            fail_q <= |fail_i;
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

  assign hold_o = hold_q;
  assign bist_en_o = bist_en_q;
  assign clear_o = clear_q;
  assign seq_start_o = start_q;
  assign busy_o = busy_q;
  assign done_o = done_q;
  assign fail_o = fail_q;

endmodule
