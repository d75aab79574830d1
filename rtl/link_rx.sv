module link_rx (
  input  logic        link_clk_i,
  input  logic        link_rst_ni,
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic [3:0]  link_i,
  input  logic        tick_i,
  output logic        busy_o,
  input  logic        start_i,
  input  logic [2:0]  slot_i,
  output logic        done_o,
  output logic        wr_en_o,
  output logic [7:0]  wr_addr_o,
  output logic [63:0] wr_data_o
);
endmodule
