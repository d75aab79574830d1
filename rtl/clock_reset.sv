module clock_reset (
  input  logic       clk_i,
  input  logic       rst_ni,
  input  logic       spi_sclk_i,
  input  logic       spi_cs_ni,
  input  logic       test_mode_i,
  input  logic       scan_en_i,
  output logic       link_clk_o,
  output logic       fe_clk_o,
  output logic       link_tick_o,
  output logic       spi_clk_o,
  output logic       core_rst_no,
  output logic       link_rst_no,
  output logic       spi_rst_no
);
endmodule
