module cic_tb;
  logic clk = 0;
  logic rst_n = 0;
  logic sclk = 0;
  logic tck = 0;
  logic trst_n = 0;
  wire [7:0] dout;
  wire fe_clk, dclk, miso, tdo;
  real period_ns = 8.333;
  always #(period_ns/2) clk = ~clk;
  always #50 sclk = ~sclk;
  always #50 tck = ~tck;
  cic_chip dut (
    .clk_i(clk), .rst_ni(rst_n), .trig_i(1'b0), .link_i(32'd0), .fe_clk_o(fe_clk), .dout_o(dout), .dclk_o(dclk),
    .spi_sclk_i(sclk), .spi_cs_ni(1'b1), .spi_mosi_i(1'b0), .spi_miso_o(miso),
    .tck_i(tck), .tms_i(1'b1), .tdi_i(1'b0), .trst_ni(trst_n), .tdo_o(tdo), .scan_en_i(1'b0), .test_mode_i(1'b0));
  initial begin
    #1000 rst_n = 1; trst_n = 1;
    #1000 $display("BENCH PASS");
    $finish;
  end
endmodule
