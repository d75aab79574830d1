module bsr_cell #(
  parameter bit OUTPUT = 1'b0
) (
  input  logic tck_i,
  input  logic trst_ni,
  input  logic capture_i,
  input  logic shift_i,
  input  logic update_i,
  input  logic extest_i,
  input  logic scan_in_i,
  output logic scan_out_o,
  input  logic data_i,
  output logic data_o
);
endmodule
