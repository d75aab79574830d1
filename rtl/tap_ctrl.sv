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
endmodule
