# link inputs, from the front ends on fe_clk_o
set_input_delay 13.0 -max -clock fe_clk [get_ports link_i[*]]
set_input_delay 2.0 -min -clock fe_clk [get_ports link_i[*]]

# chip reset
# Its assertion may come at any time, and its release sets the machine clock's phase: the release sample
# must take it at R0, the clk_i rising edge that coincides with a machine clock edge, and the reset
# synchronizers must see it between their recovery check at R0 and their removal check at R0-1. The
# interface has the release reach the pin no earlier than 2 ns after the clk_i edge before R0 and no later
# than 2 ns before R0, which is this budget against core_clk, counted from the clk_i edge at the pin.
set_input_delay [expr {$core_period - 2.0}] -max -clock core_clk [get_ports rst_ni]
set_input_delay 2.0 -min -clock core_clk [get_ports rst_ni]

# trigger input, from the machine clock that comes with clk_i
# The machine clock's edges are every third clk_i edge from the release of rst_ni, and the link clock rises
# at those edges, so a trigger launched at one of them is captured at the next link edge, 25 ns later.
# The timer takes launches at every clk_i edge, and these keep the checks to the machine clock's edges
# (proved in Timing constraints, "Proof of the trigger multicycle").
set_input_delay 13.0 -max -clock core_clk [get_ports trig_i]
set_input_delay 2.0 -min -clock core_clk [get_ports trig_i]
set_multicycle_path 3 -setup -start -from [get_ports trig_i] -to [get_clocks link_clk]
set_multicycle_path 2 -hold -start -from [get_ports trig_i] -to [get_clocks link_clk]

# output lines, at both edges of dclk_o
set_output_delay 5.0 -max -clock dout_clk [get_ports dout_o[*]]
set_output_delay 0.0 -min -clock dout_clk [get_ports dout_o[*]]
set_output_delay 5.0 -max -clock dout_clk -clock_fall -add_delay [get_ports dout_o[*]]
set_output_delay 0.0 -min -clock dout_clk -clock_fall -add_delay [get_ports dout_o[*]]

# the framer loads its rising-edge line registers only at a link edge and its falling-edge ones only 12.5 ns later,
# so each launches once in three core periods, and these keep the checks to the launches that really happen
# (proved in Timing constraints, "Proof of the output-line multicycles")
set_multicycle_path 3 -setup -start -rise_from [get_clocks core_clk] -fall_to [get_clocks dout_clk]
set_multicycle_path 3 -setup -start -fall_from [get_clocks core_clk] -rise_to [get_clocks dout_clk]
set_multicycle_path 2 -hold -start -from [get_clocks core_clk] -to [get_clocks dout_clk]

# spi, mode 0
set_input_delay 40.0 -max -clock spi_clk -clock_fall [get_ports {spi_cs_ni spi_mosi_i}]
set_input_delay 0.0 -min -clock spi_clk -clock_fall [get_ports {spi_cs_ni spi_mosi_i}]
set_output_delay 40.0 -max -clock spi_clk [get_ports spi_miso_o]
set_output_delay 0.0 -min -clock spi_clk [get_ports spi_miso_o]

# the falling-edge output register holds zeros while spi_cs_ni is high and loads zeros at the first edge after it
# falls, so the removal check against a falling edge at the release is dropped
# (proved in Timing constraints, "Proof of the chip-select removal exception")
set_false_path -hold -from [get_ports spi_cs_ni] -fall_to [get_clocks spi_clk]

# spi_cs_ni is also synchronized into the core clock domain to release the spi reset,
# so that path keeps the port's 40 ns and is bounded to one core clock period beyond it
set_max_delay [expr {40.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_ni] -to [get_clocks core_clk]

# spi writes and reads and the bist request and results cross by a synchronized toggle or level with the data held,
# so every path between these clocks is bounded to one period of the capturing clock and has no hold check
set core_clocks [get_clocks {core_clk link_clk}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {spi_clk tck}] -to $core_clocks
set_false_path -hold -from [get_clocks {spi_clk tck}] -to $core_clocks
set_max_delay 100.0 -ignore_clock_latency -from $core_clocks -to [get_clocks {spi_clk tck}]
set_false_path -hold -from $core_clocks -to [get_clocks {spi_clk tck}]
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks tck]
