Release 1.2
===========

Release 1.2 of Bensheim-CIC is commit 03eb1bd, and it is signed off:
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of that commit,
from an empty build folder, ended ``SIGNOFF PASS``, and the netlist
simulations and every project check in the same run passed.

The design is that of release 1.1 (commit a8f0f3c, ``runs/release_1.1.rst``).
Between the two commits only documents changed and the stale row ``cic:lvs``
left ``signoff/pending``, which is now empty. The build reproduced release
1.1's results to the byte.

=================================================== ===========================================
Command                                             Result
=================================================== ===========================================
``make signoff SIGNOFF_ARGS=--release``             ``SIGNOFF PASS cic: 30 passed; not
(``THREADS`` 8, ``SIGNOFF_THREADS`` 14)             applicable: frozen, rebuilt, levels,
                                                    faults``
``make netlist-sims`` (run by ``make signoff``)     all pass
project checks (run by ``make signoff``)            all pass
``make -j 2 views``, ``make -k -j 2 views-check``   every view written and read back
``make picture``                                    ``runs/chip_closure.png`` again, equal to
                                                    the byte
kit's antenna deck with diodes not counted          0 markers (below)
=================================================== ===========================================

How it was built
----------------

A clean clone of commit 03eb1bd was given a build folder that held nothing,
and ``make signoff SIGNOFF_ARGS=--release`` built the chip from synthesis to
the filled GDS in 34 minutes and then ran the sign-off command, the netlist
simulations and the project checks, about 3 hours and 20 minutes in all
(sign-off itself 8,460 s, DRC last). ``make views`` and ``make views-check`` ran beside
it once the final stage had ended.

============================ ==================================================================
File                         sha256
============================ ==================================================================
``build/final/cic_chip.gds`` ``ee81fec9773cac60d29b6c6894938304699a1c5331860e5c68f0c0cece0845f5``
``build/final/cic_chip.def`` ``ff2c2daa328e859a1eff4345b1e0393b60fc693bab0b6277d5b3afecd18bcf35``
``build/final/cic_chip.v``    ``0dcd6d82fd4ad45755d670013045ebee84d8d6aa51293740456cdb54cbab7a6b``
============================ ==================================================================

These are release 1.1's files, so the fill figures of ``runs/release_1.1.rst``
(least Metal2 800 um window 25.65%) and the fill bound of
``runs/fill_coupling.rst`` hold for release 1.2 too. The bound was computed
again in this run and gave the same figures.

Sign-off
--------

=============== ===================================================================
Check           Result
=============== ===================================================================
timing          slack 78 of 78, corners 18 of 18, clocks 44 of 44, constrained,
                exceptions, sdc and electrical pass. Register setup +0.065 ns
                (func and bist, slow), hold +0.094 ns (scan modes, fast)
function        bench 17 of 17, gatesim 24 of 24, coverage, equiv 6 of 6, rtl 6 of
                6 and crossings 19 of 19 pass. Mutants 27 of 30 and 15 of 20 in
                control logic, against bars of 26 and 14
power           BIST 114.3 mW, 70.57 mW of it in the macros; static drop 0.62% on
                VDD (7.45 mV) and 0.75% on VSS (9.03 mV), limit 1.6%
layout          size, placement, structure, grid, macros, antenna and routing pass
DRC             3 of 3, 591 rules of the kit's deck with the density rules, 0
                markers. Sign-off notes 976 markers where a bond pad meets its I/O
                cell and does not count them, and that the kit's extra rules are
                left out of a release of over 10,000 cells
LVS             22 of 22: 240,468 instances, 97,495 nets and 60 ports compared, 0
                opens, 0 shorts, 0 port faults
record, goals   record 21 of 21 against ``runs/signoff.csv``, whose 19 figures the
                run measured again to the last digit kept; goals 3 of 3 (event
                cycles 960, die area 7,593,441.6 um2 at the frozen outline)
=============== ===================================================================

``scripts/slack_table.py`` on the run's endpoint lists gives the worst
slack of each path class. The latch column is the lockup latches, whose data
borrow into their transparent phase, and it is the source of the
``setup_slack_ns`` figure of 0.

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

After sign-off, ``make netlist-sims`` passed the scan shift through the eight
chains of the routed netlist (25 of 25 without delays and with the delays of
each corner, 0 timing check violations), the scan capture against the
stitched netlist (without delays and at both corners), and BIST through the
TAP (all 11 macros pass, done within 5,250 core cycles of the request; 18 of
18 with a stuck-at fault and a coupling fault in two macros). The project's
checks passed: every wire and via of 97,491 signal and clock nets on Metal1 to
Metal5, 8 chains of 1,367 or 1,368 flops with 13 lockup latches, utilization
56.03% where placement starts, hold buffers 3.67% of the cell area, clocks,
macro power, and the fill bound (register setup +0.017 ns, hold +0.086 ns).
The supply pad check had run at the power stage of the same build: each of
the 12 core supply pads is joined to its rail and to no other. The lines are
copied into ``runs/release_1.2_signoff.txt``.

Antennas with diodes not counted
--------------------------------

Sign-off's antenna check reads the router's own report. As a further check,
the kit's KLayout antenna deck ran on the release GDS with one change made at
run time in a temporary copy: a gate's diode area is not counted, so that
every metal ratio is judged as if the net had no diode. It ran on one core in
2 h 17 min (5.2 GB) and gave 0 markers in its 31 rules (Ant.a to Ant.i on
every metal and via layer). It ran on release 1.1's GDS, whose sha256 is the
one above.

Views
-----

``make views`` wrote every view of ``runs/views.rst`` from the release
layout, and ``make -k -j 2 views-check`` read each one back. The results are
those of release 1.1.

=============================== ===============================================================
View                            Read-back
=============================== ===============================================================
GDS with seal ring and fill     KLayout: one top cell ``cic_chip`` of 2,755.620 by 2,755.620 um
                                over 322 cells, the 76 masters of the DEF, 8 empty cells, all
                                of them allowed
routed netlist, SPEF, SDC       ``sta`` in every mode at the slow and fast corners and func at
                                typical: setup slack 0 (the lockup latches, which borrow),
                                hold +0.094 ns (scan modes, fast) to +0.406 ns (func and bist,
                                slow); the 56 drivers without parasitics all lie on nets
                                joined by abutment
Liberty, three corners          ``sta``: 56 signal pins and 4 supply pins, 236 arc sets each,
                                each corner written in a session of its own
abstract LEF                    router: 2,755.62 by 2,755.62 um, 60 pins with 196 shapes, 80
                                of them bond pads, obstructions on Metal1 to TopMetal2
pad list                        80 pads, in agreement with ``flow/pad_list.tsv``
=============================== ===============================================================

Known limitations
-----------------

* The kit's extra DRC rules, among them the least fill width and spacing,
  were not run on the release GDS. Sign-off leaves them out of a release of
  over 10,000 cells. A run of the kit's extra-rules deck in place, at four
  threads beside the release sign-off, was stopped after 85 minutes without
  a finished rule, when the machine had 5 GB of memory left.
* The extracted timing does not see the metal fill. The project's
  grounded-fill bound leaves +0.017 ns of register setup and +0.086 ns of
  hold; it leaves out fill two or more layers away, and no extraction that
  sees the fill was run (``runs/fill_coupling.rst``).
* The least Metal2 800 um window holds 25.65% against the kit's 25%.
* The bench's runs took 118 s in this run, against the 40 s that sign-off
  aims at.
* Eight mutants survive, each with its reason in ``runs/bist_faults.rst`` and
  ``runs/mutants_pressure.rst``.
* No scan pattern set or fault coverage figure exists.
* The estimates and unchecked items of the integration notes (section
  Estimated and unchecked) apply.
