module tap_ctrl
  import cic_pkg::*;
(
  input  logic         tck_i,
  input  logic         trst_ni,
  input  logic         tms_i,
  input  logic         tdi_i,
  output logic         tdo_o,
  output logic         bsr_capture_o,
  output logic         bsr_shift_o,
  output logic         bsr_update_o,
  output logic         bsr_extest_o,
  input  logic         bsr_tdo_i,
  output logic         bist_start_req_o,
  input  logic         bist_start_ack_i,
  input  logic         bist_busy_i,
  input  logic         bist_done_i,
  input  logic         bist_fail_i,
  output logic [3:0]   bist_select_o,
  input  bist_result_t bist_result_i
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BIST_SELECT = 4'b1010;
  localparam logic [3:0] BIST_RESULT = 4'b1011;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam int RESULT_BITS = $bits(bist_result_t);

  state_t                 state_q;
  state_t                 state_next;
  logic [3:0]             ir_shift_q;
  logic [3:0]             ir_q;
  logic                   bsr_selected;
  logic [RESULT_BITS-1:0] dr_q;
  logic [RESULT_BITS-1:0] dr_next;
  logic                   tdo_q;
  logic                   request_q;
  logic [3:0]             select_q;
  logic                   ack;
  logic                   ack_q;
  logic                   busy;
  logic                   done;
  logic                   fail;

  // controller
  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_next = tms_i ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms_i ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms_i ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms_i ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms_i ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms_i ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms_i ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms_i ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms_i ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms_i ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms_i ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms_i ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms_i ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms_i ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms_i ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms_i ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      ir_shift_q <= SAMPLE_PRELOAD;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= SAMPLE_PRELOAD;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi_i, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      ir_q <= BYPASS;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= BYPASS;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // boundary-scan register
  assign bsr_selected = ir_q == EXTEST || ir_q == SAMPLE_PRELOAD;
  assign bsr_capture_o = bsr_selected && state_q == CAPTURE_DR;
  assign bsr_shift_o = bsr_selected && state_q == SHIFT_DR;
  assign bsr_update_o = bsr_selected && state_q == UPDATE_DR;
  assign bsr_extest_o = ir_q == EXTEST;

  // status from the core
  // The core changes busy, done and fail one at a time and far enough apart that
  // these synchronizers see them in order. Busy is shown only while done is clear
  // and fail only while done is set, so a capture shows the status of one run.
  sync_2ff u_ack_sync (
    .clk_i (tck_i),
    .rst_ni(trst_ni),
    .d_i   (bist_start_ack_i),
    .q_o   (ack)
  );

  sync_2ff u_busy_sync (
    .clk_i (tck_i),
    .rst_ni(trst_ni),
    .d_i   (bist_busy_i),
    .q_o   (busy)
  );

  sync_2ff u_done_sync (
    .clk_i (tck_i),
    .rst_ni(trst_ni),
    .d_i   (bist_done_i),
    .q_o   (done)
  );

  sync_2ff u_fail_sync (
    .clk_i (tck_i),
    .rst_ni(trst_ni),
    .d_i   (bist_fail_i),
    .q_o   (fail)
  );

  // BIST data registers share one shift register, entered at their own length
  always_comb begin
    dr_next = {tdi_i, dr_q[RESULT_BITS-1:1]};
    case (ir_q)
      BIST_STATUS: dr_next[2] = tdi_i;
      BIST_SELECT: dr_next[3] = tdi_i;
      BIST_RESULT: dr_next[RESULT_BITS-1] = tdi_i;
      default: dr_next[0] = tdi_i;
    endcase
  end

  always_ff @(posedge tck_i) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        BIST_START: dr_q[0] <= request_q;
        BIST_STATUS: dr_q[2:0] <= {fail && done, done, busy && !done};
        BIST_SELECT: dr_q[3:0] <= select_q;
        BIST_RESULT: dr_q <= bist_result_i;
        default: dr_q[0] <= 1'b0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_next;
    end
  end

  // the request is cleared only by the rising edge of the acknowledge, so a request made while an
  // old acknowledge is still high waits for the core to see it low and then high again.
  always_ff @(posedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
      select_q <= '0;
    end else begin
      ack_q <= ack;
      if (state_q == UPDATE_DR && ir_q == BIST_START && dr_q[0]) begin
        request_q <= 1'b1;
      end else if (ack && !ack_q) begin
        request_q <= 1'b0;
      end
      if (state_q == UPDATE_DR && ir_q == BIST_SELECT) begin
        select_q <= dr_q[3:0];
      end
    end
  end

  assign bist_start_req_o = request_q;
  assign bist_select_o = select_q;

  // test data out, low outside the shift states
  always_ff @(negedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= bsr_selected ? bsr_tdo_i : dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo_o = tdo_q;

endmodule
