Release 1.0
===========

Release 1.0 of Bensheim-CIC is commit 5e7f0b5. It was built from a clean
checkout of that commit into an empty build folder, and every figure below
comes from that build unless a line names another run.

=================================================== ===========================================
Command (clone of 5e7f0b5, empty build folder)      Result
=================================================== ===========================================
``make signoff SIGNOFF_ARGS=--release``             ``SIGNOFF FAIL``: 29 checks pass, LVS
(``THREADS`` 8, ``SIGNOFF_THREADS`` 14)             stopped at a time-out of its extraction
``make netlist-sims`` (run by ``make signoff``)     all pass
project checks (run by ``make signoff``)            all pass
``make views``, ``make -k -j 2 views-check``        every view written and read back, 8 min
``make picture``                                    ``runs/chip_closure.png`` again, equal to
                                                    the byte
=================================================== ===========================================

The build took 22 minutes from synthesis to the filled GDS. Its routed DEF
and filled GDS are the same to the byte as those of a second build from an
empty folder at commit a8143c4, whose only differences to the release are
``runs/signoff.csv`` and the documents. That build's run with ``--record``
wrote the record figures that the release run compares with.

============================ ==================================================================
File                         sha256
============================ ==================================================================
``build/final/cic_chip.gds`` ``b4092e115254745e8c47d97394e3c38c50130261e4108c4bceefa7a66ca41fef``
``build/final/cic_chip.def`` ``ff2c2daa328e859a1eff4345b1e0393b60fc693bab0b6277d5b3afecd18bcf35``
``build/final/cic_chip.v``    ``0dcd6d82fd4ad45755d670013045ebee84d8d6aa51293740456cdb54cbab7a6b``
============================ ==================================================================

Sign-off
--------

The release run took 8,223 s. It ended ``SIGNOFF FAIL cic (not signed off):
29 passed; failed: lvs``, with frozen, rebuilt, levels and faults not
applicable. The record check compared 21 figures with ``runs/signoff.csv``
and passed, and the goals passed (event cycles 960, die area at the frozen
outline).

=============== ===================================================================
Check           Result
=============== ===================================================================
timing          slack 78 of 78, corners, clocks, constrained, exceptions, sdc and
                electrical pass. Register setup +0.065 ns (func and bist, slow),
                hold +0.094 ns (scan modes, fast), ``trig_i`` +10.227 ns setup
                and +1.081 ns hold at the slow corner
function        bench 17 of 17, gatesim 24 of 24, coverage, equiv 6 of 6, rtl and
                crossings 19 of 19 pass. Mutants 27 of 30 and 15 of 20 in control
                logic, against bars of 26 and 14
power           BIST 114.3 mW with the macros' full access power, static drop
                0.62% on VDD and 0.75% on VSS (limit 1.6%)
layout          size, placement, structure, grid, macros, antenna and routing pass
DRC             pass, with the density rules: the kit's main deck marks nothing
                outside the kit's own cells. The fill now keeps 3.5 um from the
                pad cells, and TM1Fil.c is gone. Sign-off notes 976 markers where
                a bond pad meets its I/O cell and does not count them
LVS             error: ``magic had not finished after 60 minutes``. Its 16 other
                items passed. The cell masters took 52 minutes beside DRC and
                the mutants, and the top cell's file was 22 MB when the time-out
                came, against 54 MB in whole1, whose extraction took 47 minutes
=============== ===================================================================

The project's checks ran after sign-off in the same ``make signoff``. The
routed layout check (``check-scan-routed``) traces 8 chains of 1,367 or
1,368 flops and 13 lockup latches, ``check-routing-layers`` finds no signal
above Metal5, utilization is 56.03% at the start of placement, hold buffers
take 3.67% of the cell area, every clock reaches its sinks, the supply pads
pass and the run carries 70.57 mW of macro power against 70.59 mW counted.
``make netlist-sims`` passed the scan shift (25 of 25 without delays and
with each corner's delays, no timing check violation), the scan capture
against the stitched netlist at both corners, and BIST with and without
faults on the routed netlist.

The LVS time-out is a setting of the project, so the sign-off configuration
now gives the tools three times the time (commit dd0d55b). LVS was not run
again on the release layout before this release was recorded, and the design
is not signed off.

Later, ``signoff run signoff/cic.toml -j 4 --only lvs`` on the same release
build, with the configuration of commit dd0d55b, passed 22 of 22 items in
7,400 s. That run is no sign-off (``SIGNOFF PARTIAL``), and release 1.0
stays not signed off; release 1.1 (``runs/release_1.1.rst``) follows it.

Views
-----

``make views`` wrote every view of ``runs/views.rst`` from the release
layout, and ``make views-check`` read each one back in the tool that
integration would use. Every read-back passed.

=============================== ===============================================================
View                            Read-back
=============================== ===============================================================
GDS with seal ring and fill     KLayout: one top cell ``cic_chip`` of 2,755.620 by 2,755.620 um
                                over 322 cells, the 76 masters of the DEF, 8 empty cells, all
                                of them allowed
routed netlist, SPEF, SDC       ``sta`` in every mode at the slow and fast corners and func at
                                typical: setup slack 0 (the lockup latches, which borrow),
                                hold +0.094 ns (scan modes, fast) to +0.406 ns (func, slow),
                                as sign-off reads them; the 56 drivers without parasitics all
                                lie on nets joined by abutment
Liberty, three corners          ``sta``: 56 signal pins and 4 supply pins, 236 arc sets each
abstract LEF                    router: 2,755.62 by 2,755.62 um, 60 pins with 196 shapes, 80
                                of them bond pads, obstructions on Metal1 to TopMetal2
pad list                        80 pads, in agreement with ``flow/pad_list.tsv``
=============================== ===============================================================

Known limitations
-----------------

* LVS of the release layout has not finished (above). It passed on the
  layout of commit 826a9e6, whose GDS had the router's fill.
* The extracted timing does not see the metal fill. With every fill shape
  held at ground, an upper bound, register setup in func and bist at the
  slow corner falls from +0.065 to -0.595 ns at 48 endpoints, mostly through
  fill above and below long Metal3 to Metal5 wires; hold stays at +0.058 ns
  or more (``runs/fill_coupling.rst``). The fill floats and adds less, but
  how much less has not been measured, so timing with the fill is not
  cleared.
* The kit's extra DRC rules, the least fill width and spacing among them,
  were not run. Sign-off leaves them out of a release of over 10,000 cells.
* The bench's runs take 104 s, against the 40 s that sign-off aims at.
* Eight mutants survive, each with its reason in ``runs/bist_faults.rst`` and
  ``runs/mutants_pressure.rst``.
* No scan pattern set or fault coverage figure exists.
* The estimates and unchecked items of the integration notes (section
  Estimated and unchecked) apply.
