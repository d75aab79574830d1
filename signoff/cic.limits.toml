# Bensheim-CIC readout concentrator, flat chip with its pad ring.
kind = "block"
kit = "ihp-sg13g2"

# about 30,000 placed cells planned; a ceiling of twice that
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% per rail at 1.25 times the heavier workload; static drop is linear in current, so 2 / 1.25
[limits]
ir_drop_pct = 1.6

# The chip's ports are the kit's bond pads on TopMetal2, so the limit names that layer.
# Signal routing on Metal1 to Metal5 is measured by the project on the routed chip.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# the GDS carries fill and a seal ring
[decks]
density = true

# clocks, functional and BIST modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.333

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 25.0

[[timing.clock]]
name = "fe_clk"
modes = ["func", "bist"]
period_ns = 25.0

[[timing.clock]]
name = "dout_clk"
modes = ["func", "bist"]
period_ns = 25.0

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 100.0

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "scan_shift", "scan_capture"]
period_ns = 100.0

# scan clock on the core clock pad, 25 MHz in shift and capture
[[timing.clock]]
name = "core_clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# link and trigger inputs, system-synchronous to the 40 MHz link clock
[[timing.port]]
name = ["link_i*", "trig_i"]
modes = ["func", "bist"]
input_ns = [2.0, 13.0]

# DDR output lines against the forwarded output clock, at each edge
[[timing.port]]
name = ["dout_o*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.0]
both_edges = true

# SPI, 40 ns of its 100 ns period
[[timing.port]]
name = ["spi_mosi_i", "spi_cs_ni"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso_o"]
modes = ["func", "bist"]
output_ns = [0.0, 40.0]

# TAP, 45 ns of its 100 ns period, in every mode
[[timing.port]]
name = ["tms_i", "tdi_i"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = ["tdo_o"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
output_ns = [0.0, 45.0]

# tester budgets at the 40 ns scan clock
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 16.0]

# sustained readout: core cycles per event with the hit-map buffers backlogged,
# window set to 8 columns at the first synthesis, 64 x 15 cycles
[[goal]]
figure = "bench_event_cycles"
max = 960

# outline frozen with the RTL: die 2,755.62 um square, core 2,029.86 um square
[[goal]]
figure = "die_area_um2"
min = 7593400
max = 7593500
