module outbuf
  import cic_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         clear_i,
  input  logic         push_i,
  input  logic [63:0]  push_data_i,
  output logic         push_ready_o,
  output logic         pop_ready_o,
  input  logic         pop_i,
  output logic         pop_valid_o,
  output logic [63:0]  pop_data_o,
  output logic         empty_o,
  input  logic         bist_en_i,
  input  bist_cmd_t    bist_cmd_i,
  output bist_result_t bist_result_o
);
endmodule
