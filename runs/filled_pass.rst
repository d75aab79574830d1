Filled layout and the whole sign-off run
========================================

This pass takes the frozen RTL to a GDS with metal fill, lowers the hold
repair margin, and makes one whole sign-off run, ``whole1``, on the layout
of commit 826a9e6. That layout was built from an empty build folder twice,
with the stamps of commit 410b14e and of commit 826a9e6, and the routed
database, DEF, netlist and GDS came out the same to the byte.

.. image:: chip_final.png
   :width: 350
   :alt: routed chip, commit 826a9e6, supply wires and fill left out

.. image:: congestion_final.png
   :width: 300
   :alt: gcell edges over the global router's adjusted capacity, commit 826a9e6

The congestion map (``scripts/congestion_map.py`` on
``build/route/congestion.rpt``) marks 2,587 gcell edges over the adjusted
capacity of the last global route, by at most 8 tracks, in the same places
as in the first pass: where the hit-map buffer column meets the
clusterizers, along the column's channels and at the west link pads.
Detailed routing finished with no violations.

Changes
-------

Metal fill.
   The router's GDS writer now fills Metal2 to TopMetal2 by the rules of
   ``tools/fill.json``: 5 um squares on a grid of 6.4 um tiles on Metal2 to
   Metal5, 3.4 um squares on the top metals, kept at least 1 um from drawn
   metal. By the writer's own report the die's density went from 17.4% to
   36.2% on Metal2, 35.1% to 44.8% on Metal3, 34.2% to 44.6% on Metal4,
   31.1% to 41.0% on Metal5, 27.9% to 39.1% on TopMetal1 and 22.3% to
   34.9% on TopMetal2. The fill sits in the cell ``cic_chip_GDS_FILL``; the
   sign-off run read it.

Hold margin.
   The hold repair margin went from 0.2 ns to 0.1 ns. Hold buffers fell
   from 11,935 (8.26% of cell area) to 4,758 (3.26%), with 1,526 delay
   cells among them, and the routed flow read hold at the fast corner at
   +0.060 ns (scan modes) and +0.107 ns (func, bist), setup met in every
   mode at both corners.

Power run.
   The sign-off power and drop run now takes BIST of all eleven macros, the
   heavier workload, by default.

Equivalence.
   The check is now two proofs, RTL against the synthesized netlist and that
   against the stitched netlist (``runs/equivalence_two_steps.rst``). CI on
   a clean clone of commit 3648168 passed in 18 min 11 s.

Sign-off lines by class
-----------------------

``signoff run signoff/cic.toml -j 8 --record --out build/signoff/whole1``
on commit 826a9e6's layout, in the project tree. It ended ``SIGNOFF FAIL``: 25 checks passed, drc and lvs failed, routing and goals open, and it took 11,396 s (3 h 10 min), most of it in the deck's extra rules. Its figures are in ``runs/signoff.csv``.

============== ===================================================
Check          whole1, 826a9e6
============== ===================================================
lock, design,  pass (structure: 13 lockup latches, all listed)
size,
structure,
placement,
antenna, grid,
coverage,
crossings,
equiv, macros,
parasitics,
electrical,
corners,
exceptions,
clocks,
constrained,
sdc, rtl
bench          pass, 16 of 16; the runs took 107 s in all beside the
               other checks (aim 40 s)
slack          pass, 78 of 78: every mode at the slow, typical and fast
               corners; setup slack 0 (the port budgets), worst hold
               +0.082 ns (scan modes, fast corner), func and bist hold
               +0.243 ns at the fast corner
power, ir      pass: BIST of all eleven macros, 101.2 mW; static drop
               0.53% on VDD and 0.65% on VSS (limit 1.6%)
gatesim        pass, 22 of 22
mutants        pass: 26 of 30 (bar 26) and 14 of 20 in control logic (bar 14)
lvs            every layout item passes (22 of 23); the one fail is
               the pending row ``cic:lvs:run``, under which nothing
               fails any more, now removed
routing        open: the 56 bond-pad ports on TopMetal2
               (``cic:routing:top_layer``)
drc            fail: 9 rules, all of them fill or density (table
               below); 976 Pad.fR markers inside the bond pads
               noted and not counted; the four pending density rows
               of the unfilled layout (M2.j, M4.j, M5.j, TM2.c) no
               longer fail
goals          open: 960 event cycles against 640
============== ===================================================

DRC markers by rule, as the sign-off run counts them:

=================== ========== ===================================================
Rule                Markers    Cause
=================== ========== ===================================================
TM1Fil.a, TM2Fil.a  73,884,    the top-metal fill squares are 3.4 um, under the
                    83,114     5 um least width of top-metal fill
TM1Fil.c, TM2Fil.c  8,301,     top-metal fill 1 to 3 um from drawn top metal: the
                    7,551      writer keeps 1 um from drawn shapes, the rule 3 um
M2Fil.h to M5Fil.h  13, 6, 9,  800 um windows over the core under 25% (Metal2
                    15         13.4% to 24.9%, Metal5 15.2% to 22.4%)
AFil.g              1          Activ 34.995% of the die against 35%: the layout
                               has no Activ fill, and the hold buffers that went
                               took their Activ with them
Pad.fR_*            976        the kit's bond pad against its I/O cell, which
                               sign-off notes and does not count
=================== ========== ===================================================

The global metal rules that failed without fill (M2.j, M4.j, M5.j, TM2.c)
pass, as do every front-end, well and back-end rule but the fill ones.

Before and after
----------------

Before is the first pass (commit dbd5b8c, sign-off runs ``full3`` for DRC
and ``full6`` for the rest, ``runs/first_pass.rst``).

=============================== ======================== ========================
Figure                          Before (dbd5b8c)         After (826a9e6, whole1)
=============================== ======================== ========================
hold buffers, share of cells    8.26%                    3.26%
sign-off hold, worst            +0.163 ns                +0.082 ns
sign-off setup                  met                      met
global density M2, M4, M5, TM2  under the limit          pass
DRC rules failing               8 (density, no fill)     9 (fill and density)
LVS                             not judged               passes
power run                       readout, 39 mW           BIST, 101.2 mW
static drop VDD, VSS            0.29%, 0.36%             0.53%, 0.65%
equivalence in CI               inconclusive (exit 2)    two proofs pass
=============================== ======================== ========================

Project checks on this layout
-----------------------------

Run in a second tree on the same commit, whose build came out identical:
``make netlist-sims`` (scan shift 25 of 25 through all eight chains, BIST
5,250 cycles with 11 of 11 macros passing), ``check-utilization`` (55.81%),
``check-hold-buffers`` (3.26%), ``check-clocks`` (every clock reaches its
sinks at both corners; macro clock pins lead their interface registers by
0.411 to 0.717 ns at the slow corner) and ``check-pad-supply``, all passing.
``make check-macro-power POWER_DIR=build/signoff/whole1`` was run again on
the power run of ``whole1``, as the 'tool:' row asks: every macro reads
17.8% to 18.5% under the count of accesses times the Liberty energies (57.92
against 70.58 mW for all eleven), as on commit ef3781e, so the row stays.

What remains
------------

Every miss is listed in ``signoff/pending``.

- Fill. The writer places one square a tile on one tile grid for all
  layers and keeps a fixed 1 um from drawn shapes. Top-metal fill needs 5 um
  squares 3 um apart and 3 um from drawn top metal, which a 6.4 um tile
  cannot hold, while Metal2 needs the 6.4 um tile to reach 35% of the die
  (an 8 um tile gave 30.3%). Over the core the writer adds less than the
  free room holds: in the window from (1200, 400) to (2000, 1200) um,
  Metal5 is 9.1% drawn and 6.2% fill, while 23.1% of the window could hold
  a 5 um square at 1 um from drawn metal (KLayout on the final GDS). The
  writer's own report gave every 409.6 um window over 44% on Metal5, so it
  counts density otherwise than the kit's deck. Activ needs fill of its own
  (0.005 points short). None of this has been tried yet.
- The 56 bond-pad ports on TopMetal2 against the routing limit, and the
  locked event-cycle goal of 640 against 960 at W = 8, are limits that
  misstate the requirements (pending rows).
- The macro power check stays a 'tool:' row (below).
- Mutant survivors: the memory-test survivors hide a failing read, which the
  kit's SRAM models never give; the others are those of
  ``runs/mutants_pressure.rst``. No better test has been written for them.
- The bench took 107 s beside the other sign-off checks (aim 40 s).
