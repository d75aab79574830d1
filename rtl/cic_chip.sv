module cic_chip (
  input  wire        clk_i,
  input  wire        rst_ni,
  input  wire        trig_i,
  input  wire [31:0] link_i,
  output wire        fe_clk_o,
  output wire [7:0]  dout_o,
  output wire        dclk_o,
  input  wire        spi_sclk_i,
  input  wire        spi_cs_ni,
  input  wire        spi_mosi_i,
  output wire        spi_miso_o,
  input  wire        tck_i,
  input  wire        tms_i,
  input  wire        tdi_i,
  input  wire        trst_ni,
  output wire        tdo_o,
  input  wire        scan_en_i,
  input  wire        test_mode_i
);

  // core side of the pads
  wire        clk_core;
  wire        rst_n_core;
  wire        trig_core;
  wire [31:0] link_core;
  wire        fe_clk_core;
  wire [7:0]  dout_core;
  wire        dclk_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        tck_core;
  wire        tms_core;
  wire        tdi_core;
  wire        trst_n_core;
  wire        tdo_core;
  wire        scan_en_core;
  wire        test_mode_core;

  // boundary-scan chain
  wire        bsr_capture;
  wire        bsr_shift;
  wire        bsr_update;
  wire        bsr_extest;
  wire [51:0] bsr_chain;
  wire        fe_clk_pad;
  wire [7:0]  dout_pad;
  wire        dclk_pad;
  wire        spi_miso_pad;

  assign bsr_chain[0] = tdi_core;

  cic_core u_core (
    .clk_i        (clk_core),
    .rst_ni       (rst_n_core),
    .trig_i       (trig_core),
    .link_i       (link_core),
    .fe_clk_o     (fe_clk_core),
    .dout_o       (dout_core),
    .dclk_o       (dclk_core),
    .spi_sclk_i   (spi_sclk_core),
    .spi_cs_ni    (spi_cs_n_core),
    .spi_mosi_i   (spi_mosi_core),
    .spi_miso_o   (spi_miso_core),
    .tck_i        (tck_core),
    .tms_i        (tms_core),
    .tdi_i        (tdi_core),
    .trst_ni      (trst_n_core),
    .tdo_o        (tdo_core),
    .scan_en_i    (scan_en_core),
    .test_mode_i  (test_mode_core),
    .bsr_capture_o(bsr_capture),
    .bsr_shift_o  (bsr_shift),
    .bsr_update_o (bsr_update),
    .bsr_extest_o (bsr_extest),
    .bsr_tdo_i    (bsr_chain[51])
  );

  // link inputs
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_link
    sg13g2_IOPadIn u_pad (
      .pad(link_i[bit_index]),
      .p2c(link_core[bit_index])
    );

    bsr_cell #(
      .OUTPUT(1'b0)
    ) u_bsr (
      .tck_i     (tck_core),
      .trst_ni   (trst_n_core),
      .capture_i (bsr_capture),
      .shift_i   (bsr_shift),
      .update_i  (bsr_update),
      .extest_i  (bsr_extest),
      .scan_in_i (bsr_chain[bit_index]),
      .scan_out_o(bsr_chain[bit_index+1]),
      .data_i    (link_core[bit_index]),
      .data_o    ()
    );
  end

  // data outputs
  for (genvar line = 0; line < 8; line++) begin : g_dout
    bsr_cell #(
      .OUTPUT(1'b1)
    ) u_bsr (
      .tck_i     (tck_core),
      .trst_ni   (trst_n_core),
      .capture_i (bsr_capture),
      .shift_i   (bsr_shift),
      .update_i  (bsr_update),
      .extest_i  (bsr_extest),
      .scan_in_i (bsr_chain[40+line]),
      .scan_out_o(bsr_chain[41+line]),
      .data_i    (dout_core[line]),
      .data_o    (dout_pad[line])
    );

    sg13g2_IOPadOut16mA u_pad (
      .pad(dout_o[line]),
      .c2p(dout_pad[line])
    );
  end

  // other inputs
  sg13g2_IOPadIn u_pad_rst_ni (
    .pad(rst_ni),
    .p2c(rst_n_core)
  );

  bsr_cell #(
    .OUTPUT(1'b0)
  ) u_bsr_rst_ni (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[33]),
    .scan_out_o(bsr_chain[34]),
    .data_i    (rst_n_core),
    .data_o    ()
  );

  sg13g2_IOPadIn u_pad_trig_i (
    .pad(trig_i),
    .p2c(trig_core)
  );

  bsr_cell #(
    .OUTPUT(1'b0)
  ) u_bsr_trig_i (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[32]),
    .scan_out_o(bsr_chain[33]),
    .data_i    (trig_core),
    .data_o    ()
  );

  sg13g2_IOPadIn u_pad_clk_i (
    .pad(clk_i),
    .p2c(clk_core)
  );

  bsr_cell #(
    .OUTPUT(1'b0)
  ) u_bsr_clk_i (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[34]),
    .scan_out_o(bsr_chain[35]),
    .data_i    (clk_core),
    .data_o    ()
  );

  sg13g2_IOPadIn u_pad_spi_sclk_i (
    .pad(spi_sclk_i),
    .p2c(spi_sclk_core)
  );

  bsr_cell #(
    .OUTPUT(1'b0)
  ) u_bsr_spi_sclk_i (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[35]),
    .scan_out_o(bsr_chain[36]),
    .data_i    (spi_sclk_core),
    .data_o    ()
  );

  sg13g2_IOPadIn u_pad_spi_cs_ni (
    .pad(spi_cs_ni),
    .p2c(spi_cs_n_core)
  );

  bsr_cell #(
    .OUTPUT(1'b0)
  ) u_bsr_spi_cs_ni (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[36]),
    .scan_out_o(bsr_chain[37]),
    .data_i    (spi_cs_n_core),
    .data_o    ()
  );

  sg13g2_IOPadIn u_pad_spi_mosi_i (
    .pad(spi_mosi_i),
    .p2c(spi_mosi_core)
  );

  bsr_cell #(
    .OUTPUT(1'b0)
  ) u_bsr_spi_mosi_i (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[37]),
    .scan_out_o(bsr_chain[38]),
    .data_i    (spi_mosi_core),
    .data_o    ()
  );

  sg13g2_IOPadIn u_pad_scan_en_i (
    .pad(scan_en_i),
    .p2c(scan_en_core)
  );

  bsr_cell #(
    .OUTPUT(1'b0)
  ) u_bsr_scan_en_i (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[38]),
    .scan_out_o(bsr_chain[39]),
    .data_i    (scan_en_core),
    .data_o    ()
  );

  sg13g2_IOPadIn u_pad_test_mode_i (
    .pad(test_mode_i),
    .p2c(test_mode_core)
  );

  bsr_cell #(
    .OUTPUT(1'b0)
  ) u_bsr_test_mode_i (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[39]),
    .scan_out_o(bsr_chain[40]),
    .data_i    (test_mode_core),
    .data_o    ()
  );

  sg13g2_IOPadIn u_pad_tck_i (
    .pad(tck_i),
    .p2c(tck_core)
  );

  sg13g2_IOPadIn u_pad_tms_i (
    .pad(tms_i),
    .p2c(tms_core)
  );

  sg13g2_IOPadIn u_pad_tdi_i (
    .pad(tdi_i),
    .p2c(tdi_core)
  );

  sg13g2_IOPadIn u_pad_trst_ni (
    .pad(trst_ni),
    .p2c(trst_n_core)
  );

  // other outputs
  bsr_cell #(
    .OUTPUT(1'b1)
  ) u_bsr_fe_clk_o (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[49]),
    .scan_out_o(bsr_chain[50]),
    .data_i    (fe_clk_core),
    .data_o    (fe_clk_pad)
  );

  sg13g2_IOPadOut16mA u_pad_fe_clk_o (
    .pad(fe_clk_o),
    .c2p(fe_clk_pad)
  );

  bsr_cell #(
    .OUTPUT(1'b1)
  ) u_bsr_dclk_o (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[48]),
    .scan_out_o(bsr_chain[49]),
    .data_i    (dclk_core),
    .data_o    (dclk_pad)
  );

  sg13g2_IOPadOut16mA u_pad_dclk_o (
    .pad(dclk_o),
    .c2p(dclk_pad)
  );

  bsr_cell #(
    .OUTPUT(1'b1)
  ) u_bsr_spi_miso_o (
    .tck_i     (tck_core),
    .trst_ni   (trst_n_core),
    .capture_i (bsr_capture),
    .shift_i   (bsr_shift),
    .update_i  (bsr_update),
    .extest_i  (bsr_extest),
    .scan_in_i (bsr_chain[50]),
    .scan_out_o(bsr_chain[51]),
    .data_i    (spi_miso_core),
    .data_o    (spi_miso_pad)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso_o (
    .pad(spi_miso_o),
    .c2p(spi_miso_pad)
  );

  sg13g2_IOPadOut16mA u_pad_tdo_o (
    .pad(tdo_o),
    .c2p(tdo_core)
  );

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 ();

endmodule
