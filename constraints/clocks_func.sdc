create_clock -name core_clk -period 8.333 [get_ports clk_i]

# the test clock muxes pass clk_i only in test mode, and the timer keeps that arc live although the select is held at 0
set test_muxes [get_cells u_core.u_clock_reset.*.u_cell -filter "ref_name =~ sg13g2_mux2*"]
set_disable_timing -from A1 -to X $test_muxes

# link clock
# synthesis folds the divider's or gate into the logic around it, so the clock is defined on the test mux after it
set link_mux [get_pins u_core.u_clock_reset.u_link_clk_mux.u_cell/X]
create_generated_clock -name link_clk -source [get_ports clk_i] -master_clock core_clk -edges {1 4 7} $link_mux

# forwarded clocks, traced from clk_i through the divider and framer registers to their pins
create_generated_clock -name fe_clk -source [get_ports clk_i] -master_clock core_clk -edges {1 4 7} [get_ports fe_clk_o]
create_generated_clock -name dout_clk -source [get_ports clk_i] -master_clock core_clk -edges {3 6 9} [get_ports dclk_o]

create_clock -name spi_clk -period 100 [get_ports spi_sclk_i]
create_clock -name tck -period 100 [get_ports tck_i]
