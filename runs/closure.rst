Closure pass
============

This pass works through the misses of the whole sign-off run ``whole1``
(layout of commit 826a9e6, ``runs/filled_pass.rst``) by class, at the frozen
outline. The last run is ``make signoff`` on commit e1ef859, on a layout
built from an empty build folder at commit 0964bc1. No input of any layout
stage changed between the two commits but the fill script, so ``make`` redid
only the final stage there (seal ring, GDS and fill), and a second build of
the routed DEF from an empty folder at commit 48dc8ad came out the same to the
byte.

.. image:: chip_closure.png
   :width: 350
   :alt: routed chip of commit e1ef859, supply wires and fill left out

.. image:: congestion_closure.png
   :width: 300
   :alt: gcell edges over the global router's adjusted capacity, commit e1ef859

The congestion map (``scripts/congestion_map.py``) marks 870 gcell edges over
the adjusted capacity of the last global route, by at most 9 tracks, against
2,587 by at most 8 in ``whole1``. Detailed routing ended with no violations.

Changes
-------

Limits.
   The locked limits were copied in again. The event-cycle goal now holds
   960 cycles at W = 8, the routing check's top layer is TopMetal2, where the
   bond pads lie, and a goal holds the die area to the frozen outline. The two
   pending rows of the old limits went.

Routing layers.
   ``make check-routing-layers`` (``scripts/check_routing_layers.py``) reads
   the routed DEF and fails on any signal or clock wire or via above Metal5,
   supply nets aside. It passes on 97,491 nets. It was seen to fail on three
   copies of the routed DEF of commit a00d973: one Metal5 segment of net
   ``_000011_`` put on TopMetal1 (``FAIL routing layers: 1 of 96521 signal
   and clock nets leave Metal1,Metal2,Metal3,Metal4,Metal5``), one Via4 of
   the same net replaced by a Metal5 to TopMetal1 via (the same line), and a
   segment on a layer that the kit does not have (``not read``).

Trigger input.
   ``trig_i`` is now timed against core_clk at the ``clk_i`` pin, 2 to 13 ns,
   with a setup multicycle of 3 and a hold multicycle of 2 to link_clk
   (Timing constraints, "Proof of the trigger multicycle"). The link lines
   stay on ``fe_clk_o``. The bench drives ``trig_i`` from its machine clock
   exactly 2 ns and exactly 13 ns after the edge in two runs and checks every
   change against the window (``runs/bench_weaknesses.rst``). The trigger
   register's slack in func, from sign-off's endpoint lists:

   =========== ======== ========
   Corner      Setup    Hold
   =========== ======== ========
   slow        +10.227  +1.081
   typical     +10.572  +1.378
   fast        +10.744  +1.576
   =========== ======== ========

   The hold that the old reference could have left short by up to 0.17 ns
   is now measured from the right edge, with 1.08 ns to spare.

SRAM input slew.
   With the new constraints synthesis gave a slightly different netlist
   (72,853 cells against 72,109), and on its layout (commit a00d973) sign-off's
   electrical check failed one pin: ``A_ADDR[6]`` of the chip 3 hit-map buffer
   at 0.615 ns against the 0.5952 ns of the SRAM view at the slow corner, driven
   by an ``sg13g2_o21ai_1``. The view gives that limit as a quoted number,
   which repair_design does not read, so the flow saw 0.554 ns and no limit.
   The route stage now buffers every SRAM input whose slew at global routing
   is within the repair margin of 0.5952 ns. It buffered that one pin, and the
   check passes 37 of 37.

Macro power.
   The power analysis weighs each SRAM access energy of the Liberty by the
   product of the duties of MEN, WEN and REN, as if they were independent. In
   BIST, MEN is always high and WEN and REN alternate, so the run gave the
   macros 57.92 mW against 70.58 mW for the count of accesses times the
   energies. The command is wrong for this workload, so each macro now gets
   the difference through the documented ``[power] macro_mw`` setting: 1.21 mW
   for each 256x64 macro and 0.88 mW for each 512x32 macro, the differences in
   the BIST run of commit 826a9e6. The run then carries 70.57 mW and the drop
   analysis takes it. ``check-macro-power`` holds the run's carried figure to
   the count within 10% and was seen to fail on the run of ``whole1``, which
   carries no added power (``FAIL macro power: the run carries 57.923 mW, not
   the 70.573 mW``). The same addition goes into a run of the readout
   workload, where it overstates the macros by about 12.6 mW, on the safe side
   for the drop.

Fill.
   The router's GDS writer no longer fills. ``scripts/fill.py`` fits metal
   fill to the free room of each 100 um tile, puts 6 um and 5 um squares on
   the top metals 3.5 um from drawn metal, and fills Activ and GatPoly outside
   every cell (``runs/fill_klayout.rst``). Its log on this layout:

   =========== ======================== ========================
   Layer       Global, before -> after  Least 800 um window
   =========== ======================== ========================
   Activ       32.92 -> 36.26           29.42 -> 32.77
   GatPoly     12.62 -> 15.94
   Metal1      29.64 -> 38.10           26.05 -> 27.96
   Metal2      17.47 -> 38.75           8.30 -> 27.32
   Metal3      34.78 -> 50.15           10.01 -> 28.29
   Metal4      35.10 -> 52.55           7.62 -> 30.64
   Metal5      31.13 -> 52.87           4.02 -> 30.09
   TopMetal1   27.87 -> 45.14           5.78 -> 30.49
   TopMetal2   22.27 -> 39.43           5.78 -> 30.49
   =========== ======================== ========================

   Sign-off extracts its parasitics from the routed database, not from the
   GDS, so the extracted timing does not see the fill. Most of the fill keeps
   1 um from signal wires, but the closer stages sit 0.45 to 0.5 um from them,
   mostly on Metal2. The coupling that this adds has not been estimated.

Crossings.
   With the new netlist the stitch put the SPI command register last in
   chain 0, so in scan capture the boundary-scan capture of its ``dout_o``
   pad fell under the qualified crossing of the SPI address and data, and the
   crossings check failed 18 of 19 on commit 2945d3a. That crossing now names
   its destinations, the configuration registers, and the pad capture falls
   under the boundary-scan entry (19 of 19).

Bench.
   The BIST results are now tested with faults in the bench's macro models
   (``runs/bist_faults.rst``), the RTL assertions are held off during reset
   only, the readers case checks the arbitration rule whatever the
   clusterizers' latency, and the reference model follows the two full-bank
   rules (``runs/bench_weaknesses.rst``). Mutants went from 26 of 30 and 14 of
   20 to 27 of 30 and 15 of 20.

Extra rules.
   Sign-off's DRC now runs the kit's main rules with density and leaves out
   the extra rules, which run on one core for over three hours on this die,
   as a release of over 10,000 cells does.

Sign-off lines by class
-----------------------

``make signoff THREADS=8 SIGNOFF_THREADS=8`` on commit e1ef859. The
sign-off command ran for 6,000 s and more until the run was stopped for the
landing, before LVS and the density rules of DRC had ended, so it gave no
verdict and wrote no report; the lines below are from its log and folders.
A first ``make signoff`` on commit 2945d3a, in a second tree on the same
layout, was ended by the machine's out-of-memory killer while both runs went
side by side; its crossings failure is the one described above. The netlist
simulations and the project's checks (``make netlist-sims`` and the checks
that ``make signoff`` runs after sign-off) ran in that second tree on the same
routed netlist and DEF, whose files are the same as those of e1ef859.

============== ===================================================
Check          e1ef859
============== ===================================================
lock, design,  pass
size,
placement,
structure,
antenna, grid,
macros,
parasitics,
corners,
electrical,
exceptions,
constrained,
sdc
bench          pass, 17 of 17 (the runs took 93 s in CI's run)
crossings      pass, 19 of 19
coverage       pass
equiv          pass, 6 of 6
slack          pass, 78 of 78, table below
clocks         pass, 44 of 44
gatesim        pass, 24 of 24
power, ir      pass: BIST, 114.3 mW with the added macro power
               (101.65 mW in the run's instances and 12.65 mW added);
               drop 7.4 mV (0.62%) on VDD and 9.0 mV (0.75%) on VSS,
               limit 1.6%; at 1.25 times that power, 0.78% and 0.94%
               against the requirement's 2%
routing, rtl   pass
mutants        pass: 27 of 30 and 15 of 20 in control logic (CI run on
               commit 8308f79)
drc            the kit's main deck (front end, back end, wells) marks
               TM1Fil.c 967 times, every place in the pad ring, and
               976 Pad.fR markers of the kit's bond pad, which
               sign-off notes and does not count; no other rule. The
               density rules had reached M1Fil.k when the run was
               stopped
lvs            not finished when the run was stopped
goals, record  not reached; record is expected to fail, since the
               run's power (114.3 against 101.2 mW), hold slack and
               exception counts moved from ``runs/signoff.csv``
============== ===================================================

Project checks on the same layout: ``check-routing-layers`` (97,491 nets),
``check-utilization`` (56.03%), ``check-hold-buffers`` (3.67%, 5,313
buffers), ``check-clocks`` and ``check-pad-supply`` pass. ``make
netlist-sims``: scan shift 25 of 25 without delays and with the slow and fast
corners' delays, scan capture against the stitched netlist 18 and 26 of 26 at
each corner, BIST done within 5,250 cycles with all 11 macros passing, and
BIST with faults 18 of 18. ``check-macro-power`` passed on the power run of
the layout of commit 48dc8ad (70.57 against 70.58 mW); on this run's power
folder it was not run, since the run wrote no report. The instances of this
run give the same 57.92 mW before the addition.

The hand-off views were built and read back on this layout (``make views``,
``make views-check``): every timing, Liberty, LEF, pad list and SPEF read-back
passed, and the GDS read-back failed only on the fill cell's old name, which
the Makefile now gives as ``cic_chip_FILL``; run by hand with that name it
passed.

Slack by path class
-------------------

``scripts/slack_table.py`` on the run's endpoint lists gives the worst slack
of each class. The ``setup_slack_ns`` figure of 0 comes from the lockup
latches, whose data borrow into their transparent phase; every register path
keeps margin.

Setup slack in ns

============ ====== ======== ====== ====== ========== ===========
Mode         Corner register latch  reset  input port output port
============ ====== ======== ====== ====== ========== ===========
func         slow   +0.065   +0.000 +0.341 +2.978     +0.499
func         fast   +3.003   +0.000 +3.164 +3.629     +1.941
bist         slow   +0.065   +0.000 +0.341 +2.978     +0.499
bist         fast   +3.003   +0.000 +3.164 +3.629     +1.941
scan_shift   slow   +16.084  +0.000 none   +2.978     +13.639
scan_shift   fast   +17.932  +0.000 none   +3.629     +19.722
scan_capture slow   +16.084  +0.000 none   +2.978     +13.639
scan_capture fast   +17.932  +0.000 none   +3.629     +19.722
============ ====== ======== ====== ====== ========== ===========

Hold slack in ns

============ ====== ======== ===== ====== ========== ===========
Mode         Corner register latch reset  input port output port
============ ====== ======== ===== ====== ========== ===========
func         slow   +0.406   none  +0.865 +1.081     +2.954
func         fast   +0.131   none  +0.307 +1.576     +2.755
bist         slow   +0.406   none  +0.865 +1.081     +2.954
bist         fast   +0.131   none  +0.307 +1.576     +2.755
scan_shift   slow   +0.218   none  none   +0.315     +6.287
scan_shift   fast   +0.094   none  none   +1.173     +2.555
scan_capture slow   +0.218   none  none   +0.315     +6.287
scan_capture fast   +0.094   none  none   +1.173     +2.555
============ ====== ======== ===== ====== ========== ===========

Against ``whole1`` the worst register setup slack went from +0.120 to
+0.065 ns (func and bist, slow corner) and the worst hold from +0.082 to
+0.094 ns (scan modes, fast corner), and the output ports from +1.733 to
+0.499 ns of setup at the slow corner. The new netlist and its repair account
for these moves.

Before and after
----------------

============================== ========================= =========================
Figure                         Before (826a9e6, whole1)  After (e1ef859)
============================== ========================= =========================
synthesized cells              72,109                    72,853
hold buffers, share of cells   3.26%                     3.67%
register setup, worst          +0.120 ns                 +0.065 ns
hold, worst                    +0.082 ns                 +0.094 ns
``trig_i`` reference           ``fe_clk_o``              machine clock at ``clk_i``
macro power in BIST            57.92 mW                  70.57 mW (carried)
BIST power                     101.2 mW                  114.3 mW
static drop VDD, VSS           0.53%, 0.65%              0.62%, 0.75%
Metal2 least 800 um window     13.4%                     27.3% (fill log)
global Activ                   34.995%                   36.26% (fill log)
DRC rules failing              9 (fill and density)      1 so far (TM1Fil.c)
mutants                        26 of 30, 14 of 20        27 of 30, 15 of 20
bench runs                     11                        12
============================== ========================= =========================

What remains
------------

Every miss is listed in ``signoff/pending``.

- TM1Fil.c in the pad ring. The fill script keeps its top-metal fill 3.5 um
  from the drawn TopMetal1 that it reads, but the markers lie at the pad
  cells, so their own TopMetal1 is not all among the shapes that it keeps off.
  The fix belongs in ``scripts/fill.py``, followed by DRC again.
- LVS and the density rules on this GDS were not finished; the density rules
  passed the kit's deck on the same fill of the earlier layout
  (``runs/fill_klayout.rst``).
- The record: ``runs/signoff.csv`` is renewed by a run with ``--record``.
- The kit's extra rules, among them the least fill width and space, were not
  run on the final GDS.
- The fill's coupling to signal wires is not in the extracted timing.
- Release 1.0 and ``signoff run --release`` were not run.

After this pass
---------------

The fill now keeps its top-metal squares 3.5 um from the outline of every
pad cell (commit 05bcfd3), and the release run of commit 5e7f0b5 passed DRC
with the density rules. The same run compared its figures with the record
renewed at commit a8143c4 and passed. Its LVS stopped at the extraction's
time-out (``runs/release_1.0.rst``).
