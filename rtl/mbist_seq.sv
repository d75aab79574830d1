module mbist_seq
  import cic_pkg::*;
#(
  parameter int ADDR_BITS = 8
) (
  input  logic      clk_i,
  input  logic      rst_ni,
  input  logic      start_i,
  output logic      busy_o,
  output logic      done_o,
  output bist_cmd_t cmd_o
);
endmodule
