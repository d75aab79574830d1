module tb_clock_monitor (
  input logic       clk,
  input logic       mclk,
  input logic       fe_clk,
  input logic       dclk,
  input logic       rst_n,
  input logic [7:0] dout
);
  import tb_pkg::*;

  localparam realtime TOLERANCE = 0.01;

  realtime period = 8.333;
  realtime clk_high = 4.166;

  // the top turns checks off while test mode or EXTEST own the pads
  bit enabled = 0;
  bit aligned = 0;
  realtime release_time = -1.0e9;
  realtime assert_time = -1.0e9;

  realtime mclk_rise = -1.0;
  realtime fe_rise = -1.0;
  realtime fe_fall = -1.0;
  realtime dclk_rise = -1.0;
  realtime dclk_fall = -1.0;
  realtime dout_change = -1.0;
  realtime last_dclk_edge = -1.0;
  realtime pending_fe_rise = -1.0;
  int fe_stretches = 0;
  int dclk_stretches = 0;
  int fe_pulses = 0;

  function automatic void restart();
    fe_rise = -1.0;
    fe_fall = -1.0;
    dclk_rise = -1.0;
    dclk_fall = -1.0;
    dout_change = -1.0;
    last_dclk_edge = -1.0;
    pending_fe_rise = -1.0;
  endfunction

  function automatic bit near(realtime value, realtime target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  // the phase of the divider may change only at the end of reset, by stretching one low phase
  function automatic void check_low(string name, realtime width, realtime window_start, ref int stretches);
    realtime nominal;
    nominal = 2.0 * period - clk_high;
    if (near(width, nominal))
      return;
    if ($realtime - release_time < 6.0 * period + window_start && stretches == 0
        && (near(width, nominal + period) || near(width, nominal + 2.0 * period))) begin
      stretches++;
      return;
    end
    fail($sformatf("%s low for %0.3f ns, expected %0.3f", name, width, nominal));
  endfunction

  function automatic void check_high(string name, realtime width);
    if (!near(width, period + clk_high))
      fail($sformatf("%s high for %0.3f ns, expected %0.3f", name, width, period + clk_high));
  endfunction

  always @(posedge mclk)
    mclk_rise = $realtime;

  always @(negedge rst_n)
    assert_time = $realtime;

  always @(posedge rst_n) begin
    release_time = $realtime;
    fe_stretches = 0;
    dclk_stretches = 0;
  end

  // link edges on machine edges, checked half a cycle later when both times are settled
  always @(negedge clk) begin
    if (enabled && aligned && pending_fe_rise >= 0.0 && pending_fe_rise != mclk_rise)
      fail($sformatf("fe_clk_o rose at %0.3f ns, off the machine clock edge", pending_fe_rise));
    pending_fe_rise = -1.0;
  end

  always @(posedge fe_clk) begin
    if (enabled) begin
      if (fe_fall >= 0.0)
        check_low("fe_clk_o", $realtime - fe_fall, 0.0, fe_stretches);
      pending_fe_rise = $realtime;
      fe_pulses++;
    end
    fe_rise = $realtime;
  end

  always @(negedge fe_clk) begin
    if (enabled && fe_rise >= 0.0)
      check_high("fe_clk_o", $realtime - fe_rise);
    fe_fall = $realtime;
  end

  // dclk_o is fe_clk_o one clk_i period later
  always @(posedge dclk) begin
    if (enabled) begin
      if (dclk_fall >= 0.0)
        check_low("dclk_o", $realtime - dclk_fall, period, dclk_stretches);
      if (fe_rise >= 0.0 && !near($realtime - fe_rise, period))
        fail($sformatf("dclk_o rose %0.3f ns after fe_clk_o", $realtime - fe_rise));
      check_data_setup();
    end
    dclk_rise = $realtime;
    last_dclk_edge = $realtime;
  end

  always @(negedge dclk) begin
    if (enabled) begin
      if (dclk_rise >= 0.0)
        check_high("dclk_o", $realtime - dclk_rise);
      if (fe_fall >= 0.0 && !near($realtime - fe_fall, period))
        fail($sformatf("dclk_o fell %0.3f ns after fe_clk_o", $realtime - fe_fall));
      check_data_setup();
    end
    dclk_fall = $realtime;
    last_dclk_edge = $realtime;
  end

  function automatic bit data_timed();
    return enabled && rst_n && $realtime - release_time > 3.0 * period;
  endfunction

  function automatic void check_data_setup();
    if (data_timed() && dout_change >= 0.0 && $realtime - dout_change < period - TOLERANCE)
      fail($sformatf("dout_o changed %0.3f ns before a dclk_o edge", $realtime - dout_change));
    if (!rst_n && $realtime - assert_time > 6.0 * period && dout != 0)
      fail($sformatf("dout_o is %h during rst_ni", dout));
  endfunction

  always @(dout) begin
    if (data_timed() && last_dclk_edge >= 0.0 && $realtime - last_dclk_edge < period / 2.0 - TOLERANCE)
      fail($sformatf("dout_o changed %0.3f ns after a dclk_o edge", $realtime - last_dclk_edge));
    dout_change = $realtime;
  end

endmodule
