# -D power_run=workload or -D power_run=bist picks the run, and the bench
# prints the ends of that run's window
[vars]
power_run = "bist"

[power]
workload = "test=${power_run}"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"

# Each rail is fed where the board feeds it, at the rail pin of each of its
# six supply pads, in the middle of the strap that joins the pin to the ring.
# The drop analysis feeds a rail on its wires only, so the VSS pads of the east
# and west sides are fed on their TopMetal2 strap over the pin, across the via
# that joins the two. The points are those of the power stage's
# pad_straps.rpt for the die of 2,755.62 um.
[power.sources]
VDD = [
  ["TopMetal2", 1639.0, 289.0],
  ["TopMetal2", 2466.0, 1226.98],
  ["TopMetal2", 1953.0, 2466.0],
  ["TopMetal2", 907.0, 2466.0],
  ["TopMetal2", 289.0, 1945.18],
  ["TopMetal2", 289.0, 924.58],
]
VSS = [
  ["TopMetal1", 811.18, 309.0],
  ["TopMetal2", 2446.0, 1831.78],
  ["TopMetal1", 1415.98, 2446.0],
  ["TopMetal1", 395.38, 2446.0],
  ["TopMetal2", 309.0, 1415.98],
  ["TopMetal2", 309.0, 395.38],
]

# The power analysis weighs each of the macros' access energies by the product of
# the duties of MEN, WEN and REN, as if they were independent, which leaves 18% of
# the BIST access energy out. Each macro gets the difference between the count of its
# accesses times the Liberty energies and the run's own figure (BIST run of commit 826a9e6).
[power.macro_mw]
RM_IHPSG13_1P_256x64_c2_bm_bist = 1.21
RM_IHPSG13_1P_512x32_c2_bm_bist = 0.88
