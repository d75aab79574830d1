# -D power_run=workload or -D power_run=bist picks the run, and the bench
# prints the ends of that run's window
[vars]
power_run = "workload"

[power]
workload = "test=${power_run}"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"

# The core ring does not reach the supply pads yet, so each rail is fed on its
# ring beside the middle of each of its six pads. The points hold for the die
# of 2,755.62 um and lie on no wire of another outline.
[power.sources]
VDD = [
  ["TopMetal2", 1639.0, 341.88],
  ["TopMetal1", 2413.32, 1221.0],
  ["TopMetal2", 1953.0, 2413.74],
  ["TopMetal2", 907.0, 2413.74],
  ["TopMetal1", 341.88, 1953.0],
  ["TopMetal1", 341.88, 907.0],
]
VSS = [
  ["TopMetal2", 803.0, 353.88],
  ["TopMetal1", 2401.32, 1848.0],
  ["TopMetal2", 1430.0, 2401.74],
  ["TopMetal2", 385.0, 2401.74],
  ["TopMetal1", 353.88, 1430.0],
  ["TopMetal1", 353.88, 385.0],
]
