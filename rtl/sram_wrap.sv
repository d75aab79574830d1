module sram_wrap
  import cic_pkg::*;
#(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 scan_en_i,
  input  logic                 req_i,
  input  logic                 we_i,
  input  logic [ADDR_BITS-1:0] addr_i,
  input  logic [DATA_BITS-1:0] wdata_i,
  output logic [DATA_BITS-1:0] rdata_o,
  input  logic                 bist_en_i,
  input  bist_cmd_t            bist_cmd_i,
  output bist_result_t         bist_result_o
);
endmodule
