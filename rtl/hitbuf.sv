module hitbuf
  import cic_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         wr_en_i,
  input  logic [7:0]   wr_addr_i,
  input  logic [63:0]  wr_data_i,
  input  logic         pix_req_i,
  input  logic [7:0]   pix_addr_i,
  output logic         pix_gnt_o,
  output logic         pix_valid_o,
  input  logic         strip_req_i,
  input  logic [7:0]   strip_addr_i,
  output logic         strip_gnt_o,
  output logic         strip_valid_o,
  output logic [63:0]  rdata_o,
  input  logic         bist_en_i,
  input  bist_cmd_t    bist_cmd_i,
  output bist_result_t bist_result_o
);
endmodule
