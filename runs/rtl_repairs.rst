RTL repairs and the new layout
==============================

Three defects of the frozen RTL were mended, each with a test that fails on
the RTL before its commit and passes after it, and the chip was laid out and
signed off again from a new netlist. The layout is that of the flow at
commit 686c946, and the sign-off run below ran on commit 335e322, which
differs from it only in ``runs/signoff.csv``.

============================== ========================================= ==========================
Defect (commit)                Test                                      Before the mend
============================== ========================================= ==========================
pixel bank decision applied    clusterizer unit bench, late row pairs    416 passed, 50 failed:
to a step it was not taken     into a bank held at 1 to 3 free entries   174 starts dropped with
for (e836a55)                  with its oldest entry closed              the oldest entry closed,
                                                                         reserved entries never
                                                                         written
                               ``test=overflow``, case bank              record ``0x80020001``
                                                                         lost, trailer truncated
                                                                         with dropped 1, then the
                                                                         stream stops inside an
                                                                         event
word slots one link cycle      ``release_phase_tb``, 15 releases at the  every release of the
late after one release phase   three divider phases                      third phase gives bit
in three (886dda1)                                                       time 0 at R0+15+12k
BIST busy, done and fail       ``bist_status_tb``, fail path 60 ns late, 6 failing runs read
read apart (b829969)           TCK phase swept against the end of a run  ``010`` at the first
                                                                         capture that shows done
============================== ========================================= ==========================

Each test passes on the mended RTL: the clusterizer's bench at W = 8 to 16
(466 passed), ``release_phase_tb`` (2,055 passed), ``bist_status_tb`` (756
passed), and ``test=overflow`` with the bank case. ``make unit-benches``
passes every bench but the strip clusterizer's, whose check "event not taken
in the second cycle after reset" reads the bench's queue in the same time
step as the process that fills it; it failed the same way before these
changes and stays as a listed miss. The memory test unit bench now checks
that the status bits change one at a time and 16 cycles apart, which the RTL
before commit b829969 fails at every run end.

New layout
----------

Synthesis of the mended RTL gives 72,374 cells (11,111 registers), which
sign-off counts as 72,339. The first layout routed with 0 violations, and two
of its steps failed.

The fill keep-out, chosen by the geometric bound of the first fill's
capacitance, listed 8,241 nets (worst slack with the bound -1.292 ns) and left
a Metal2 window at 22.43%, under the kit's limit. The bound added 233.6 pF
against the 1,314.9 pF extracted. The keep-out is now chosen by timing the
route stage's DEF extracted with the first fill as grounded wires, as
``make check-fill-coupling`` extracts the final layout (commit 0d63e05).

Sign-off's slack check then failed on this layout in func and bist at the
slow corner:

::

    setup/func/slow_1p08V_125C -0.15899 ns (at least 0),
    u_core.g_chip[5].u_hitbuf.u_sram_wrap.u_collar.tag_q[2][12]$_DFF_PP0_/Q to
    u_core.g_chip[5].u_hitbuf.u_sram_wrap.u_collar.u_result_gate.u_cell/GATE;
    3 of 23755 endpoints miss, by 0.2295 ns in all
    hold/scan_shift/slow_1p08V_125C -0.003523 ns (at least 0), link_i[3] to
    u_core.g_chip[0].u_link_rx.port_q[3]$_DFF_PP0_/D; 3 of 23772 endpoints miss

The setup path is the enable of the result clock gate of a memory test
collar. Its launch register sits 1.9 ns deeper in the clock tree than the
gate, and its wires were driven by small cells (a ``sg13g2_buf_2`` into
307 fF with a slew of 0.97 ns, a ``sg13g2_nand4_1`` taking 1.40 ns). The
route stage's own parasitics, with sign-off's slow capacitance unit, gave
-0.010 ns on the same path, and its repair took back every upsizing it tried
("further steps gained less than they cost"). Two upsizings by hand gained
0.18 ns there. The hold miss is a tester input at the slow corner, which the
route stage's scan-mode session, held at the fast corner, did not time.

The route stage therefore got two more sessions on its routed database
(commit 89436e1):

* ``flow/route_setup.tcl`` reads the route stage's parasitics with sign-off's
  slow capacitance unit and, on every func path under 0.25 ns of setup slack,
  gives each driver with an output slew over 0.3 ns the next drive strength
  of its cell, keeping the change only where the path gains. It upsized 75
  cells and routed 212 nets again, 0 violations (with the port clock
  buffers, 6 buffers and 75 cells, 220 nets).
* ``flow/route_hold.tcl`` runs at the slow corner after the fast one. The
  fast session added 1,550 hold buffers and the slow one 75.

With the setup session the fill keep-out lists 699 nets (worst -0.262 ns
with the first fill) and the least Metal2 window is 28.15%.

Sign-off then passed slack, 78 of 78, and failed its clocks check in func
and bist at the slow corner, which holds the registers on port paths within
0.5 ns of their mean arrival:

::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.60451 ns (at most 0.5),
    u_core.u_framer.fall_q[2]$_DFFE_NP0P_/CLK at 1.906, mean 2.511;
    8 of 21 port registers over

The eight falling-edge output registers of the framer are clocked through an
inverter that the tree stage feeds from early in the tree, aimed at the whole
clock's capture latency (2.149 ns), which after routing put them 0.4 ns before
the thirteen rising-edge registers on port paths. The setup session now first
puts clock buffers in front of the falling-edge port registers until their
mean arrival is within 0.05 ns of the rising ones' (commit 686c946). In its
own timing they moved from 1.943 to 2.265 ns against 2.316 ns, with six
buffers of ``sg13g2_buf_2`` on their two leaf nets. With these the clocks
check passes, 44 of 44 (sign-off with ``--only`` and ``--record`` on the
layout, which renewed ``runs/signoff.csv``).

============================ ====================== ====================== ======================
Figure                       First layout           Setup session          Port clock buffers too
============================ ====================== ====================== ======================
sign-off setup, func slow    -0.159 ns (3 ends)     met                    +0.012 ns
sign-off hold, scan slow     -0.004 ns (3 ends)     met                    +0.112 ns (fast)
port skew, core clock, slow  not run                0.605 ns (0.5 allowed) met (44 of 44 items)
fill keep-out nets           8,241 (bound), 2,002   699 (extraction)       699 (extraction)
                             (extraction)
least Metal2 window          22.43% (bound),        28.15%                 28.15%
                             26.51% (extraction)
hold buffers                                        3.82% (6,103)          3.82% (6,105)
============================ ====================== ====================== ======================

The first layout's figures come from sign-off with ``--only`` on it, the
second column's from the same with ``--record`` and from a sign-off run with
the release bars on that layout, which failed its clocks check and was
stopped during DRC and LVS, and the last from the run below.

Sign-off
--------

``signoff run signoff/cic.toml --release -j 12`` on commit 335e322, in a
clone whose build folder held only the stages that ``make final`` had built
there, ended ``SIGNOFF PASS cic: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` after 4,540 s (``runs/rtl_repairs_signoff.txt``). The
record passed 21 of 21 items against ``runs/signoff.csv``. The kit's extra
DRC rules were left out, as sign-off does for a release run over 10,000
cells, and were not run separately.

=============================== ====================================================
Check                           Result
=============================== ====================================================
slack                           78 of 78; register setup +0.012 ns, hold +0.112 ns
clocks                          44 of 44, the port skew of the core clock among them
equiv, rtl                      6 of 6, 6 of 6
gatesim                         24 of 24
power, ir                       114.8 mW in BIST; drop 0.609% on VDD, 0.704% on VSS
drc                             591 rules and density, 0 markers counted; 976 markers
                                of the bond pad against its I/O cell noted
lvs                             241,493 instances, 98,911 nets, 0 opens, 0 shorts,
                                0 port faults
mutants                         27 of 30 and 15 of 20
=============================== ====================================================

The release sample of ``rst_ni`` has setup +0.816, +0.899 and +0.994 ns and
hold +1.140, +1.389 and +1.552 ns at the slow, typical and fast corners.

Setup slack in ns

============ ====== ======== ====== ====== ========== ===========
Mode         Corner register latch  reset  input port output port
============ ====== ======== ====== ====== ========== ===========
func         slow   +0.012   +0.000 +1.327 +0.816     +0.883
func         fast   +2.951   +0.000 +3.251 +0.994     +2.027
bist         slow   +0.012   +0.000 +1.327 +0.816     +0.883
bist         fast   +2.951   +0.000 +3.251 +0.994     +2.027
scan_shift   slow   +15.859  +0.000 none   +2.826     +13.742
scan_shift   fast   +17.897  +0.000 none   +3.623     +19.663
scan_capture slow   +15.859  +0.000 none   +2.826     +13.742
scan_capture fast   +17.897  +0.000 none   +3.623     +19.663
============ ====== ======== ====== ====== ========== ===========

Hold slack in ns

============ ====== ======== ===== ====== ========== ===========
Mode         Corner register latch reset  input port output port
============ ====== ======== ===== ====== ========== ===========
func         slow   +0.336   none  +0.614 +0.906     +3.024
func         fast   +0.112   none  +0.218 +1.435     +3.230
bist         slow   +0.336   none  +0.614 +0.906     +3.024
bist         fast   +0.112   none  +0.218 +1.435     +3.230
scan_shift   slow   +0.336   none  none   +0.262     +6.871
scan_shift   fast   +0.112   none  none   +1.135     +2.652
scan_capture slow   +0.336   none  none   +0.262     +6.871
scan_capture fast   +0.112   none  none   +1.135     +2.652
============ ====== ======== ===== ====== ========== ===========


Beside the sign-off run:

========================================== =========================================================
Command                                    Result
========================================== =========================================================
``make check-fill-coupling``               pass: register setup +0.012 -> +0.006 ns, hold
                                           +0.112 -> +0.113 ns with the fill, no endpoint below 0
``make check-routing-layers``,             pass: Metal1 to Metal5; 8 chains of 1,368, 13 lockup
``check-scan-routed``,                     latches; 55.80%; 3.82% hold buffers; every clock
``check-utilization``,                     reaches its sinks
``check-hold-buffers``, ``check-clocks``
``make netlist-sims``                      scan shift without delays and at the slow corner, scan
                                           capture (stitched, routed, slow), BIST (done 5,250
                                           cycles after the request, 11 of 11 pass) and BIST with
                                           faults (18 of 18) pass; the release window passes at
                                           the fast corner
``make netlist-sims``, failed              scan shift and scan capture at the fast corner: one
                                           setup check of ``u_framer.fall_q[6]`` 24 ps short at
                                           1.27 ns, before the first clock edge, while the
                                           unknown start state settles; release window at the slow
                                           corner: ``fe_clk_o`` high for 11.225 ns against
                                           12.5 ± 1.0 ns, and three setup checks of
                                           ``u_link_rx.port_q`` 97 ps short at 3.6 ns
``make views``, ``make -k views-check``    every view written and read back
``make unit-benches``                      every bench passes but the strip clusterizer's (above)
========================================== =========================================================

What was not run: the kit's extra DRC rules on this GDS, ``make signoff``
as one command from an empty build folder, and a check of the BIST status
order on the routed netlist.


============================ ==================================================================
File                         sha256
============================ ==================================================================
``build/synth/cic_chip.v``   ``cb0d602048d09f8526f9b2c9ba71715fe816681204028f53668f493bd470d6bb``
``build/final/cic_chip.gds`` ``3d798dcc67efda85cb693ed5eff9474a3ed98925e0dc8af180cefdbc7e640e84``
``build/final/cic_chip.def`` ``bc3cbe532111c703a6bd55e1852de72a8df193c522a1664c9c19639212027469``
``build/final/cic_chip.v``   ``afb5fbe5a9b77fdbcef9e5a5ee3fff471e2adb4d0496b80602a00a5b0048ec20``
============================ ==================================================================
