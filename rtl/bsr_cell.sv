module bsr_cell #(
  parameter bit OUTPUT = 1'b0
) (
  input  logic tck_i,
  input  logic trst_ni,
  input  logic capture_i,
  input  logic shift_i,
  // an input cell only observes its pad and leaves these two open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic update_i,
  input  logic extest_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_in_i,
  output logic scan_out_o,
  input  logic data_i,
  output logic data_o
);

  logic shift_q;

  // capture and shift
  always_ff @(posedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      shift_q <= 1'b0;
    end else if (capture_i) begin
      shift_q <= data_i;
    end else if (shift_i) begin
      shift_q <= scan_in_i;
    end
  end

  assign scan_out_o = shift_q;

  // update stage, only where the cell can drive a pad
  if (OUTPUT) begin : g_output
    logic update_q;

    always_ff @(negedge tck_i or negedge trst_ni) begin
      if (!trst_ni) begin
        update_q <= 1'b0;
      end else if (update_i) begin
        update_q <= shift_q;
      end
    end

    assign data_o = extest_i ? update_q : data_i;
  end else begin : g_input
    assign data_o = data_i;
  end

endmodule
