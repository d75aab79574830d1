Layout checks after routing
===========================

The project's own layout checks were run on the databases that the flow of
commit 6a97f34 builds. The commits that add the checks leave the flow's
inputs as they are: the clock-tree database rebuilt from them is equal byte
for byte, and the routed database carries the same input hash. Utilization,
hold buffers and clocks come from ``make check-utilization``,
``check-hold-buffers`` and ``check-clocks``. Power and drop come from the
sign-off command's power and drop checks (``make power-ir``) on the routed
DEF, and the macro power from ``make check-macro-power``.

Utilization
-----------

The core is 2,029.44 by 2,029.86 um at every stage, square within one site.

=========== ============ ========== ===========
Stage       Cells um2    Macros um2 Utilization
=========== ============ ========== ===========
floorplan   1,144,626.9  998,064.6  52.01%
scan        1,303,365.2  998,064.6  55.87%
power       1,303,365.2  998,064.6  55.87%
place       1,409,344.3  998,064.6  58.44%
stitch      1,409,963.0  998,064.6  58.45%
cts         1,650,458.1  998,064.6  64.29%
route       1,663,182.5  998,064.6  64.60%
=========== ============ ========== ===========

The power stage, where placement starts, meets the 56% target within half a
point. Repair at the clock tree adds 240,000 um2, so the routed core is at
64.6%.

Hold buffers
------------

=================================== ======== ===========
Stage                               cts      route
=================================== ======== ===========
hold buffers (``holdN``)            2,877    7,464
their area, um2                     40,408.5 81,871.2
delay cells under other names       69       108
their area, um2                     1,085.0  1,694.6
share of cell area                  2.51%    5.02%
=================================== ======== ===========

After routing, 4,226 of the hold buffers are ``sg13g2_buf_1`` and 3,148 are
delay cells. The routed layout meets the limit of 8%.

Clocks
------

Arrivals are counted from the source edge that clocks each pin, without the
5% derates, on the route stage's extracted parasitics (one set of rules for
both corners). The specification bounds neither skew nor insertion delay, so
these are reported only.

=========== ================ ====================== ======================
Clock       Sinks            Slow: min, max, skew   Fast: min, max, skew
=========== ================ ====================== ======================
core_clk    10,850 registers 1.907, 3.237, 1.330    0.852, 1.848, 0.997
core_clk    22 macro pins    1.988, 2.235, 0.247    0.861, 1.010, 0.150
link_clk    41 registers     4.273, 4.472, 0.198    1.817, 1.885, 0.068
spi_clk     64 registers     1.631, 2.833, 1.203    0.715, 1.623, 0.908
tck         167 registers    1.171, 2.506, 1.335    0.527, 1.557, 1.030
fe_clk      ``fe_clk_o``     9.151, 9.249           3.921, 4.106
dout_clk    ``dclk_o``       7.620, 8.022           3.230, 3.628
=========== ================ ====================== ======================

The plan taps each macro's clock pins about 0.6 ns ahead of its interface
registers (the registers that launch into the macro or capture its read
data). The tree does not do that. It balances the macro pins with the
registers, so the pins lead the mean of their interface registers by -0.086
to 0.144 ns at the slow corner and -0.043 to 0.078 ns at the fast corner
after routing (-0.023 to 0.184 ns and -0.022 to 0.099 ns at the clock tree).
``check-clocks`` fails on the pins that trail their registers. Hold into the
macros is then met by hold buffers, which are part of the 5.02% above.

Power and drop
--------------

The core ring does not reach the supply pads yet, since 16.88 um lie
between its outer edge and the pads' inner edge. The drop is therefore
computed from the ring beside the middle of each of the six pads of a rail
(``signoff/power.toml``).

============ ============ ======== ========= ========= ============ ============
Workload     Window ns    Power mW Macros mW Clock mW  Drop on VDD  Drop on VSS
============ ============ ======== ========= ========= ============ ============
``workload`` 43,540       46.9     0.43      12.5      0.311%       0.298%
``bist``     21,132       102.5    57.96     13.0      0.553%       0.520%
============ ============ ======== ========= ========= ============ ============

BIST is the heavier workload. Both drops are within 1.6%, which is the 2%
of the specification at 1.25 times the workload's power.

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

The count gives 6.79 mW for each 256x64 macro and 4.78 mW for each 512x32
macro in BIST, close to the specification's estimate of 70 mW for all 11.
The power run reports 18% less, and 86% less in the workload, so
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
would be about 0.62%, still within 1.6%.

Not checked
-----------

The final stage had not been built, so the power runs read the routed DEF.
That DEF names each of the 19 lockup latches and its output net alike,
which the sign-off command's netlist reader refuses, and the configuration
of commit 6a97f34 lists no pad, corner, filler or bond-pad LEF. The runs
therefore read a copy with the 19 nets renamed, through a configuration that
adds those LEFs. The bench of commit 6a97f34 prints no power window, so the
power runs and the access counts used a bench that prints
``workload_start_ns``, ``workload_end_ns``, ``bist_start_ns`` and
``bist_end_ns``. The checks were not run on a final database.
