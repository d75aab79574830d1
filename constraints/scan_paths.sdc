# Lockup latches join chain segments of different clocks, and with scan_en_i
# held low these crossings carry nothing. They get the bound of the other
# crossings, one core period, in place of the few nanoseconds between the
# edges of the two clocks. Before scan stitching the design has none.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 8.333 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
