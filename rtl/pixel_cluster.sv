module pixel_cluster #(
  parameter int WINDOW = 12
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             scan_en_i,
  input  logic             freeze_i,
  input  logic             evt_valid_i,
  input  logic [15:0]      evt_number_i,
  input  logic [2:0]       evt_slot_i,
  output logic             evt_take_o,
  output logic             evt_release_o,
  output logic [7:0]       rd_req_o,
  output logic [7:0]       rd_addr_o,
  input  logic [7:0]       rd_gnt_i,
  input  logic [7:0]       rd_valid_i,
  input  logic [7:0][63:0] rd_data_i,
  output logic [4:0]       rsv_count_o,
  input  logic [8:0]       rsv_entry_i,
  input  logic [9:0]       free_i,
  input  logic             head_closed_i,
  output logic             wr_en_o,
  output logic [8:0]       wr_entry_o,
  output logic [31:0]      wr_data_o,
  input  logic             wr_ready_i,
  output logic             end_o,
  output logic [15:0]      end_number_o,
  output logic             end_overflow_o,
  output logic             end_truncated_o,
  output logic [11:0]      end_dropped_o,
  input  logic             end_ready_i
);
endmodule
