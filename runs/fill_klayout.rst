KLayout fill of the final layout
================================

The router's GDS writer used to add the fill itself, by the rules of
``tools/fill.json``. In the whole sign-off run ``whole1`` of the filled layout
(``runs/filled_pass.rst``) nine of the kit's fill and density rules failed
with that fill. This record is of the fill script that replaces it,
``scripts/fill.py``, run alone on the final layout of the filled pass
(commit 826a9e6), since the flow could not be run again.

Cause
-----

The writer places one square in each tile of one 6.4 um grid on every layer
and keeps a fixed 1 um from the drawn shapes. Its 3.4 um squares on the top
metals are under the 5 um least width of top-metal fill (TM1Fil.a, TM2Fil.a),
and its 1 um keep-off is less than the 3 um that top-metal fill must keep from
drawn top metal (TM1Fil.c, TM2Fil.c). Over the standard cells the wiring on
Metal2 to Metal5 is broken into short pieces and via pads, so a grid of 5 um
squares finds little room: in a 200 um square at (1400, 600) um, drawn Metal2
covers 9.7% and, with 1 um kept off, only 2.6% of the area can hold a 5 um
square. Thirteen 800 um windows over the core stayed under 25% on Metal2, six
on Metal3, nine on Metal4 and fifteen on Metal5 (M2Fil.h to M5Fil.h). Nothing
filled Activ, and the global Activ density read 34.995% against 35% (AFil.g).

Fix
---

``scripts/fill.py`` reads the GDS without fill and writes it with fill in one
cell below the top cell (``cic_chip_FILL``), on datatype 22. Its rules are in
``flow/README.rst`` (Fill). In short, the fill is fitted to the free room of
each 100 um tile by KLayout's ``fill_region_multi`` rather than laid on one
grid. Metal2 to Metal5 get three stages of shapes, 5 um at 1 um from drawn
metal everywhere, then 2 um at 0.5 um and 1 um at 0.45 um only in tiles still
under 33%. The top metals get 6 um and 5 um squares, 3.5 um from drawn top
metal. Activ and GatPoly share a checkerboard of 4.5 um squares, and Activ,
GatPoly and Metal1 fill goes only where no cell is (the band between core and
pad ring, the row cuts around the macros and the strip inside the seal ring).

The SRAM layouts hold no no-fill marks (no datatype 23 and no NoMetFiller in
the GDS), so the macro outlines keep the fill off the layers that the macros
draw (Metal1 to Metal4), and Metal5 and the top metals are filled over them.
No Metal1 fill was needed by the deck's figure (Metal1 35.23% in ``whole1``),
but merged Metal1 is 29.6% of the die, so Metal1 is filled outside the cells.

The final stage now writes ``build/final/cic_chip.nofill.gds`` and the Makefile
runs the script on it. The layout without fill for these runs was the
``whole1`` GDS with the writer's fill cell (``cic_chip_GDS_FILL``) deleted.

Runs
----

``python3 scripts/fill.py nofill.gds filled.gds --jobs 4`` took 447 s on a
shared machine. The jobs' own times were 8 s (each top metal) to 252 s
(Metal2), and the merged areas of the SRAM layouts, which only the density
figures need, took the rest. The same run at ``--jobs 1`` took 1,807 s.

The two runs differed only in the dates of the library and cell records,
because KLayout's GDS writer dates them unless ``gds2_write_timestamps`` is
off, which the script now sets (commit 5190926). Every other record of the
18,269,096 was the same. Two runs of commit 5190926 at ``--jobs 1`` then gave
the same file to the byte (SHA-256 ``0a384f84...f7c87b``, 216,067,264 bytes),
and it equals the 4-job run but for those dates. All figures below are of
this output. No Activ or GatPoly fill shape lies over or within 1.9 um of the
extent of a cell.

Share of each layer's fill area by stage, from the log:

=================== ===================== ====================== ======================
Layer               Stage 1, 1 um off     Stage 2, 0.5 um off    Stage 3, 0.45 um off
=================== ===================== ====================== ======================
Metal2              77%                   18%                    4%
Metal3              83%                   15%                    2%
Metal4              83%                   16%                    1%
Metal5              86%                   14%                    0%
=================== ===================== ====================== ======================

Densities
---------

Before is the layout without fill, after is the script's output, and the log
figures are the same in every run above. The global
figures of the kit's density deck sum the area of overlapping shapes of
different cells (the SRAM layouts overlap on every layer), so the deck reads
higher than the merged area of the script's log. The deck's windows are
merged.

Global density, percent of the die. The writer's fill is the ``whole1``
layout as the deck read it in that run.

=========== ========= ============== ========== ========== ==========
Layer       No fill,  Writer's fill, New fill,  New fill,  Kit limit
            log       deck           log        deck
=========== ========= ============== ========== ========== ==========
Activ       32.89     34.995         36.23      38.34      35 to 55
GatPoly     12.65     20.79          15.96      24.11      from 15
Metal1      29.59     35.23          38.05      43.69      35 to 60
Metal2      17.44     36.47          38.59      38.83      35 to 60
Metal3      35.14     44.76          49.96      49.96      35 to 60
Metal4      34.93     44.56          53.00      52.32      35 to 60
Metal5      31.09     40.99          52.58      52.58      35 to 60
TopMetal1   27.87     39.12          45.14      45.14      25 to 70
TopMetal2   22.27     34.93          39.43      39.43      25 to 70
=========== ========= ============== ========== ========== ==========

Least dense 800 um window, percent. The deck lists only the windows that
break a rule, so its columns give the worst window that it marked, or none.

=========== ================= ============== ================= ========== ==========
Layer       No fill, log      Writer's fill, New fill, log     New fill,  Kit limit
                              deck                             deck
=========== ================= ============== ================= ========== ==========
Activ       29.32 (1956, 800) none           32.67 (1956, 800) none       25 to 65
Metal1      25.75 (1600,      none           26.24 (1600,      none       25 to 75
            1600)                            1600)
Metal2      8.66 (1200, 400)  13.39 (1200,   27.87 (1200,      none       25 to 75
                              400)           1600)
Metal3      13.25 (1200, 400) 17.16 (1200,   29.54 (1200,      none       25 to 75
                              400)           1600)
Metal4      7.96 (1200, 400)  11.89 (1200,   30.68 (1200,      none       25 to 75
                              400)           1600)
Metal5      9.06 (1200, 400)  15.25 (1200,   29.63 (1200,      none       25 to 75
                              400)           1600)
=========== ================= ============== ================= ========== ==========

The densest window after fill is 61.8% (Metal4), and Activ stays at most
37.9%, both inside the upper limits.

The script's own check was seen to fail on a bad input: a copy of the layout
with a Metal2 no-fill mark (10/23) over the window from (1200, 400) to
(2000, 1200) um. Metal2 then got no fill in that window, and the run ended
with exit status 1 after writing its log::

    Metal2      17.44 -> 36.47   8.66 ->  8.66  24.98 -> 46.09  (1200, 400)
    density outside the kit's limits: Metal2 window 8.66% at (1200, 400)

Design rule check
-----------------

The kit's deck ran in place on the GDS of the 4-job run, which equals the
final output but for the dates: ``run_drc.py --path=filled.gds
--topcell=cic_chip --disable_extra_rules --mp=3 --density_thr=1``. Its
density table gave no marker in 3,511 s. Every global and window rule of
Activ, GatPoly, Metal1 to Metal5 and the top metals passes, as does Slt.i.
The last lines of its log::

    Activ      Density % = 38.34%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 24.11%  [Min = 15.00%]
    Metal2     Density % = 38.83%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 52.58%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 39.43%  [Min = 25.00%,  Max = 70.00%]
    KLayout DRC run for density table completed in 3511.13 seconds

The same run split the main deck into one KLayout run for each table, each of
which derives every layer again, and it would have taken hours, so it was
stopped. The tables that had ended are clean: activ, nwell, pwellblock,
npnsubstratetie and schottkydiode. A run of the main deck in one process, and
then one of the fill tables alone (metalnfiller, topmetal1filler,
topmetal2filler), were stopped as well, the latter after M1Fil.c and M1Fil.a2,
before it wrote its report.

Unchecked, therefore: the fill rules of the main deck (AFil.c, AFil.c1,
AFil.d, AFil.e, AFil.j, GFil.d, GFil.e, MFil.c, MFil.a2, TM1Fil.c, TM2Fil.c,
TM1Fil.a1, TM2Fil.a1) and its other tables, the extra rules (among them
TM1Fil.a, TM2Fil.a, TM1Fil.b, TM2Fil.b, AFil.a, AFil.b, GFil.a to GFil.c,
GFil.j and MnFil.a1, MnFil.b), and the sign-off DRC run that holds the GDS to
the database. By construction the top-metal fill is 5 and 6 um wide, 3.5 and
4 um apart and 3.5 um from drawn top metal, and the metal fill keeps at least
0.45 um from drawn metal and from other fill, but no deck has confirmed it. The nine rows
of ``signoff/pending`` stay until a sign-off run on a rebuilt layout.

Timing and coupling
-------------------

Sign-off extracts the parasitics from the routed database, not from the GDS,
so the extracted timing does not see the fill. The fill is floating and most
of it keeps 1 um from signal wires, but stage 2 and 3 shapes sit 0.45 to 0.5
um from them, mostly on Metal2 (22% of its fill area). The coupling that this
adds to the signal nets has not been estimated, and neither has its effect on
setup and hold. That stays open.
