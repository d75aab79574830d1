Release 1.1
===========

Release 1.1 of Bensheim-CIC is commit a8f0f3c. It differs from release 1.0
(commit 5e7f0b5, ``runs/release_1.0.rst``) in the metal fill alone: the
final stage now keeps the fill off the wires of the nets whose paths the
fill could take below zero (``flow/README.rst``, Fill;
``runs/fill_coupling.rst``), and ``make signoff`` also runs
``check-fill-coupling``. Routing, netlist and constraints are those of
release 1.0, and its routed DEF and netlist are the same to the byte.

=================================================== ===========================================
Command                                             Result
=================================================== ===========================================
``make signoff SIGNOFF_ARGS=--release``             ``SIGNOFF FAIL``: 29 checks pass; LVS
(``THREADS`` 8, ``SIGNOFF_THREADS`` 14)             matches in every comparison item and fails
                                                    on the stale pending row ``cic:lvs``
``make netlist-sims`` (run by ``make signoff``)     all pass
project checks (run by ``make signoff``)            all pass, ``check-fill-coupling`` among them
``make views``, ``make -k -j 2 views-check``        every view written and read back
``make picture``                                    ``runs/chip_closure.png`` again, equal to
                                                    the byte
=================================================== ===========================================

How it was built
----------------

A clean checkout of commit 611fcae built the chip from an empty build folder
through routing. Its final stage then stopped on a make error in the stage's
own recipe (a ``foreach`` over a canned recipe, split across two recipe
lines). Commit a8f0f3c mends that recipe and changes nothing else that a
stage reads. The same checkout was moved to a8f0f3c, and ``make signoff
SIGNOFF_ARGS=--release`` ran the final stage and the whole sign-off in that
folder: each stage's stamp hashes the content of its inputs, so synthesis to
routing stood, and the final stage ran in full. The release run therefore
did not start from an empty folder at the release commit itself; a build
from empty at a8f0f3c would run the same stages on the same inputs.

============================ ==================================================================
File                         sha256
============================ ==================================================================
``build/final/cic_chip.gds`` ``ee81fec9773cac60d29b6c6894938304699a1c5331860e5c68f0c0cece0845f5``
``build/final/cic_chip.def`` ``ff2c2daa328e859a1eff4345b1e0393b60fc693bab0b6277d5b3afecd18bcf35``
``build/final/cic_chip.v``    ``0dcd6d82fd4ad45755d670013045ebee84d8d6aa51293740456cdb54cbab7a6b``
============================ ==================================================================

The DEF and the netlist are those of release 1.0 and of commit a8143c4,
whose ``--record`` run wrote ``runs/signoff.csv``. The route stage's
database is the same to the byte as release 1.0's too.

Fill
----

The first pass filled as release 1.0 did, except that Metal2's closer stages
now run up to 40%. With that fill's capacitance bounded on the route stage's
parasitics, func and bist at the slow corner gave a worst setup of -0.579 ns
and 1,580 nets under 0.03 ns, the same nets in both modes. 1,577 of them
have wires on Metal2 to Metal5 (4,140, 7,251, 9,794 and 13,107 um2 of wire);
the other three are ports. The second pass kept the fill off them.

================ ====================== ======================
Layer            Least 800 um window    Global
================ ====================== ======================
Activ            32.77%                 36.26%
Metal1           27.96%                 38.08%
Metal2           25.65%                 38.70%
Metal3           27.52%                 49.94%
Metal4           29.03%                 52.19%
Metal5           28.12%                 52.53%
TopMetal1                               43.81%
TopMetal2                               38.60%
================ ====================== ======================

(figures of ``build/final/fill.log``; the kit's limits are 25% for a window
and 35% global on Activ and Metal1 to Metal5, 25% global on the top metals)

Sign-off
--------

The release run took 7,950 s of sign-off (DRC last) and ended ``SIGNOFF FAIL
cic (not signed off): 29 passed; failed: lvs; not applicable: frozen,
rebuilt, levels, faults``. LVS itself matched: the layout extraction
finished (7,517 s beside the other checks) and 22 of its 23 items passed,
the top cell compared at 240,468 instances, 97,495 nets and 60 ports with 0
opens and 0 shorts. The one failed item is the pending list's:
``nothing fails under the pending row cic:lvs: remove the row``. The row
``cic:lvs`` stood in ``signoff/pending`` from release 1.0's time-out; LVS of
the release 1.0 layout alone (``--only lvs``, 7,400 s, the same sign-off
configuration) had passed 22 of 22 before this run started, and the row was
not taken out of the release commit. A release allows nothing open, so the
verdict is a fail, and release 1.1 is not signed off. The row is removed
after the release commit; the next whole run with ``--release`` is the step
that can sign it off.

=============== ===================================================================
Check           Result
=============== ===================================================================
timing          slack 78 of 78, corners, clocks, constrained, exceptions, sdc and
                electrical pass. Register setup +0.065 ns (func and bist, slow),
                hold +0.094 ns (scan modes, fast), as in release 1.0
function        bench 17 of 17, gatesim 24 of 24, coverage, equiv 6 of 6, rtl and
                crossings 19 of 19 pass. Mutants 27 of 30 and 15 of 20 in control
                logic, against bars of 26 and 14
power           BIST 114.3 mW, 70.57 mW of it in the macros; static drop 0.62% on
                VDD and 0.75% on VSS (limit 1.6%)
layout          size, placement, structure, grid, macros, antenna and routing pass
DRC             pass, with the density rules (main deck and the kit's density
                deck). Sign-off notes 976 markers where a bond pad meets its I/O
                cell and does not count them, and that the kit's extra rules are
                left out of a release of over 10,000 cells
LVS             22 of 23: every comparison item passes; the pending row fails
record, goals   record 21 of 21 against ``runs/signoff.csv``, goals 3 of 3 (event
                cycles 960, die area at the frozen outline)
=============== ===================================================================

The project's checks ran after sign-off in the same ``make signoff``. The
routed layout check (``check-scan-routed``) traces 8 chains of 1,367 or
1,368 flops and 13 lockup latches, ``check-routing-layers`` finds every
wire and via of 97,491 signal and clock nets on Metal1 to Metal5,
utilization is 56.03% at the start of placement, hold buffers take 3.67% of
the cell area, every clock reaches its sinks, the supply pads pass, the run
carries 70.573 mW of macro power against 70.586 mW counted, and
``check-fill-coupling`` printed ``PASS fill coupling: no endpoint of any mode below zero at either corner with the fill's capacitance`` (register setup +0.017 ns, hold +0.086 ns). ``make netlist-sims`` passed the scan
shift (25 of 25 without delays and with each corner's delays, 0 timing check
violations), the scan capture against the stitched netlist without delays
and at both corners, and BIST on the routed netlist (8 of 8, all 11 macros
within 5,250 cycles; 18 of 18 with faults).

Views
-----

``make views`` wrote every view of ``runs/views.rst`` from the release
layout while sign-off ran, and ``make -k -j 2 views-check`` read each one
back in the tool that integration would use. Every read-back passed.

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

``make picture`` drew the final DEF again; the small picture is equal to the
byte to ``runs/chip_closure.png``, since the DEF is release 1.0's and the
picture leaves the fill out.

Known limitations
-----------------

* Not signed off: the release run failed on the stale pending row ``cic:lvs``
  alone (above).
* The extracted timing does not see the metal fill. The project's
  grounded-fill bound leaves +0.017 ns of register setup and +0.086 ns of
  hold (``make check-fill-coupling``); it leaves out fill two or more layers
  away, and no extraction that sees the fill was run
  (``runs/fill_coupling.rst``).
* The least Metal2 800 um window holds 25.65% against the kit's 25%.
* The kit's extra DRC rules, the least fill width and spacing among them,
  were not run. Sign-off leaves them out of a release of over 10,000 cells.
* The bench's runs take 97 s, against the 40 s that sign-off aims at.
* Eight mutants survive, each with its reason in ``runs/bist_faults.rst`` and
  ``runs/mutants_pressure.rst``.
* No scan pattern set or fault coverage figure exists.
* The estimates and unchecked items of the integration notes (section
  Estimated and unchecked) apply.

The verdict lines of the run, its LVS items and the project checks' lines
are copied from the run's log into ``runs/release_1.1_signoff.txt``.
