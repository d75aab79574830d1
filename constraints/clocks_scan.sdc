create_clock -name core_clk -period 40 [get_ports clk_i]
create_clock -name tck -period 100 [get_ports tck_i]
