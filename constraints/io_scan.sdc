# tester
set tester_inputs [get_ports {rst_ni trig_i link_i[*] spi_sclk_i spi_cs_ni spi_mosi_i}]
set_input_delay 16.0 -max -clock core_clk $tester_inputs
set_input_delay 2.0 -min -clock core_clk $tester_inputs

set tester_outputs [get_ports {fe_clk_o dout_o[*] dclk_o}]
set_output_delay 16.0 -max -clock core_clk $tester_outputs
set_output_delay 0.0 -min -clock core_clk $tester_outputs

# spi_miso_o changes on the falling edge in test mode too, so the tester strobes it 16 ns before a falling edge
set_output_delay 16.0 -max -clock core_clk -clock_fall [get_ports spi_miso_o]
set_output_delay 0.0 -min -clock core_clk -clock_fall [get_ports spi_miso_o]

# the bist request and results cross by a synchronized level with the data held,
# so every path between these clocks is bounded to one period of the capturing clock and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
