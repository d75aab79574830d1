module config_regs (
  input  logic            clk_i,
  input  logic            rst_ni,
  input  logic            wr_toggle_i,
  input  logic [6:0]      wr_addr_i,
  input  logic [15:0]     wr_data_i,
  input  logic            rd_toggle_i,
  input  logic [6:0]      rd_addr_i,
  output logic [15:0]     rd_data_o,
  output logic [7:0][7:0] fe_delay_o,
  input  logic            trigger_i,
  input  logic            trigger_refused_i,
  input  logic            event_lost_i,
  input  logic            trailer_i,
  input  logic            trailer_overflow_i,
  input  logic            trailer_truncated_i,
  input  logic [11:0]     trailer_dropped_i,
  input  logic            bist_busy_i,
  input  logic            bist_done_i,
  input  logic            bist_fail_i
);
endmodule
