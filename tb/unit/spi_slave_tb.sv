module spi_slave_tb;

  localparam realtime PERIOD = 8.333ns;
  localparam realtime HALF_BIT = 50ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  logic miso;

  always #(PERIOD / 2) clk = ~clk;

  // clocks and resets
  logic spi_clk;
  logic core_rst_n;
  logic spi_rst_n;

  clock_reset u_clock_reset (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .spi_sclk_i (sclk),
    .spi_cs_ni  (cs_n),
    .test_mode_i(1'b0),
    .link_clk_o (),
    .fe_clk_o   (),
    .link_tick_o(),
    .spi_clk_o  (spi_clk),
    .core_rst_no(core_rst_n),
    .link_rst_no(),
    .spi_rst_no (spi_rst_n)
  );

  // slave and registers
  logic            wr_toggle;
  logic [6:0]      wr_addr;
  logic [15:0]     wr_data;
  logic            rd_toggle;
  logic [6:0]      rd_addr;
  logic [15:0]     rd_data;
  logic [7:0][7:0] fe_delay;
  logic            trigger = 1'b0;
  logic            trigger_refused = 1'b0;
  logic            event_lost = 1'b0;
  logic            trailer = 1'b0;
  logic            trailer_overflow = 1'b0;
  logic            trailer_truncated = 1'b0;
  logic [11:0]     trailer_dropped = '0;
  logic            bist_busy = 1'b0;
  logic            bist_done = 1'b0;
  logic            bist_fail = 1'b0;

  spi_slave u_spi_slave (
    .spi_clk_i  (spi_clk),
    .rst_ni     (spi_rst_n),
    .spi_cs_ni  (cs_n),
    .spi_mosi_i (mosi),
    .spi_miso_o (miso),
    .wr_toggle_o(wr_toggle),
    .wr_addr_o  (wr_addr),
    .wr_data_o  (wr_data),
    .rd_toggle_o(rd_toggle),
    .rd_addr_o  (rd_addr),
    .rd_data_i  (rd_data)
  );

  config_regs u_config_regs (
    .clk_i              (clk),
    .rst_ni             (core_rst_n),
    .wr_toggle_i        (wr_toggle),
    .wr_addr_i          (wr_addr),
    .wr_data_i          (wr_data),
    .rd_toggle_i        (rd_toggle),
    .rd_addr_i          (rd_addr),
    .rd_data_o          (rd_data),
    .fe_delay_o         (fe_delay),
    .trigger_i          (trigger),
    .trigger_refused_i  (trigger_refused),
    .event_lost_i       (event_lost),
    .trailer_i          (trailer),
    .trailer_overflow_i (trailer_overflow),
    .trailer_truncated_i(trailer_truncated),
    .trailer_dropped_i  (trailer_dropped),
    .bist_busy_i        (bist_busy),
    .bist_done_i        (bist_done),
    .bist_fail_i        (bist_fail)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // MISO changes only at falling SCLK edges and is low outside the data bits
  int      bit_number = 0;
  bit      data_bits = 1'b0;
  int      miso_faults = 0;
  realtime last_fall = -1;

  always @(negedge sclk) begin
    last_fall = $realtime;
  end

  always @(miso) begin
    if ($realtime - last_fall > 0.5ns && !(cs_n && !miso)) begin
      miso_faults++;
      $display("FAIL %0t spi_miso_o changed away from a falling edge", $time);
    end
  end

  always @(posedge sclk) begin
    if (!cs_n && !data_bits && miso !== 1'b0) begin
      miso_faults++;
      $display("FAIL %0t spi_miso_o high outside the data bits", $time);
    end
  end

  // host, mode 0, most significant bit first
  realtime cs_setup = HALF_BIT;

  task automatic frame(input logic [63:0] word, input int bits, output logic [15:0] received);
    received = '0;
    cs_n = 1'b0;
    mosi = bits > 32 ? word[63] : word[31];
    #(cs_setup);
    for (int index = 0; index < bits; index++) begin
      bit_number = index + 1;
      data_bits = index >= 16 && index < 32;
      sclk = 1'b1;
      if (data_bits) begin
        received = {received[14:0], miso};
      end
      #(HALF_BIT);
      sclk = 1'b0;
      mosi = bits > 32 ? word[62-index] : (index < 31 ? word[30-index] : 1'b1);
      #(HALF_BIT);
    end
    data_bits = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * HALF_BIT);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    frame({1'b0, address, 8'hA5, data}, 32, ignored);
    check(ignored == 16'h0000, "spi_miso_o low in a write frame");
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    frame({1'b1, address, 8'h5A, 16'hFFFF}, 32, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    check(value == expected, $sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(posedge clk);
      #1ns signal = 1'b1;
      @(posedge clk);
      #1ns signal = 1'b0;
    end
  endtask

  // chip reset released on a clk_i edge, then spi_cs_ni high lets the SPI domain go
  task automatic chip_reset(input int cycles);
    @(posedge clk);
    #1ns rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(PERIOD - 2ns) rst_n = 1'b1;
    wait (core_rst_n);
  endtask

  task automatic check_reset_values(input string what);
    expect_register(7'h00, 16'hC1C0, what);
    for (int address = 1; address <= 8; address++) begin
      expect_register(7'(address), 16'h0000, what);
    end
    for (int chip = 0; chip < 8; chip++) begin
      expect_register(7'(8'h10 + chip), 16'h0008, what);
    end
  endtask

  logic [15:0] value;
  logic [15:0] first_value;
  logic [6:0]  unlisted [5] = '{7'h09, 7'h0F, 7'h18, 7'h20, 7'h7F};

  initial begin
    #1ps rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(PERIOD - 2ns) rst_n = 1'b1;
    wait (u_clock_reset.spi_release_q);

    // an access right after the SPI domain leaves reset
    #1ns spi_write(7'h01, 16'h1234);
    expect_register(7'h01, 16'h1234, "first frame after reset");
    chip_reset(20);
    check_reset_values("after reset");

    // writable registers
    spi_write(7'h01, 16'hBEEF);
    expect_register(7'h01, 16'hBEEF, "scratch");
    for (int chip = 0; chip < 8; chip++) begin
      spi_write(7'(8'h10 + chip), 16'hAB00 | 16'(chip * 29 + 3));
    end
    for (int chip = 0; chip < 8; chip++) begin
      expect_register(7'(8'h10 + chip), 16'(chip * 29 + 3), "FE_DELAY keeps bits 7:0");
      check(fe_delay[chip] == 8'(chip * 29 + 3), $sformatf("fe_delay_o[%0d]", chip));
    end

    // read-only and unlisted addresses
    spi_write(7'h00, 16'h0000);
    spi_write(7'h02, 16'hFFFF);
    spi_write(7'h03, 16'h5555);
    spi_write(7'h08, 16'h5555);
    spi_write(7'h09, 16'h7777);
    spi_write(7'h18, 16'h7777);
    spi_write(7'h7F, 16'h7777);
    expect_register(7'h00, 16'hC1C0, "ID after a write");
    expect_register(7'h02, 16'h0000, "STATUS after a write");
    expect_register(7'h03, 16'h0000, "TRIGGER_COUNT after a write");
    expect_register(7'h08, 16'h0000, "LOST_COUNT after a write");
    foreach (unlisted[index]) begin
      expect_register(unlisted[index], 16'h0000, "unlisted address");
    end
    expect_register(7'h01, 16'hBEEF, "scratch after ignored writes");
    expect_register(7'h17, 16'(7 * 29 + 3), "FE_DELAY7 after ignored writes");

    // partial and long frames
    frame({1'b0, 7'h01, 8'h00, 16'h0F0F}, 31, value);
    expect_register(7'h01, 16'hBEEF, "frame of 31 bits discarded");
    frame({1'b0, 7'h01, 8'h00, 16'h0F0F}, 8, value);
    expect_register(7'h01, 16'hBEEF, "frame of 8 bits discarded");
    frame({1'b1, 7'h01, 8'h00, 16'h0000}, 20, value);
    frame({1'b0, 7'h01, 8'h00, 16'h0F0F, 32'hFFFF_FFFF}, 40, value);
    expect_register(7'h01, 16'h0F0F, "bits after the 32nd ignored");
    frame({1'b1, 7'h00, 8'h00, 16'h0000, 32'hFFFF_FFFF}, 40, value);
    check(value == 16'hC1C0, "read with extra bits");

    // counters and status
    pulse(trigger, 5);
    pulse(trigger_refused, 2);
    pulse(event_lost, 3);
    trailer_overflow = 1'b1;
    trailer_dropped = 12'd4095;
    pulse(trailer, 2);
    trailer_overflow = 1'b0;
    trailer_truncated = 1'b1;
    trailer_dropped = 12'd7;
    pulse(trailer, 2);
    trailer_truncated = 1'b0;
    trailer_dropped = '0;
    expect_register(7'h03, 16'd5, "TRIGGER_COUNT");
    expect_register(7'h07, 16'd2, "ERROR_COUNT");
    expect_register(7'h08, 16'd3, "LOST_COUNT");
    expect_register(7'h04, 16'd2, "OVERFLOW_COUNT");
    expect_register(7'h05, 16'd2, "TRUNC_COUNT");
    expect_register(7'h06, 16'd4095 * 2 + 7 * 2, "DROPPED_COUNT");
    expect_register(7'h02, 16'h0003, "STATUS sticky bits");
    bist_busy = 1'b1;
    expect_register(7'h02, 16'h0007, "STATUS busy");
    bist_busy = 1'b0;
    bist_done = 1'b1;
    bist_fail = 1'b1;
    expect_register(7'h02, 16'h001B, "STATUS done and fail");
    bist_done = 1'b0;
    bist_fail = 1'b0;

    // wrap and saturation
    @(posedge clk);
    #1ns trigger = 1'b1;
    trigger_refused = 1'b1;
    event_lost = 1'b1;
    trailer = 1'b1;
    trailer_overflow = 1'b1;
    trailer_truncated = 1'b1;
    trailer_dropped = 12'd1;
    repeat (65536) @(posedge clk);
    #1ns trigger = 1'b0;
    trigger_refused = 1'b0;
    event_lost = 1'b0;
    trailer = 1'b0;
    trailer_overflow = 1'b0;
    trailer_truncated = 1'b0;
    trailer_dropped = '0;
    expect_register(7'h03, 16'd5, "TRIGGER_COUNT wraps");
    expect_register(7'h04, 16'hFFFF, "OVERFLOW_COUNT saturates");
    expect_register(7'h05, 16'hFFFF, "TRUNC_COUNT saturates");
    expect_register(7'h06, 16'hFFFF, "DROPPED_COUNT saturates");
    expect_register(7'h07, 16'hFFFF, "ERROR_COUNT saturates");
    expect_register(7'h08, 16'hFFFF, "LOST_COUNT saturates");

    // the value is taken after the address byte and held while it is shifted out
    chip_reset(5);
    fork
      spi_read(7'h03, value);
      begin
        wait (u_spi_slave.count_q == 6'd8);
        first_value = u_config_regs.trigger_count_q;
        pulse(trigger, 40);
      end
    join
    check(value >= first_value && value <= first_value + 3, $sformatf("read taken after the address byte: %0d, count was %0d", value, first_value));
    expect_register(7'h03, 16'd40, "counting went on during the read");

    // a reset after one write and after two writes replays nothing
    for (int writes = 1; writes <= 2; writes++) begin
      repeat (writes) spi_write(7'h01, 16'h00C0 + 16'(writes));
      chip_reset(10);
      repeat (20) @(posedge clk);
      expect_register(7'h01, 16'h0000, $sformatf("no replay after %0d writes", writes));
      check(fe_delay == {8{8'h08}}, "FE_DELAY at reset value");
    end

    // reset asserted at steps across the end of a write frame
    for (int step = 0; step < 24; step++) begin
      fork
        spi_write(7'h01, 16'hD00D);
        begin
          wait (u_spi_slave.count_q == 6'd31);
          #(step * 5ns);
          rst_n = 1'b0;
        end
      join
      repeat (10) @(posedge clk);
      #(PERIOD - 2ns) rst_n = 1'b1;
      wait (u_clock_reset.spi_release_q);
      repeat (5) @(posedge clk);
      check(!u_config_regs.write, "no write strobe after the reset");
      expect_register(7'h01, 16'h0000, $sformatf("no replay with reset %0d ns after bit 31", step * 5));
      spi_write(7'h01, 16'h0100 + 16'(step));
      expect_register(7'h01, 16'h0100 + 16'(step), "write after the reset");
    end

    // frames during reset and a frame across the release are ignored
    @(posedge clk);
    #1ns rst_n = 1'b0;
    spi_write(7'h01, 16'h4444);
    check(u_config_regs.scratch_q == 16'h0000, "frame during reset ignored");
    fork
      spi_write(7'h01, 16'h5555);
      begin
        #(20 * HALF_BIT);
        rst_n = 1'b1;
      end
    join
    wait (u_clock_reset.spi_release_q);
    repeat (5) @(posedge clk);
    check(u_config_regs.scratch_q == 16'h0000, "frame across the release ignored");
    spi_write(7'h01, 16'h6666);
    expect_register(7'h01, 16'h6666, "next frame accepted");

    // a long frame across the release would leave 32 shifted bits behind without the wait for spi_cs_ni
    chip_reset(5);
    @(posedge clk);
    #1ns rst_n = 1'b0;
    fork
      frame({8'h00, 8'h01, 8'h00, 16'hABCD, 24'h000000}, 64, value);
      begin
        #(16 * HALF_BIT);
        rst_n = 1'b1;
      end
    join
    wait (u_clock_reset.spi_release_q);
    repeat (5) @(posedge clk);
    check(u_config_regs.scratch_q == 16'h0000 && fe_delay == {8{8'h08}}, "long frame across the release ignored");
    check(wr_toggle == 1'b0 && rd_toggle == 1'b0, "no access from a long frame across the release");

    // Frames that start just after edge R0, with the shortest chip-select setup that the 40 ns
    // budget leaves (10 ns), must be taken whole or ignored. This read of the unlisted address 0x40
    // returns zero either way, and taken one bit late it reads ID shifted by one bit (60E0).
    cs_setup = 10ns;
    for (int step = 0; step <= 50; step++) begin
      @(posedge clk);
      #1ns rst_n = 1'b0;
      repeat (10) @(posedge clk);
      #(PERIOD - 2ns) rst_n = 1'b1;
      #(2ns + step * 1ns);
      frame({1'b1, 7'h40, 8'h00, 16'h0000}, 32, value);
      check(value == 16'h0000, $sformatf("read of 40 starting %0d ns after R0 reads %h", step, value));
      spi_write(7'h01, 16'h0200 + 16'(step));
      expect_register(7'h01, 16'h0200 + 16'(step), "frame after the first one");
    end

    // a write whose chip select falls after R0 is taken, and one that falls at R0 may be ignored
    for (int step = 0; step <= 50; step++) begin
      @(posedge clk);
      #1ns rst_n = 1'b0;
      repeat (10) @(posedge clk);
      #(PERIOD - 2ns) rst_n = 1'b1;
      #(2ns + step * 1ns);
      spi_write(7'h01, 16'h0300 + 16'(step));
      spi_read(7'h01, value);
      check(value == 16'h0300 + 16'(step) || (step == 0 && value == 16'h0000),
            $sformatf("write starting %0d ns after R0 gives %h", step, value));
    end
    cs_setup = HALF_BIT;

    check(miso_faults == 0, $sformatf("%0d spi_miso_o faults", miso_faults));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
