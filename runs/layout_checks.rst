Layout checks after routing
===========================

The project's own layout checks were run on the databases that the flow
builds at two commits. At 6a97f34 the tree balanced the macro clock pins
with the registers. At ef3781e each macro is fed from a buffer of its own
ahead of the registers, and functional timing leaves the scan data pins
out. Each database carries the input hash that its stage computes from the
files of that commit, so the figures belong to the commit. Utilization, hold
buffers and clocks come from ``make check-utilization``,
``check-hold-buffers`` and ``check-clocks``. Power and drop come from the
sign-off command's power and drop checks (``make power-ir``), and the macro
power from ``make check-macro-power``.

Utilization
-----------

The core is 2,029.44 by 2,029.86 um at every stage, square within one site.
The stages up to stitching are the same at both commits.

=========== ============ =========== ============ ===========
Stage       Cells um2    Utilization Cells um2    Utilization
            6a97f34      6a97f34     ef3781e      ef3781e
=========== ============ =========== ============ ===========
floorplan   1,144,626.9  52.01%      1,144,626.9  52.01%
power       1,303,365.2  55.87%      1,303,365.2  55.87%
stitch      1,409,963.0  58.45%      1,409,963.0  58.45%
cts         1,650,458.1  64.29%      1,459,033.4  59.65%
route       1,663,182.5  64.60%      1,502,109.1  60.69%
=========== ============ =========== ============ ===========

Macros take 998,064.6 um2. The power stage, where placement starts, meets
the 56% target within half a point.

Hold buffers
------------

=================================== ========== ========== ========== ==========
Figure                              6a97f34    6a97f34    ef3781e    ef3781e
                                    cts        route      cts        route
=================================== ========== ========== ========== ==========
hold buffers (``holdN``)            2,877      7,464      626        3,475
their area, um2                     40,408.5   81,871.2   7,894.5    40,365.0
delay cells under other names       69         108        5          27
their area, um2                     1,085.0    1,694.6    76.2       413.7
share of cell area                  2.51%      5.02%      0.55%      2.71%
=================================== ========== ========== ========== ==========

Both routed layouts meet the limit of 8%. Early macro clocks and the scan
data pins out of functional timing take the routed share from 5.02% to
2.71%.

Clocks
------

Arrivals are counted from the source edge that clocks each pin, without the
5% derates, on the route stage's extracted parasitics (one set of rules for
both corners). The specification bounds neither skew nor insertion delay, so
these are reported only. At ef3781e after routing:

=========== ================ ====================== ======================
Clock       Sinks            Slow: min, max, skew   Fast: min, max, skew
=========== ================ ====================== ======================
core_clk    10,850 registers 2.381, 3.564, 1.183    1.036, 1.575, 0.538
core_clk    22 macro pins    1.037, 2.698, 1.661    0.487, 1.164, 0.676
link_clk    41 registers     5.323, 5.418, 0.095    2.238, 2.284, 0.046
spi_clk     64 registers     1.687, 2.780, 1.093    0.728, 1.600, 0.872
tck         167 registers    1.317, 2.466, 1.149    0.573, 1.462, 0.889
fe_clk      ``fe_clk_o``     8.413, 9.576           3.766, 4.051
dout_clk    ``dclk_o``       7.391, 8.083           3.342, 3.409
=========== ================ ====================== ======================

The plan taps each macro's clock pins about 0.6 ns ahead of its interface
registers, the registers that launch into the macro or capture its read
data. The lead of each macro over the mean of its interface registers after
routing, in ns:

============ ================ ================ ================
Macro        6a97f34, slow    ef3781e, slow    ef3781e, fast
============ ================ ================ ================
hit-map 0    0.060            0.676            0.249
hit-map 1    0.059            0.675            0.245
hit-map 2    0.125            -0.016           -0.011
hit-map 3    -0.031           1.677            0.664
hit-map 4    0.144            2.287            0.910
hit-map 5    0.107            1.088            0.411
hit-map 6    0.094            0.768            0.320
hit-map 7    0.034            0.747            0.315
output       0.125            0.924            0.370
pixel bank   -0.086           0.653            0.275
strip bank   0.031            0.577            0.242
============ ================ ================ ================

At 6a97f34 the macro pins lead by -0.086 to 0.144 ns, and hold into the
macros was met by hold buffers. At ef3781e eight macros lead by 0.58 to
1.09 ns, hit-map buffers 3 and 4 by 1.7 and 2.3 ns, and hit-map buffer 2
trails its registers by 16 ps, so ``check-clocks`` still fails on that
macro's two clock pins. The clock-tree stage of ef3781e gives the same
picture (-0.016 to 2.179 ns at the slow corner).

Power and drop
--------------

The core ring does not reach the supply pads, since 16.88 um lie between
its outer edge and the pads' inner edge. The drop is therefore computed from
the ring beside the middle of each of the six pads of a rail
(``signoff/power.toml``).

======== ============ ============ ======== ========= ============ ============
Commit   Workload     Window ns    Power mW Macros mW Drop on VDD  Drop on VSS
======== ============ ============ ======== ========= ============ ============
6a97f34  ``workload`` 43,540       46.9     0.43      0.311%       0.298%
6a97f34  ``bist``     21,132       102.5    57.96     0.553%       0.520%
ef3781e  ``workload`` 43,540       46.4     0.43      0.313%       0.329%
ef3781e  ``bist``     21,132       102.1    57.96     0.564%       0.547%
======== ============ ============ ======== ========= ============ ============

BIST is the heavier workload. Every drop is within 1.6%, which is the 2% of
the specification at 1.25 times the workload's power.

Macro power
-----------

The access count comes from the same test run on the RTL by the simulator,
with each enabled clock edge of every macro printed. The power run counts
its own activity on the routed netlist. Both find windows of the same length
(43,515 and 43,540 ns, 21,133 and 21,132 ns), at times a few cycles apart in
the workload and 7,875 ns apart in BIST, where the bench draws the request
time at random and the two simulators draw different numbers.

============ ========================= =========== ============ ==========
Workload     Accesses of a hit-map     Counted mW  Reported mW  Difference
             buffer, writes and reads
============ ========================= =========== ============ ==========
``workload`` 116 and 166 to 198        3.16        0.43         -86.3%
``bist``     1,273 and 1,264           70.66       57.96        -18.0%
============ ========================= =========== ============ ==========

Both commits report the same macro power within 0.01 mW. The count gives 6.79 mW for each 256x64 macro and 4.78 mW for each
512x32 macro in BIST, close to the specification's estimate of 70 mW for all
11. The power run reports 18% less, and 86% less in the workload, so
``check-macro-power`` fails on both. The kit's Liberty puts the access
energy on the clock pin under conditions on MEN, WEN and REN, and the power
analysis weighs each condition by the product of the three pins' duties, as
if they were independent. In BIST, MEN is always high and WEN and REN
alternate, so a write and a read each get a weight of a quarter instead of a
half, and the state with both high gets the remaining quarter at 72.6 pJ.
That gives (63.4 + 49.6 + 72.6) / 4 = 46.4 pJ a cycle instead of 56.5 pJ,
18% less. In the workload, MEN is high in few cycles, and the product falls
far below the share of cycles with an access.

The missing macro power is 12.7 mW in BIST. Scaled with it, the drop on VDD
at ef3781e would be about 0.63%, still within 1.6%.

Not checked
-----------

At 6a97f34 the final stage wrote no database that the sign-off command
reads, so its power runs read the routed DEF. That DEF names each of the 19
lockup latches and its output net alike, which the sign-off command's
netlist reader refuses, and the configuration of that commit lists no pad,
corner, filler or bond-pad LEF. Those runs therefore read a copy with the 19
nets renamed, through a configuration that adds those LEFs. At ef3781e the
runs read the final database as the flow writes it. The bench of both
commits prints no power window, so the power runs and the access counts
used a bench that prints ``workload_start_ns``, ``workload_end_ns``,
``bist_start_ns`` and ``bist_end_ns``.
