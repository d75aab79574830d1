Netlist start-up and the forwarded clock's duty
===============================================

The layout of the RTL repairs (``rtl_repairs``) passed sign-off, but three of
its netlist simulations failed: the scan shift and the scan capture at the
fast corner, and the release window at the slow corner. Two causes were
found. The benches let the kit's timing checks fire while the netlist left
its unknown start state, and ``fe_clk_o`` was high for 11.225 ns at its pin
at the slow corner, against 12.5 ± 1.0 ns. The first is mended in the three
benches that run with delays (commit faf98cc), the second in the route stage
(commit 5106833), and the chip was laid out and signed off again.

Start-up of the runs with delays
--------------------------------

On the layout of commit 686c946 the runs reported::

    scan_shift_fast/violations.tsv
    t     instance                                              cell             check  t_ref t_event limit short_by
    1270  scan_shift_tb.dut.u_core.u_framer.fall_q[6]$_DFFE_NP0P_ sg13g2_sdfrbpq_1 $setup 1371  1270    125   24

    release_window_slow/release_6.333.violations.tsv
    3634  release_window_tb.dut.u_core.g_chip[2].u_link_rx.port_q[1]$_DFF_PP0_ sg13g2_sdfrbpq_1 $setup 3877 3634 340 97
    (port_q[2] and port_q[3] the same)

The scan capture at the fast corner had the same line as the scan shift.
Each check fired before the first clock edge that the bench applied. The
benches drove ``clk_i`` low from time zero, so every register's clock pin
left the unknown state 1 to 4 ns into the run, at the same time as its data,
enable and reset pins, and a setup check fired when the two settled within
the check's window. The release window bench also raised ``test_mode_i`` and
both resets until 0.5 ns, and the fall of ``test_mode_i`` switched the link
clock's mux at 3.6 ns while the link port registers' data pins were still
settling.

The benches now drive every input but the clock pads from time zero, at the
values that the run starts with, and hold ``clk_i``, ``spi_sclk_i`` and
``tck_i`` unknown until 10 ns (20 ns in the release window). Each clock pin
then leaves the unknown state after its data, enable and reset pins have
settled, and the first edge falls inside no setup or hold window. No
timing check is switched off. On the same layout the scan shift and capture
at the fast corner and the release window at both corners then ran with
0 violations. The release window at the slow corner still failed on the high
phase of ``fe_clk_o`` alone. The slow-corner scan runs were not repeated on
that layout.

High phase of ``fe_clk_o``
--------------------------

``fe_clk_o`` is the OR of the divider's rising-edge register ``rise_q`` and
its falling-edge register ``fall_q``, gated by ``test_mode_i`` and passed
through the boundary-scan mux to the pad. Its rise comes from ``rise_q`` and
its fall from ``fall_q``. The OR is a ``sg13g2_nor2_1`` followed by the
``sg13g2_nor2_1`` that takes ``test_mode_i``. Timing of the route stage's
database of commit 686c946 at the slow corner, with its own parasitics and
5% derate, read:

=========================== ========================= ==========================
Point                       Rise (from ``rise_q``)    Fall (from ``fall_q``)
=========================== ========================= ==========================
register clock pin          2.267 ns, at a leaf of    1.899 ns, five inverters
                            the core clock's main     from the pad
                            tree
register output             2.705 ns                  2.319 ns
NOR input                   3.108 ns, behind a        2.319 ns
                            ``sg13g2_buf_2`` of
                            timing repair
``fe_clk_o`` at its pin     9.146 ns                  7.808 ns
=========================== ========================= ==========================

The times count from the core clock's rising edge for the rise and from its
falling edge for the fall. The fall led the rise by 0.79 ns at the NOR, and
the gates and the pad, which rises more slowly than it falls into 5 pF, added
0.55 ns, which leaves a high phase of 11.161 ns. The route
stage's setup session now puts delay cells between ``fall_q`` and the gate
that joins it to ``rise_q``, which moves only the fall, until the high phase
at the pin, in the session's own timing, is within 0.15 ns of half the forwarded clock's period
(``ROUTE_DUTY_PORTS``, ``ROUTE_DUTY_TOLERANCE`` and ``ROUTE_DUTY_CELLS`` in
``flow/config.mk``). Its log::

    forwarded clock fe_clk_o: high phase 11.039 ns of 12.499
    forwarded clock fe_clk_o: high phase 11.685 ns of 12.499
    forwarded clock fe_clk_o: high phase 12.320 ns of 12.499
    forwarded clock fe_clk_o: high phase 12.645 ns of 12.499
    setup repair of func: 6 port clock buffers, 3 duty delay cells, 75 cells upsized, 224 nets routed again

Three ``sg13g2_dlygate4sd3_1`` went in. The link clock comes from the same
OR gate through its mux, so its fall moves too. The only registers that it
clocks on the fall are the eight lockup latches at the head of the chains,
whose paths keep over 10 ns of setup slack in func. The rise of both clocks,
which times the link inputs, does not move.

============================================= ================= ================
Release window run                            Before (686c946)  After
============================================= ================= ================
``fe_clk_o`` high, slow corner                11.225 ns         12.752 ns
``fe_clk_o`` high, fast corner                12.134 ns         12.781 ns
first rise after R0+3, slow corner            8.709 ns          8.712 ns
first rise after R0+3, fast corner            3.729 ns          3.725 ns
timing check violations, slow (2.0, 6.333)    3, 3              0, 0
============================================= ================= ================

The slow corner's "before" figure is the same from the bench before and
after its start-up change, and the fast one comes from the bench before it.
The simulated high phase lies about 0.1 ns above the session's figure. The layout is otherwise that of the
route stage before: synthesis gave the same netlist to the byte, and the
setup session placed the same six port clock buffers and upsized 75 cells.

Layout and sign-off
-------------------

The flow was run from an empty build folder through the GDS with the files
of commit 5106833, except for the wording of one comment in the route
stage's setup session. The route stage was then run again with the committed
file, and the routed DEF and database, the GDS, the final netlist and both
SDF files came out the same to the byte, so the runs below read the layout
of commit 5106833. ``signoff run signoff/cic.toml --release
-j 12`` on commit 9a934c8, whose layout files are those of commit 5106833,
ended ``SIGNOFF PASS cic: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` after 5,152 s (``runs/start_and_duty_signoff.txt``). The
record passed 21 of 21 items against ``runs/signoff.csv``, which a run with
``--only`` and ``--record`` had renewed on the same layout first (commit
265200f). The kit's extra DRC rules were left out, as sign-off does for a
release run over 10,000 cells, and were not run separately.

=============================== ====================================================
Check                           Result
=============================== ====================================================
slack                           78 of 78; register setup +0.012 ns, hold +0.112 ns
clocks                          44 of 44
equiv, rtl                      6 of 6, 6 of 6
gatesim                         24 of 24
power, ir                       114.8 mW in BIST; drop 0.609% on VDD, 0.704% on VSS
drc                             591 rules and density, 0 markers counted; 976 markers
                                of the bond pad against its I/O cell noted
lvs                             241,496 instances, 98,914 nets, 0 opens, 0 shorts,
                                0 port faults
mutants                         27 of 30 and 15 of 20
=============================== ====================================================

The slack table of ``scripts/slack_table.py`` on this run equals that of
``rtl_repairs`` to the last digit but one input-port hold figure (func and
bist at the slow corner, +0.905 against +0.906 ns). The release sample of
``rst_ni`` keeps setup +0.816, +0.899 and +0.994 ns and hold +1.140,
+1.389 and +1.552 ns at the slow, typical and fast corners.

Beside the sign-off run, on the same layout:

========================================== =========================================================
Command                                    Result
========================================== =========================================================
``make netlist-sims``                      pass, every run: scan shift without delays and at both
                                           corners, scan capture (stitched, routed, both corners),
                                           BIST (done within 5,250 cycles of the request, 11 of 11
                                           pass), BIST with faults (18 of 18), release window at
                                           2.0 and 6.333 ns at both corners; 0 timing check
                                           violations in every run with delays
``make check-fill-coupling``               pass: register setup +0.012 -> +0.006 ns, hold
                                           +0.112 -> +0.113 ns with the fill, no endpoint below 0
``make check-routing-layers``,             pass: Metal1 to Metal5; 8 chains of 1,368, 13 lockup
``check-scan-routed``,                     latches; 55.80%; 3.82% hold buffers (6,105, the three
``check-utilization``,                     duty cells counted apart); every clock reaches its
``check-hold-buffers``, ``check-clocks``,  sinks; the floorplan checks
``check-floorplan``
``make views``, ``make -k views-check``    every view written and read back
========================================== =========================================================

The netlist simulations ran on the first build of the layout, whose files
are the same to the byte. What was not run: the kit's extra DRC rules on
this GDS, ``make signoff`` as one command from an empty build folder, and
``make unit-benches`` (no unit bench or RTL file changed; the strip
clusterizer's bench keeps its listed miss).

============================ ==================================================================
File                         sha256
============================ ==================================================================
``build/synth/cic_chip.v``   ``cb0d602048d09f8526f9b2c9ba71715fe816681204028f53668f493bd470d6bb``
``build/final/cic_chip.gds`` ``1fb7f2ee5ca121c0a4fd17037434e2e4db58b6b3b018db522f3726d2e76283f9``
``build/final/cic_chip.def`` ``f66bcaeb18a4c228ae00d95cf8ded6bd8de548ee5747f0d5f2cec82abc3d4dd9``
``build/final/cic_chip.v``   ``28a89f18d58ecd8184cb51b5282dd9186881308f784e38dcbb14e511983af2f9``
============================ ==================================================================
