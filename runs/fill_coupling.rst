Fill coupling estimate
======================

Sign-off extracts the parasitics from the routed database, which holds no
fill, so its timing does not see the capacitance that the metal fill adds to
the signal and clock wires. ``make fill-coupling`` (``scripts/fill_coupling.py``
and ``flow/fill_coupling_timing.tcl``) bounds that capacitance from the filled
GDS and the routed DEF, writes the sign-off parasitics again with it, and times
every mode with and without it. The result is an estimate that errs high,
since the fill is held at ground while the real fill floats.

The figures from "Method" to "Check of the script" are of commit 31cda2a, on
the closure layout with the fill of ``scripts/fill.py`` as it was then (the
final stage's input stamp is the same as on commit a8143c4, the release 1.0
fill), and sign-off's parasitics of that routed layout. The section "Fill kept
off the critical nets" gives the fill of commits 611fcae and a8f0f3c, which
keeps the fill away from the nets that this bound took below zero, on the
same routed layout and parasitics.

Method
------

The fill is read from the cell ``cic_chip_FILL`` of the GDS on datatype 22,
and each shape is given its stage by its size (5 um shapes at 1.0 um from drawn
metal, 2 um at 0.5 um, 1 um at 0.45 um, and the top-metal squares at 3.5 um).
A shape of any other size stops the script. The wires of each net are read
from the routed DEF.

Fill beside a wire is taken from the facing edges of the wire and the fill on
the same layer within 2 um. The wires of other nets shield the fill behind
them. Each facing pair of length L and distance s adds 1.4 ε t L / s, the plate
between the sidewalls raised by 1.4. That factor is the ratio that the kit's
extraction rules give for two lines of Metal2 to Metal5 at their least spacing
(about 0.1175 fF/um at 0.21 um), and it is kept at every distance.

Fill above and below a wire is taken on the adjacent layers. The fill area A
within one gap g of the wire's outline adds ε A / g, so the plate also takes in
the fringe at the wire's edges. TopMetal1 fill counts above Metal5 wires and
Metal1 fill below Metal2 wires.

The thicknesses and heights come from the kit's KLayout 2.5D stack
(``libs.tech/klayout/tech/d25/sg13g2_beol.lyd25``), and the relative
permittivity from the kit's ITF stack (``libs.tech/parasitics/itf/sg13g2_typ.itf``,
oxides ox1 to ox5). The script reads both files in place.

============================= ========== ==========
Layer                         Thickness  Gap above
============================= ========== ==========
Metal1                        0.42 um    0.54 um
Metal2, Metal3, Metal4        0.49 um    0.54 um
Metal5                        0.49 um    0.85 um
relative permittivity         4.1
============================= ========== ==========

Each net's added capacitance is spread over its ground capacitances in the
SPEF, in proportion to their extracted values, and added to its total. The
same figure goes into the three files, whose capacitance units of 1.12, 1 and
0.88 pF then scale it as sign-off scales the rest. The timer reads the routed
netlist, the corner's cell, pad and SRAM Liberty, the SPEF and
``constraints/MODE.sdc`` with propagated clocks, loaded as in the timing
read-back of the hand-off views. It takes the worst path of every endpoint and
sorts it into the classes of ``scripts/slack_table.py``.

Inputs
------

============================== ==================================================================
File                           SHA-256
============================== ==================================================================
``cic_chip.gds`` (filled)      b4092e115254745e8c47d97394e3c38c50130261e4108c4bceefa7a66ca41fef
``cic_chip.def``               ff2c2daa328e859a1eff4345b1e0393b60fc693bab0b6277d5b3afecd18bcf35
``cic_chip.v``                 0dcd6d82fd4ad45755d670013045ebee84d8d6aa51293740456cdb54cbab7a6b
``slow_1p08V_125C.spef``       3f2730e251d68b8baac50f3a6d8f34dd654bd45a29c7e0a0bacfc73c9972234f
``typ_1p20V_25C.spef``         1f2ac6f8b0a73af966af70b4f395add81659a9890189eb42d5bf29c588219bb1
``fast_1p32V_m40C.spef``       53df18f0b2739061e2f00f189214e581bb6091bf454d51c3cb9a1757eb1e916a
============================== ==================================================================

The DEF and the netlist are the same to the byte as the final stage's files of
the layout that sign-off extracted.
The script counted 28,918 Metal1, 181,805 Metal2, 117,283 Metal3, 116,768
Metal4, 130,349 Metal5 and 37,352 TopMetal1 fill shapes, as the fill log does.

With the unchanged SPEF the timer gives sign-off's figures: register setup
+0.065 ns in func and bist at the slow corner, the lockup latches at 0, and
register hold +0.094 ns in the scan modes at the fast corner. Every other class
of setup at the slow corner and hold at the fast one matches the closure run's
slack table to the third decimal. Both sessions of
every mode and corner leave the same 56 drivers unannotated, the nets joined by
abutment.

Added capacitance
-----------------

``make fill-coupling FILL_COUPLING_JOBS=1`` adds 225.020 pF to 90,110 of the
97,435 nets, against 1,181.646 pF extracted (19.04%), at the typical corner.

Added capacitance in pF by wire layer and fill stage

====== ====== ====== ====== ====== =======
Layer  1.0    0.5    0.45   3.5    all
====== ====== ====== ====== ====== =======
Metal2 5.988  16.841 5.375         28.205
Metal3 24.058 36.938 7.797         68.793
Metal4 26.409 26.507 2.705         55.621
Metal5 18.922 16.215 1.176  36.088 72.401
all    75.377 96.502 17.053 36.088 225.020
====== ====== ====== ====== ====== =======

The router puts no wire on Metal1, so Metal1 gets none. By place, the fill
beside the wires adds 47.432 pF, the fill above 106.492 pF and the fill below
71.095 pF. The close stages add most of the lateral part (14.8 of 15.8 pF on
Metal2), and the plates above and below make up four fifths of the total.

Nets with the most added capacitance

================================================= ============= ==========
Net                                               Extracted fF  Added fF
================================================= ============= ==========
net12272                                          312.28        195.25
net12438                                          284.06        174.58
net13149                                          545.47        166.34
net3834                                           511.40        155.20
_000788_                                          158.22        137.30
================================================= ============= ==========

Slack
-----

Worst slack in ns, before and after the added capacitance. The lockup latches
stay at 0 in every mode.

Setup, slow corner

============ ================== ================ ================ ==================
Mode         Register           Reset            Input port       Output port
============ ================== ================ ================ ==================
func         +0.065 -> -0.595   +0.341 -> -0.027 +2.978 -> +2.928 +0.499 -> -0.160
bist         +0.065 -> -0.595   +0.341 -> -0.027 +2.978 -> +2.928 +0.499 -> -0.160
scan_shift   +16.084 -> +15.850 none             +2.978 -> +2.928 +13.639 -> +11.984
scan_capture +16.084 -> +15.850 none             +2.978 -> +2.928 +13.639 -> +11.984
============ ================== ================ ================ ==================

Hold, fast corner

============ ================ ================ ================ ================
Mode         Register         Reset            Input port       Output port
============ ================ ================ ================ ================
func         +0.131 -> +0.085 +0.307 -> +0.324 +1.576 -> +1.360 +2.755 -> +2.886
bist         +0.131 -> +0.085 +0.307 -> +0.324 +1.576 -> +1.360 +2.755 -> +2.886
scan_shift   +0.094 -> +0.058 none             +1.173 -> +1.086 +2.555 -> +2.743
scan_capture +0.094 -> +0.058 none             +1.173 -> +1.086 +2.555 -> +2.743
============ ================ ================ ================ ================

Hold keeps margin in every mode. The nets of the worst hold paths gain 0.1 to
2.9 fF, so most of its loss comes from the clock trees, whose wires gain
capacitance too. Setup in func and bist fails at 48 register
endpoints, 8 reset endpoints and 2 output lines. The worst is the path from
``u_core.g_chip[1].u_link_rx.wr_en_q`` to ``u_core.u_strip_cluster.credit_q[1]``,
which had +0.447 ns. It runs through two long nets, and the launch clock gains
more delay than the capture clock. A ``report_checks`` session on the same
files gives:

============================ =========== ===========
On that path, slow corner    Before      After
============================ =========== ===========
load of ``rebuffer23212/Y``  0.227 pF    0.302 pF
(``sg13g2_inv_2``)           0.505 ns    0.637 ns
load of ``remap35351/X``     0.219 pF    0.262 pF
(``sg13g2_and2_2``)          0.649 ns    0.741 ns
launch clock delay           2.411 ns    2.794 ns
capture clock delay          2.028 ns    2.242 ns
data arrival                 9.396 ns    10.661 ns
slack                        +0.447 ns   -0.595 ns
============================ =========== ===========

Its nets ``net23212`` (200.2 fF extracted) and ``net34253`` (193.2 fF) gain
66.8 fF and 38.8 fF, most of it from 5 um fill and TopMetal1 fill above and
below their Metal3 to Metal5 wires.

Which fill causes it
--------------------

The same command was run on three subsets of the fill, each through every mode
and corner, with ``FILL_COUPLING_STAGES=1.0,0.5,0.45``, with
``FILL_COUPLING_STAGES=1.0`` and with ``FILL_COUPLING_PLACES=beside``, each
into its own ``FILL_COUPLING_DIR`` and at ``FILL_COUPLING_JOBS=1``.

================================== ========= ============ ============ ==========
Fill in the estimate               Added pF  Register     Endpoints    Register
                                             setup, slow  below zero   hold, fast
================================== ========= ============ ============ ==========
all                                225.020   -0.595       58           +0.058
Metal1 to Metal5, no TopMetal1     188.932   -0.411       16           +0.061
(stages 1.0, 0.5, 0.45)
1.0 um stage alone                 75.377    -0.145       1            +0.076
every stage, beside the wires      47.432    +0.023       0            +0.086
only
================================== ========= ============ ============ ==========

The lateral coupling of all stages, the close ones included, leaves +0.023 ns
of setup and +0.086 ns of hold even as a grounded bound, so keeping the 0.5 um
and 0.45 um stages off the critical nets would not clear the miss. The bound
fails through the fill above and below long Metal3 to Metal5 wires, where the
stage's distance does not enter. The 1 um stage alone already fails one
endpoint, the credit path above, and the TopMetal1 fill over Metal5 adds a
sixth of the total. A fix would keep fill off the layers above and below the
wires of the few failing paths, or show with a floating-fill estimate that
the real coupling is well below this bound.

Check of the script
-------------------

The script was seen to fail on bad inputs. On the final stage's GDS without
fill (``make fill-coupling FINAL_GDS=build/final/cic_chip.nofill.gds``) it
printed the following line and make stopped with status 2::

    FAIL fill coupling: build/final/cic_chip.nofill.gds holds no fill cell cic_chip_FILL

With ``FILL_COUPLING_SPEF_DIR`` set to a missing folder it printed
``FAIL fill coupling: missing input: build/signoff/none/slow_1p08V_125C.spef``
and the other two files. With a timing script that writes a report line of
another format it printed ``FAIL fill coupling:
build/fill_coupling_badreport/timing/func.slow.before.rpt: line not understood:
Startpoint: not a line of the report`` and ended with status 1.

How the estimate errs
---------------------

The estimate errs high in these ways:

- The fill is held at ground. Real fill floats, so it couples in series
  through its neighbours and adds less.
- Fill within one gap of a wire's outline counts as a plate at that gap,
  although the fringe field reaches it over a longer path.
- The extraction's own capacitance is kept whole, including the field to
  farther layers and to other nets that the fill now takes.
- A wire of another net shields a facing pair only when it covers the whole
  pair, since the layout check drops a pair only then.
- The rules give lateral coupling only at the least spacing, and the factor
  of 1.4 is kept at every distance.

It leaves out, and errs low by, the via pads, the cells' own pins and metal
under Metal2 fill, the SRAM and pad cells' metal, fill two or more layers away,
fill beyond 2 um beside a wire, and Activ and GatPoly fill. It spreads each
net's addition by its extracted ground capacitance rather than where the fill
lies. Floating fill also couples two signal wires to each other, which adds
crosstalk that no analysis here covers.

Fill kept off the critical nets
-------------------------------

Commit 611fcae (its make recipe mended in a8f0f3c) fills in two passes
(``flow/README.rst``, Fill). The first pass fills as release 1.0 did, with
Metal2's closer stages up to 40%. ``scripts/fill_coupling.py --spef-in`` adds that fill's
bound to the route stage's own parasitics, written with sign-off's slow-corner
capacitance unit of 1.12 pF, and ``flow/fill_nets.tcl`` lists every net with a
pin on a func or bist path under 0.03 ns at the slow corner. The second pass
keeps the fill 2 um from those nets' wires on their own layer, 0.75 um from
their outline on the layers next above and below, and 0.5 um two layers away.

The list takes the slack of each net's worst pin, not the nets of each
endpoint's worst path. A trial that removed the bound only from the nets of
each endpoint's worst path under 1.25 ns (4,156 nets, sign-off's parasitics,
func at the slow corner, estimated without refilling) still left register
setup at -0.178 ns, through other paths to the same endpoints.

The figures of this section are of the fill that the final stage of commit
a8f0f3c wrote in the release 1.1 build (``runs/release_1.1.rst``; GDS
sha256 ee81fec9...), unless a line names a trial. On the route stage's
parasitics the first fill's bound gives a worst setup of -0.579 ns in func and
bist (sign-off's parasitics give -0.597 ns on the release 1.0 fill), and
1,580 nets under 0.03 ns, the same nets in both modes. 1,577 of them have
wires on Metal2 to Metal5; the other three are ports, whose nets are special
nets.

============ ================= ================ ===================
Layer        Listed nets' wire Keep-out (um2)   Fill shapes,
             area (um2)                         release 1.0 -> now
============ ================= ================ ===================
Metal1                         74,440           28,918 -> 28,847
Metal2       4,140             190,054          181,805 -> 184,588
Metal3       7,251             283,392          117,283 -> 113,733
Metal4       9,794             330,738          116,768 -> 113,692
Metal5       13,107            336,409          130,349 -> 127,770
TopMetal1                      159,362          37,352 -> 34,887
TopMetal2                      77,082           37,353 -> 36,062
============ ================= ================ ===================

Three settings were tried on the same layout before the commit, each
through the fill and ``make fill-coupling`` with sign-off's parasitics. Their
lists came from the release 1.0 fill as the first pass, so the third, which
the commit keeps, listed 1,567 nets where the committed first pass, with
Metal2's closer stages at 40%, lists 1,580:

===================================== =========== ========== ============ ==========
Setting                               Nets kept   Least      Register     Register
                                      off         Metal2     setup, slow  hold, fast
                                                  window
===================================== =========== ========== ============ ==========
below 0.1 ns on sign-off's            2,689       23.87%     +0.057       +0.085
parasitics; 1 um above and below and
two layers away
below 0.05 ns; 1 um above and below,  1,873       25.23%     +0.013       +0.087
0.5 um two layers away
below 0.03 ns; 0.75 um above and      1,567       25.66%     +0.017       +0.086
below, 0.5 um two layers away
(kept)
release 1.1 fill (commit a8f0f3c)     1,580       25.65%     +0.017       +0.086
===================================== =========== ========== ============ ==========

The first broke the kit's 25% Metal2 window at (1200, 400) um and the fill
script stopped. That window is standard-cell logic, with 8.3% of drawn
Metal2 and about 14% of fill in the first pass. The second and third let
Metal2's closer stages run up to 40% instead of 33%; the second also ran at
33% and gave 25.13%. A flat KLayout sum of drawn and fill Metal2 in that
window, the SRAMs' shapes included, gave 25.220% for the second setting,
where the script's log gave 25.23%.

With the release 1.1 fill the bound adds 206.405 pF to 87,615 nets (17.47%
of the extracted 1,181.646 pF), against 225.020 pF before. ``make
check-fill-coupling`` on the release build (sign-off's parasitics of the same
routed layout, ``FILL_COUPLING_JOBS=2``) printed ``PASS fill coupling: no
endpoint of any mode below zero at either corner with the fill's
capacitance``:

Setup, slow corner

============ ================== ================ ================ =================
Mode         Register           Reset            Input port       Output port
============ ================== ================ ================ =================
func         +0.065 -> +0.017   +0.341 -> +0.412 +2.978 -> +2.943 +0.499 -> +0.397
bist         +0.065 -> +0.017   +0.341 -> +0.412 +2.978 -> +2.943 +0.499 -> +0.397
scan_shift   +16.084 -> +15.800 none             +2.978 -> +2.943 +13.639 -> +13.206
scan_capture +16.084 -> +15.800 none             +2.978 -> +2.943 +13.639 -> +13.206
============ ================== ================ ================ =================

Hold, fast corner

============ ================ ================ ================ ================
Mode         Register         Reset            Input port       Output port
============ ================ ================ ================ ================
func         +0.131 -> +0.110 +0.307 -> +0.309 +1.576 -> +1.506 +2.755 -> +2.872
bist         +0.131 -> +0.108 +0.307 -> +0.309 +1.576 -> +1.506 +2.755 -> +2.872
scan_shift   +0.094 -> +0.086 none             +1.173 -> +1.165 +2.555 -> +2.684
scan_capture +0.094 -> +0.086 none             +1.173 -> +1.165 +2.555 -> +2.684
============ ================ ================ ================ ================

No endpoint of any mode is below zero at either corner. The lockup latches
stay at 0. The worst register setup path now runs through ``_003057_`` and
``net5317`` (45.2 + 9.9 fF and 30.3 + 5.1 fF), nets that the list left out:
the route stage's parasitics gave them +0.079 ns with the first fill, sign-off's
+0.050 ns, and the second pass's fill near the keep-outs took the bound to
+0.017 ns.

``make check-fill-coupling`` runs the same estimate and fails when any endpoint
is below zero. On the release 1.0 fill (``FINAL_GDS`` set to that GDS, sign-off's
parasitics of the same layout, ``FILL_COUPLING_JOBS=4``) it printed the
following line and make stopped with status 2::

    FAIL fill coupling: endpoints below zero with the fill's capacitance: bist
    slow setup output_port: 2; bist slow setup register: 48; bist slow setup
    reset: 8; func slow setup output_port: 2; func slow setup register: 48;
    func slow setup reset: 8

What remains
------------

- With the keep-out the grounded bound leaves +0.017 ns of register setup,
  so no path fails with the fill held at ground. That is a bound of the
  estimate's own model: a floating-fill estimate or an extraction that sees
  the fill was not run, and the estimate leaves out fill two or more layers
  away, which the keep-out clears only within 0.5 um of the listed nets.
- The list comes from the route stage's own extraction, which read 0.018 ns
  more optimistic than sign-off's at the worst path here, and 0.029 ns on the
  nets of the new worst path; the 0.03 ns limit covers that on this layout
  only as far as the check shows.
- The figures use sign-off's parasitics of this one layout. A new route needs
  the command run again; ``make signoff`` does so.
