# Synthesis and placement time the clocks as ideal. A port budget counts from
# the clk_i edge at the pin, and the registers see that edge after the clock
# tree. Its latency, as the clock tree stage measures it (the core clock's
# capture latency in build/cts/clock_taps.rpt), is set here on every clock
# that comes from clk_i, so that these stages time the release of rst_ni as it
# will be after the tree. Only synthesis and placement read this file; from the
# tree on, clocks are propagated and it is not read. Neither stage repairs hold,
# so a latency above the tree's would only loosen the setup of the release: the
# clock tree stage fails if it measures less than this figure, which lies below
# the 1.93 to 2.35 ns that it has measured on this floorplan.
set ideal_latency 1.9
set_clock_latency $ideal_latency [get_clocks -quiet {core_clk link_clk fe_clk dout_clk}]

# The release window of rst_ni counts from the clk_i edge at the pin. With ideal
# clocks the timer would add the latency above to its launch as well, so in the
# functional and memory-test modes, which have link_clk, the budget is given
# again without it.
if {[llength [get_clocks -quiet link_clk]]} {
  set release_latest [expr {[get_property [get_clocks core_clk] period] - 2.0}]
  set_input_delay $release_latest -max -clock core_clk -network_latency_included [get_ports rst_ni]
  set_input_delay 2.0 -min -clock core_clk -network_latency_included [get_ports rst_ni]
}
