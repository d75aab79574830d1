Hand-off views of the routed chip
=================================

The views were made from the routed layout of commit 826a9e6, which is also
the layout of the current commit, since no file that the stages read has
changed since. The routed build of that commit was copied into the build
folder with ``cp -a``, and every stage stamp from synthesis to the final
stage matched the hash of the clone's own inputs, so make found the final
stage up to date. Its ``build/final/cic_chip.odb`` and ``cic_chip.gds`` have
the sha256 sums that the sign-off run ``whole1`` records for its inputs
(``de4011a7...`` and ``28145062...``), so the views and that run describe
the same database. The supply pad report of the power stage was touched after
the copy, because a fresh clone's scripts are newer than it and make would
otherwise rerun it, although its inputs are unchanged.

The views were written by ``make views`` and read back by
``make -k -j 4 views-check``, both at commit d827213. The first ``make views``
took 3 min 11 s, two minutes of it in the extraction. The read-back took
2 min 33 s with four jobs.

Views
-----

=========================== ============================== ===================================================
File under ``build/views/`` Written by                     Content
=========================== ============================== ===================================================
``cic_chip.gds``            copy of the final stage's GDS  seal ring and metal fill, 191.8 MB
``cic_chip.v``              copy of the final stage's      the netlist that the simulations and sign-off read,
                            netlist                        80 pad cells, no bond pads, corners or fillers
``cic_chip.pg.v``           router, ``write_verilog        the same cells with the VDD, VSS, IOVDD and IOVSS
                            -include_pwr_gnd``             connections of cells, pads and macros
``spef/CORNER.spef``        OpenROAD's extractor           96,465 nets at each of the three corners
``spef/abutted_nets.txt``   OpenROAD, by query             56 nets joined by abutment alone
``cic_chip.lef``            router, ``write_abstract_lef`` outline, 60 pins, 7 obstructions
``lib/cic_chip_CORNER.lib`` router, ``write_timing_model`` func mode, one session a corner
``sdc/MODE.sdc``            router, ``write_sdc``          each mode flattened, 416 lines (func, bist) and
                                                           312 (scan_shift, scan_capture)
``pads.tsv``                router, by query               80 pads: side, position, bond pad centre, cell,
                                                           signal, direction, instance, core and pad ring
                                                           supplies
=========================== ============================== ===================================================

The parasitics are one extraction at the kit's nominal rules
(``IHP_rcx_patterns.rules``, process corner 0), written three times under
another capacitance unit, 1.12 pF at the slow corner, 1 pF at the typical
and 0.88 pF at the fast. That is how the sign-off run's own files differ
from each other, and the three views equal them byte for byte apart from the
date line. The timing models are written from the func constraints with
clocks propagated and only one corner's Liberty and SPEF loaded. The
constraints carry no ``set_driving_cell`` (the ports have
``set_input_transition 1.0``), so the models hold no driving cell of the
slow library. Their clock-to-output delays fall from corner to corner, as
read from the first arc of each output by a short script on the Liberty
text:

================ ================== ================== ==================
Output (arc)     slow_1p08V_125C    typ_1p20V_25C      fast_1p32V_m40C
================ ================== ================== ==================
``dout_o[0]``    6.959 to 9.712 ns  4.159 to 5.962 ns  2.718 to 3.994 ns
(``clk_i`` rise)
``fe_clk_o``     7.418 to 10.172 ns 4.435 to 6.239 ns  2.901 to 4.177 ns
(``clk_i`` rise)
``tdo_o``        5.236 to 9.495 ns  3.131 to 6.525 ns  2.071 to 4.957 ns
(``tck_i`` fall)
================ ================== ================== ==================

Read-back
---------

Each view is read once by the tool that integration would use. The timer is
OpenSTA (``sta``), the router reads the abstract, and KLayout reads the GDS.
A read-back fails on a non-zero exit, a missing report or a FAIL line in its
report.

=============================== ================ ==============================================================
Read-back                       Tool             Result
=============================== ================ ==============================================================
netlist, SPEF and SDC, every    ``sta``          every mode met at both corners and func at typical (table
mode at slow and fast, func at                   below), 56 drivers without parasitics, all on abutted nets,
typical                                          none partly annotated, constraints read without a warning
Liberty of three corners        ``sta``          56 signal pins equal to the netlist's 56 ports in name and
                                                 direction, 4 pg_pins for the 24 supply pads, 236 arc sets in
                                                 each model: 3 clocks with width and period, 66 clock to
                                                 output, 78 setup and 74 hold checks, and 12 clock tree arcs;
                                                 ``scan_en_i`` and ``test_mode_i`` have no arc because func
                                                 holds them by case analysis
abstract and pad list           router           2,755.62 by 2,755.62 um, equal to the die, 60 pins with 196
                                                 shapes, all equal to the DEF's port shapes, 80 of them bond
                                                 pads (the other 116 are the supply stripes that the DEF gives
                                                 the supply ports), obstructions on Metal1 to TopMetal2; the
                                                 80 pads agree with ``flow/pad_list.tsv`` in side, position,
                                                 cell and signal, and each lies on its pin
GDS                             KLayout          one top cell ``cic_chip`` of 2,755.620 by 2,755.620 um over
                                                 323 cells, holding the 76 masters of the DEF, the seal ring
                                                 and the fill cell; 8 empty cells, all SRAM bit-cell edge
                                                 and tap cells that ``GDS_ALLOW_EMPTY`` names
=============================== ================ ==============================================================

Slack of the routed netlist with the views, against the sign-off run
``whole1`` on the same layout, in ns:

============== ================= ============ =========== ============== =============
Mode           Corner            Views setup  Views hold  Sign-off setup Sign-off hold
============== ================= ============ =========== ============== =============
func           slow_1p08V_125C   0.0000       0.3175      0.0            0.317473
bist           slow_1p08V_125C   0.0000       0.3175      0.0            0.317473
scan_shift     slow_1p08V_125C   0.0000       0.1915      0.0            0.191521
scan_capture   slow_1p08V_125C   0.0000       0.1915      0.0            0.191549
func           fast_1p32V_m40C   0.0000       0.1017      0.0            0.101706
bist           fast_1p32V_m40C   0.0000       0.1017      0.0            0.101706
scan_shift     fast_1p32V_m40C   0.0000       0.0824      0.0            0.082424
scan_capture   fast_1p32V_m40C   0.0000       0.0824      0.0            0.082398
func           typ_1p20V_25C     0.0000       0.1811      0.0            0.18108
============== ================= ============ =========== ============== =============

In every session the setup slack of zero is at the D pin of the lockup
latch ``scan_lockup_5_1``, which borrows time, the endpoint that sign-off
names for func at the slow corner.

Unannotated pad nets
--------------------

The first read-back failed in all nine timing sessions::

    func slow_1p08V_125C clocks 6 setup 0.0000 hold 0.3175 unannotated 56 partial 0
    FAIL 56 drivers without parasitics and 0 with part of them

The 56 drivers are the 44 input ports and the ``pad`` pins of the 12 output
pads. Their nets run from a bond pad to its pad cell, and the routed
database holds them as special nets without any wire or special wire,
because the bond pad lies on the pad cell's pin. The extractor has nothing
to extract on them, and the sign-off run's SPEF lacks them too (it counts
96,465 loaded nets, all annotated). The SPEF job now lists every signal net
without wire that joins two or more terminals (``spef/abutted_nets.txt``,
exactly these 56 nets), and the timing read-back lets a driver lack
parasitics only on a listed net. The count still stands in each report.

Bad inputs
----------

Each view was altered once in a copy (``build/views_bad``, the other views
linked to the good ones) and read back with
``make -k -j 4 views-check VIEWS_DIR=build/views_bad VIEWS_CHECK_DIR=build/views_bad/check VIEW_TIMING_RUNS=func.slow_1p08V_125C``.
Every read-back failed::

    FAIL driver _061797_/Y has no parasitics
    FAIL slack below zero
    FAIL slow_1p08V_125C: port tdo_o has no pin
    FAIL slow_1p08V_125C: pin tdo_x is no port of the netlist
    FAIL size 2755.0 by 2755.62 um, the die 2755.62 by 2755.62 um
    FAIL 79 pads in the pad list, 80 in the floorplan's
    FAIL top cells ['sealring_top'], expected cic_chip alone

================================================= ================================================
Alteration                                        Outcome
================================================= ================================================
slow SPEF without the net ``_001088_``            57 unannotated drivers, one of them not abutted
func SDC with a core period of 6.0 ns             setup slack -2.6048 ns
slow Liberty with pin ``tdo_o`` renamed           port without pin, pin without port
abstract 2,755.00 um wide                         size differs from the die
pad list without ``u_pad_tdi_i``                  79 pads against 80 planned
seal ring GDS in place of the chip's              wrong top cell, chip cell missing
================================================= ================================================

Not checked
-----------

- The timing models were not timed in place of the netlist, so their arcs
  are not compared with flat timing. The router warned while writing them
  that path exceptions with ``-through`` or ``-to`` are left out, so the
  models may be tighter than the constraints on such paths.
- The netlist with supplies was read by no tool, and no LVS was run on it.
- The abstract blocks TopMetal2 over the whole pad ring, so the bond pad
  pins lie inside that obstruction.
- The GDS was not put through DRC again. It is the final stage's file with the
  fill that sign-off found short of nine rules (``runs/filled_pass.rst``).
- Every session reads the kit's Liberty of the 256x64 SRAM as it is, as
  the flow's stages do, while sign-off reads a copy in which the one quoted
  ``max_capacitance`` is given as a number. What that changes in the views
  was not checked.
- The typical corner was timed in func mode only.
