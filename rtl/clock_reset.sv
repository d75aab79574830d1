module clock_reset (
  input  logic       clk_i,
  // rst_ni is an asynchronous reset and, at its timed release, the divider's phase reference
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_ni,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       spi_sclk_i,
  input  logic       spi_cs_ni,
  input  logic       test_mode_i,
  output logic       link_clk_o,
  output logic       fe_clk_o,
  output logic       link_tick_o,
  output logic       spi_clk_o,
  output logic       core_rst_no,
  output logic       link_rst_no,
  output logic       spi_rst_no
);

  logic sync_rst_n;
  logic released;
  logic release_sample_q;
  logic release_previous_q;
  logic align;
  logic rise_q;
  logic middle_q;
  logic fall_q;
  logic divided;
  logic cs_high;
  logic spi_release_q;
  logic spi_sync_rst_n;
  logic spi_released;

  // release of rst_ni
  // test mode holds the synchronizers' own reset inactive too, so they shift on the chains
  assign sync_rst_n = rst_ni | test_mode_i;

  sync_2ff u_release_sync (
    .clk_i (clk_i),
    .rst_ni(sync_rst_n),
    .d_i   (1'b1),
    .q_o   (released)
  );

  // the release of rst_ni meets setup and hold at a machine clock edge R0, so it is sampled here
  // as data to find that edge. The divider is set at R0+1 to the cycle after a link edge, which
  // makes R0+3 the first link edge after reset.
  // only the rising edge of the sample aligns: the assertion of rst_ni must leave the divider alone
  always_ff @(posedge clk_i) begin
    release_sample_q <= rst_ni;
    release_previous_q <= release_sample_q;
  end

  assign align = release_sample_q && !release_previous_q;

  // divide by three
  // the divider has no reset and keeps running through rst_ni. Setting it to the cycle after a
  // link edge only ever lengthens the low phase, so the forwarded clock has no short pulse.
  always_ff @(posedge clk_i) begin
    rise_q <= !align && !rise_q && !middle_q;
    middle_q <= align || rise_q;
  end

  always_ff @(negedge clk_i) begin
    fall_q <= rise_q;
  end

  assign divided = rise_q | fall_q;
  // the forwarded clock stops in test mode, where no tester strobe could catch both of its edges
  assign fe_clk_o = divided & !test_mode_i;
  assign link_tick_o = rise_q;

  clock_mux u_link_clk_mux (
    .clk0_i  (divided),
    .clk1_i  (clk_i),
    .select_i(test_mode_i),
    .clk_o   (link_clk_o)
  );

  clock_mux u_spi_clk_mux (
    .clk0_i  (spi_sclk_i),
    .clk1_i  (clk_i),
    .select_i(test_mode_i),
    .clk_o   (spi_clk_o)
  );

  // domain resets
  // the link domain is released from the core clock because the link clock is divided from it,
  // two clk_i periods before the first link edge.
  assign core_rst_no = released | test_mode_i;
  assign link_rst_no = released | test_mode_i;

  // the SPI domain is released from the core clock while spi_cs_ni is high, when SCLK is idle.
  sync_2ff u_cs_sync (
    .clk_i (clk_i),
    .rst_ni(sync_rst_n),
    .d_i   (spi_cs_ni),
    .q_o   (cs_high)
  );

  always_ff @(posedge clk_i or negedge core_rst_no) begin
    if (!core_rst_no) begin
      spi_release_q <= 1'b0;
    end else if (cs_high) begin
      spi_release_q <= 1'b1;
    end
  end

  // spi_cs_ni reaches the core clock two cycles late, so spi_release_q can rise after a frame has begun,
  // even after its first spi_sclk_i edge, which may follow spi_cs_ni by only 10 ns. The SPI domain
  // therefore takes the release through a synchronizer on its own clock, at the second or third rising
  // edge of such a frame, and the slave counts bits from the chip select alone.
  assign spi_sync_rst_n = spi_release_q | test_mode_i;

  sync_2ff u_spi_release_sync (
    .clk_i (spi_clk_o),
    .rst_ni(spi_sync_rst_n),
    .d_i   (1'b1),
    .q_o   (spi_released)
  );

  assign spi_rst_no = spi_released | test_mode_i;

endmodule
