module mbist_collar
  import cic_pkg::*;
#(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 scan_en_i,
  input  logic                 bist_en_i,
  input  bist_cmd_t            cmd_i,
  output logic                 macro_men_o,
  output logic                 macro_wen_o,
  output logic                 macro_ren_o,
  output logic [ADDR_BITS-1:0] macro_addr_o,
  output logic [DATA_BITS-1:0] macro_din_o,
  input  logic [DATA_BITS-1:0] rdata_i,
  output bist_result_t         result_o
);
endmodule
