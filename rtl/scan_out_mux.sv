module scan_out_mux (
  input  logic data_i,
  input  logic test_mode_i,
  output logic data_o
);

  logic scan_data;

  // the chain's last flop is joined to this tie's net after stitching
  sg13g2_tielo u_scan_tie (
    .L_LO(scan_data)
  );

  sg13g2_mux2_1 u_cell (
    .A0(data_i),
    .A1(scan_data),
    .S (test_mode_i),
    .X (data_o)
  );

endmodule
