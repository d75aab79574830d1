module framer (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        tick_i,
  input  logic        pop_ready_i,
  output logic        pop_o,
  input  logic        pop_valid_i,
  input  logic [63:0] pop_data_i,
  output logic [7:0]  dout_o,
  output logic        dclk_o,
  output logic        idle_o
);
endmodule
