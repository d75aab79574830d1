set core_period [get_property [get_clocks core_clk] period]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_load 5.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# test access port
# tms_i and tdi_i change on the falling edge of tck, and the host samples tdo_o on the falling edge one period after it changes
set_input_delay 45.0 -max -clock tck -clock_fall [get_ports {tms_i tdi_i}]
set_input_delay 0.0 -min -clock tck -clock_fall [get_ports {tms_i tdi_i}]
set_output_delay 45.0 -max -clock tck -clock_fall [get_ports tdo_o]
set_output_delay 0.0 -min -clock tck -clock_fall [get_ports tdo_o]

# trst_ni is asynchronous and resets only the tap and the boundary-scan register,
# so its paths are bounded to one tck period
set_max_delay 100.0 -ignore_clock_latency -from [get_ports trst_ni]
set_false_path -hold -from [get_ports trst_ni]

# boundary scan
# the register samples its pads at capture-dr whatever their own clocks do,
# so each path from a pad is bounded to one tck period
set sampled [get_ports {clk_i rst_ni trig_i link_i[*] spi_sclk_i spi_cs_ni spi_mosi_i scan_en_i test_mode_i}]
set_max_delay 100.0 -ignore_clock_latency -from $sampled -to [get_clocks tck]
set_false_path -hold -from $sampled -to [get_clocks tck]

# under extest the update stage drives the output pads from a falling edge of tck, and other devices
# capture them two and a half periods later at the earliest, so these paths are bounded to one tck period
set driven [get_ports {fe_clk_o dout_o[*] dclk_o spi_miso_o}]
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks tck] -to $driven
set_false_path -hold -from [get_clocks tck] -to $driven
