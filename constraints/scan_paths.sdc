# The scan data inputs and the lockup latches pass data only while scan_en_i
# is high, and these modes hold it low by case analysis. The timer still checks
# the scan data pins of the flops, so their paths are taken out here. Before
# scan insertion the design has neither.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
  set_false_path -to $scan_data
}
set lockup_data [get_pins -quiet scan_lockup_*/D]
if {[llength $lockup_data]} {
  set_false_path -to $lockup_data
}
