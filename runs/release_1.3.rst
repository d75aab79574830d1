Release 1.3
===========

Release 1.3 of Bensheim-CIC is commit 2b1dfaa. ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of that commit, from an empty
build folder, ended ``SIGNOFF FAIL cic (not signed off): 29 passed; failed: record``. The
one failed item is the record's ``excepted_endpoints``: 2,690 against the
2,686 that ``runs/signoff.csv`` held, which had been recorded from the
release 1.2 layout under the new constraints; the record takes such a count
exactly. Every other check passed, and the record was then renewed from the
release layout (``--only exceptions --record``), so release 1.3 is not yet
signed off: a release run of the commit that holds the renewed record is the
next step.

Release 1.3 keeps the RTL of release 1.2 and changes four things. The
release of ``rst_ni`` is timed as the interface's window (Timing constraints,
"Release of the chip reset"). Synthesis and placement see that window with
the clock latency that the tree is expected to give, so the synthesized
netlist and the layout are new. The route stage repairs hold in the shift
mode at the fast corner in a session of its own. The fill keeps the kit's
least fill space, which the kit's extra DRC rules had found broken on the
release 1.2 GDS. The fill check extracts the filled layout again instead of
bounding its capacitance.

=================================================== ===========================================
Command                                             Result
=================================================== ===========================================
``make signoff SIGNOFF_ARGS=--release``             ``SIGNOFF FAIL``: 29 passed, record 20 of
(``THREADS`` 8, ``SIGNOFF_THREADS`` 10)             21 (``excepted_endpoints``)
``signoff run signoff/cic.toml --only drc`` with    every table but the front-end extra rules
the extra rules, on the same GDS                    0 markers; that table killed for memory
``make netlist-sims`` (run by ``make signoff``)     all pass but the release window at the
                                                    slow corner (below)
project checks (run by ``make signoff``)            all pass but the fill check, which fails on
                                                    one driver without parasitics (below)
``make -j 2 views``, ``make -k -j 2 views-check``   every view written; the timing read-back
                                                    fails on one clock buffer without load
                                                    (below)
``make picture``                                    ``runs/chip_release_1.3.png``
=================================================== ===========================================

How it was built
----------------

A clean clone of commit 2b1dfaa was given a build folder that held nothing,
and ``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=10`` built the chip
from synthesis to the filled GDS in 31 minutes (06:33 to 07:04) and then ran
the sign-off command, the netlist simulations and the project checks.
``make views``, ``make views-check`` and ``make picture`` ran beside it once
the final stage had ended.

============================ ==================================================================
File                         sha256
============================ ==================================================================
``build/synth/cic_chip.v``   ``fe74540534b8ae44925aa8de78a307ff6aa2990af8ffae85ff0f641c59ce2828``
``build/final/cic_chip.gds`` ``e286f47c77a692aaa11aa16f9de3032be1b32eb77e4d090d386564cb7a768bda``
``build/final/cic_chip.def`` ``ca223eaaebad17015248b2e322c404e0c719e7e60d55f3ebc82054124fdc15f5``
``build/final/cic_chip.v``   ``02c4ab9ae4cda296d6e1b1f44e5bfb48c59f7e5fbf272ef19fa3c0cd947f17af``
============================ ==================================================================

Synthesis gave 72,351 cells (61,897 logic cells, 11,105 registers, 10,353
buffers). The clock tree stage measured a core clock capture latency of
1.985 ns against the 1.9 ns that synthesis and placement assumed. The route
stage's own session left the scan modes 0.191 ns short of hold at the fast
corner (link-domain port registers into the core-domain data registers of the
link receivers); its second session, with the shift mode alone at the fast
corner, added 703 hold buffers, routed 1,374 nets again and ended with 0
routing violations and hold +0.114 ns in every mode at the route stage's own
extraction. The fill left out 1,062 shapes for the least fill space (629 on
TopMetal1, 279 on TopMetal2, 121 on Metal2, 12 on Metal3, 12 on Metal4, 9 on
Metal5). The least Metal2 800 um window holds 26.01% after fill, against the
kit's 25%.

Sign-off
--------

=============== ===================================================================
Check           Result
=============== ===================================================================
timing          slack 78 of 78, corners 18 of 18, clocks 44 of 44, constrained 33
                of 33, exceptions, sdc 40 of 40 and electrical pass. Register setup
                +0.149 ns (func and bist, slow), hold +0.099 ns (every mode, fast)
function        bench 17 of 17, gatesim 24 of 24, coverage, equiv 6 of 6, rtl 6 of
                6 and crossings 19 of 19 pass. Mutants 27 of 30 and 15 of 20 in
                control logic, against bars of 26 and 14
power           BIST 114.3 mW, 70.57 mW of it in the macros; static drop 0.59% on
                VDD (7.09 mV) and 0.71% on VSS (8.48 mV), limit 1.6%
layout          size, placement, structure, grid, macros, antenna and routing pass
DRC             3 of 3, 591 rules of the kit's deck with the density rules, 0
                markers. Sign-off notes 976 markers where a bond pad meets its I/O
                cell and does not count them, and that the kit's extra rules are
                left out of a release of over 10,000 cells
LVS             22 of 22: 241,653 instances, 97,265 nets and 60 ports compared, 0
                opens, 0 shorts, 0 port faults
goals, record   goals 3 of 3 (event cycles 960, die area 7,593,441.6 um2 at the
                frozen outline); record 20 of 21, ``excepted_endpoints`` 2,690
                against 2,686. The run's figures: synth_cells 72,316, cell area
                1,489,116 um2, wire length 6,972,126 um, power 114.28 mW,
                hold_slack_ns 0.099, timed endpoints 106,100, exceptions 36
=============== ===================================================================

``scripts/slack_table.py`` on the run's endpoint lists gives the worst
slack of each path class. The latch column is the lockup latches, whose data
borrow into their transparent phase, and it is the source of the
``setup_slack_ns`` figure of 0.

Setup slack in ns

============ ====== ======== ====== ====== ========== ===========
Mode         Corner register latch  reset  input port output port
============ ====== ======== ====== ====== ========== ===========
func         slow   +0.149   +0.000 +0.480 +0.914     +0.492
func         fast   +2.902   +0.000 +2.917 +1.054     +1.855
bist         slow   +0.149   +0.000 +0.480 +0.914     +0.492
bist         fast   +2.902   +0.000 +2.917 +1.054     +1.855
scan_shift   slow   +14.962  +0.000 none   +3.142     +14.310
scan_shift   fast   +17.491  +0.000 none   +3.733     +19.902
scan_capture slow   +14.962  +0.000 none   +3.142     +14.310
scan_capture fast   +17.491  +0.000 none   +3.733     +19.902
============ ====== ======== ====== ====== ========== ===========

Hold slack in ns

============ ====== ======== ===== ====== ========== ===========
Mode         Corner register latch reset  input port output port
============ ====== ======== ===== ====== ========== ===========
func         slow   +0.340   none  +0.525 +0.859     +2.645
func         fast   +0.099   none  +0.190 +1.430     +2.655
bist         slow   +0.340   none  +0.525 +0.859     +2.645
bist         fast   +0.099   none  +0.190 +1.430     +2.655
scan_shift   slow   +0.340   none  none   +0.375     +6.045
scan_shift   fast   +0.099   none  none   +1.247     +2.499
scan_capture slow   +0.340   none  none   +0.375     +6.045
scan_capture fast   +0.099   none  none   +1.247     +2.499
============ ====== ======== ===== ====== ========== ===========

Release window of rst_ni
------------------------

Sign-off times the release of ``rst_ni`` as an input budget of 2.0 to
6.333 ns against core_clk in func and bist. The worst slacks of the release
sample and of the two reset synchronizers, from sign-off's endpoint lists
(``timing/MODE/CORNER/sta.tsv``), are the same in func and bist:

=========== ================= ================ ======================= ======================
Corner      Sample setup      Sample hold      Synchronizer recovery   Synchronizer removal
=========== ================= ================ ======================= ======================
slow        +0.914            +1.228           +2.139                  +1.194
typical     +0.981            +1.437           +2.046                  +1.420
fast        +1.054            +1.575           +1.981                  +1.561
=========== ================= ================ ======================= ======================

The release-window simulation (``make release-window``, ``tb/release_window_tb.sv``)
ran on the routed netlist with each corner's SDF and the kit's timing checks,
with ``rst_ni`` released 2.0 ns and 6.333 ns after the ``clk_i`` edge before
R0:

====== ======= ====================== ============== ============== =========== =========
Corner Release First rise after R0+3  Later rises    High phase     Triggers    Result
====== ======= ====================== ============== ============== =========== =========
slow   2.0     7.883 ns               every third    11.437 ns      link edges  FAIL
                                      edge, 15       (12.5 +- 1.0)  4 and 9
slow   6.333   7.883 ns               every third    11.437 ns      4 and 9     FAIL
fast   2.0     3.320 ns               every third    12.247 ns      4 and 9     PASS
fast   6.333   3.320 ns               every third    12.247 ns      4 and 9     PASS
====== ======= ====================== ============== ============== =========== =========

At both ends of the window and at both corners the first rise of
``fe_clk_o`` comes at R0+3, every later rise every third ``clk_i`` edge, and a
trigger 2 ns and 13 ns after a machine clock edge is taken at the next link
edge. The slow runs fail for two reasons that the window does not touch. The
high phase at the pin is 11.437 ns, 1.063 ns short of 12.5 ns, against the
bench's tolerance of 1.0 ns (``runs/release_window.rst`` traces the cause on
release 1.2, where it was 10.593 ns). And the kit's timing checks report 6
violations at 2.0 and 3.3 ns of simulated time, before ``clk_i`` starts:
the recovery of four TAP instruction register bits and the setup of two
link port registers, as the bench drops ``trst_ni`` and ``test_mode_i`` at
start-up. Both stay as listed misses. The runs outside the window, which
fail, are in ``runs/release_window.rst`` on the release 1.2 layout.

Extra DRC rules
---------------

``signoff run signoff/cic.toml --only drc`` with ``[decks] extra_rules =
true`` ran on a layout built apart from the same commit's stage inputs, whose
GDS has the release's sha256 (``e286f47c77a6...``), beside the release
sign-off. It took 1 h 25 min (5,098 s), and the machine had at most 45.3 GB
in use, of 47 GB. Sign-off's check ended ``ERROR drc 2 of 3 items passed``:
the GDS held the database (0 shapes missing, 0 cells differing), and the
KLayout process of the front-end extra rules (181 rules: wells, active, poly,
implants, contacts, resistors, seal ring, pads, MIM) was killed by the
kernel for memory after 23 minutes. The marker files that the run wrote for
its other tables hold:

================================== =============== ============
Table                              Rules           Markers
================================== =============== ============
main front-end rules               41              0
main back-end rules                541             976 Pad.fR, noted
wells                              9               0
density                            7               0
extra metal and via rules, tiled   1 to 2 each     0
extra metal, via and fill rules    88              0
================================== =============== ============

The extra fill rules, among them the least fill space, give 0 markers. On
the release 1.2 GDS the same run (beside nothing heavier than a layout) had
found 882 markers of the least fill space (TM1Fil.b 464, TM2Fil.b 223,
M2Fil.b 136, M3Fil.b 30, M4Fil.b 20, M5Fil.b 9), which the fill now keeps
(``scripts/fill.py``), and its front-end table had not ended after 2 hours
when it was stopped. The front-end extra rules are therefore unchecked on
the release GDS. They need a run alone, started first in a session.

Fill
----

``make check-fill-coupling`` extracted the final layout with the 593,247
fill shapes as grounded wires and timed every mode (``runs/fill_extraction.rst``):

============ ====== ================== ================= =================
Mode         Corner register           reset             input port
============ ====== ================== ================= =================
func, bist   slow   +0.149 -> +0.090   +0.480 -> +0.427  +0.914 -> +0.875
scan modes   slow   +14.962 -> +14.605 none              +3.142 -> +3.078
func, bist   fast   +0.099 -> +0.088   +0.190 -> +0.185  +1.430 -> +1.414
scan modes   fast   +0.099 -> +0.088   none              +1.247 -> +1.246
============ ====== ================== ================= =================

Setup at slow in the first two rows and hold at fast in the last two, sign-off's
parasitics before and the extraction with fill after. No endpoint of any mode
is below zero. The check still failed, because one driver has no parasitics
in the extraction with fill: ``clkbuf_leaf_51__000660_``, a leaf buffer of
the core clock tree whose only load, the inverter ``_066300_``, the clock tree
stage moved to an earlier tap (``late by 0.979 ns``), so its output net has no
load and no wire. Sign-off counts only loaded nets and passes it; the check
and the views' timing read-back count every driver and fail on it. The
buffer is a cell that serves nothing, and the clock tree stage should remove
a buffer that the tap move leaves without load.

Views
-----

``make views`` wrote every view from the release layout. ``make -k -j 2
views-check`` read back the GDS (one top cell of 2,755.620 by 2,755.620 um over
321 cells, 8 empty cells, all allowed), the abstract (60 pins with 196 shapes,
80 bond pads), the pad list (80 pads) and the Liberty of three corners (56
signal pins, 4 supply pins, 238 arc sets). The timing read-back in every mode
and corner gave setup 0 (the lockup latches) and hold +0.099 ns (fast) to
+0.340 ns (slow), and failed on the same clock buffer without parasitics.

Known limitations
-----------------

* The run ended ``SIGNOFF FAIL`` on the record's ``excepted_endpoints``
  alone; the record is renewed, and the release must be run again.
* The kit's front-end extra DRC rules are unchecked on the release GDS
  (above).
* A clock leaf buffer without load fails the fill check and the views'
  timing read-back.
* At the slow corner ``fe_clk_o`` is high for 11.437 ns at its pin, not
  12.5 ns, and the release-window bench reports 6 timing-check violations of
  its own start-up.
* The extraction with fill holds the fill at ground and is the router's,
  not sign-off's.
* The bench's runs took about 123 s in this run, against the 40 s that
  sign-off aims at.
* Eight mutants survive, each with its reason in ``runs/bist_faults.rst`` and
  ``runs/mutants_pressure.rst``.
* No scan pattern set or fault coverage figure exists.
* The estimates and unchecked items of the integration notes (section
  Estimated and unchecked) apply.
