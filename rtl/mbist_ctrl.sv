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
endmodule
