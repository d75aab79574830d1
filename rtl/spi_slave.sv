module spi_slave (
  input  logic        spi_clk_i,
  input  logic        rst_ni,
  input  logic        spi_cs_ni,
  input  logic        spi_mosi_i,
  output logic        spi_miso_o,
  output logic        wr_toggle_o,
  output logic [6:0]  wr_addr_o,
  output logic [15:0] wr_data_o,
  output logic        rd_toggle_o,
  output logic [6:0]  rd_addr_o,
  input  logic [15:0] rd_data_i
);
endmodule
