Memory BIST with faulty macros
==============================

Each collar keeps the first failing address, March element, operation and
failing bits of its macro, and the TAP reads them through ``BIST_RESULT``.
Until this work no bench run had a failing macro, because the kit's SRAM
models never fail a read. None of these fields had been seen set, and three
mutants that hide a failing read survived the whole sign-off run ``whole1``
(commit 826a9e6): the strip bank collar's ``bist_en_q`` stuck at 0 (6), the
hit-map buffer 3 collar's ``fail_q`` stuck at 0 (93) and the long
sequencer's ``check`` bit stuck at 0 (95).

Both macro types are now simulated with a model of the testbench
(``tb/sram_models.sv``), which is the kit's behavioural core with a fault
injector beside it, and which ``signoff/cic.toml`` names as the macros'
model. The faults are a stuck-at bit, a transition fault and a coupling
fault between two addresses, drawn from the seed. The expected fields come
from a March C- model of the faulty macro in ``tb/march_model_pkg.sv``,
written from the Interface chapter (section BIST). The new bench run
``bist_faults`` makes three BIST runs (two macros, every macro, one bank),
and the netlist BIST run takes ``+faults`` for the two-macro case. The
testbench README (section Memory faults) gives the fault behaviour and the
draws.

Faults in the bench
-------------------

The first version bound an injector module to both kit macro models and
reached their arrays by hierarchical reference. The sign-off's design check
refused it (commit 0b92ff7, ``signoff run signoff/cic.toml --only
design,bench -j 4``)::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/sram_fault.sv:77 bind RM_IHPSG13_1P_256x64_c2_bm_bist, tb/sram_fault.sv:84 bind RM_IHPSG13_1P_512x32_c2_bm_bist

The injector therefore moved into the macro models (commit d1185f1). The
testbench arms faults only by writing the table in ``tb/sram_fault_pkg.sv``.
The sign-off compiles the bench's packages ahead of the macro models, so
that package is both a model file and a bench file, with an include guard.
The design check then passed 14 of 14.

The same first version failed in Verilator for addresses above 255 of the
banks, while the simulator gave the right addresses for the same seed::

    ERROR 162381.284 ns: two macros: BIST_RESULT of strip bank is address 159, element 2, operation 0, bits 0000000000800000, expected address 415, element 2, operation 0, bits 0000000000800000

A print of the model's reads showed that the injector had corrupted word 159
(415 less 256) of the strip bank. In Verilator the reference into the array
had been resolved once for the one injector module, with the index width of
the 256-word array. With the macro size as parameters of the injector, one
set for each size, the addresses came out right.

Expected fields
---------------

The March C- model walks the elements in the order of the Interface chapter:
elements 0 to 2 up, 3 and 4 down, and element 5 up, where the highest
failing address is accepted too. It applies each fault at every write and
compares every read with zeros, or ones in elements 2 and 4. Three cases
from the seed 1 run show the derivation:

* a stuck-at 1 bit fails the first read of zeros, element 1, operation 0,
* a bit that starts at 1 and cannot rise is cleared by element 0, cannot be
  set by element 1, and fails the read of ones in element 2,
* in the strip bank, the rise of bit 13 at address 79 clears bit 6 at
  address 229. Element 3 runs down, so it sets address 229 before it raises
  address 79, and the read of ones in element 4 fails at 229.

The operation of a failing read is always 0 in March C-, because the read is
the first operation of every element that has one.

Results
-------

The bench run ``test=bist_faults`` with seed 1, in Verilator in the sign-off
(commit 4b2f610, ``signoff run signoff/cic.toml --only design,bench -j 4``,
and the same lines on commit 7ea3887), drew these faults. Every
``BIST_RESULT`` equalled the model, every macro without a fault read zero,
and ``BIST_STATUS`` and ``STATUS`` bits 4:2 read ``110`` after each run.

=========== ================= ================================================ ========================
BIST run    Macro             Fault                                            Held (address, element,
                                                                               operation, bits)
=========== ================= ================================================ ========================
two macros  hit-map buffer 0  215 bit 44 stuck at 1                            215, 1, 0, bit 44
            strip bank        415 bit 23 cannot rise, starts at 1              415, 2, 0, bit 23
every macro hit-map buffer 0  rise of 68 bit 34 inverts 176 bit 57, and 154    154, 1, 0, bit 50
                              bit 50 cannot fall, starts at 1
            hit-map buffer 1  79 bit 22 stuck at 1                             79, 1, 0, bit 22
            hit-map buffer 2  253 bit 17 cannot rise, starts at 0              253, 2, 0, bit 17
            hit-map buffer 3  rise of 230 bit 15 inverts 238 bit 11            238, 1, 0, bit 11
            hit-map buffer 4  36 bit 16 stuck at 0                             36, 2, 0, bit 16
            hit-map buffer 5  145 bit 55 cannot fall, starts at 0              145, 3, 0, bit 55
            hit-map buffer 6  rise of 113 bit 55 inverts 28 bit 44             28, 2, 0, bit 44
            hit-map buffer 7  131 bit 54 stuck at 1                            131, 1, 0, bit 54
            output buffer     18 bit 56 cannot fall, starts at 0               18, 3, 0, bit 56
            strip bank        rise of 79 bit 13 clears 229 bit 6               229, 4, 0, bit 6
            pixel bank        384 bit 4 stuck at 1, and 438 bit 23 cannot      384, 1, 0, bit 4
                              rise, starts at 1
one bank    pixel bank        335 bit 24 cannot fall, starts at 0              335, 3, 0, bit 24
=========== ================= ================================================ ========================

In hit-map buffer 0 and the pixel bank of the second run, two faults fail
and the earlier one in March order is held. The runs below all passed.

======================================== ============================================ =========== =========
Run                                      Result                                       Simulated   Wall time
======================================== ============================================ =========== =========
RTL, Verilator, seed 1, in the sign-off  BENCH PASS, bench 17 of 17 items             518 us      4.6 s
RTL, Verilator, seeds 2 to 5             BENCH PASS each                              518 us      5.0 s
RTL, the simulator, seeds 1 to 6         BENCH PASS each; with seed 5 the output      518 us      3.5 s
(``make bench-sim BENCH_SIM_SEED=N``)    buffer fails first in element 5, at 228
routed netlist with faults, seeds 1 to 9 18 of 18 checks each, all three kinds,       172 us      10 to 12 s
                                         both banks, ``FIGURE bist_cycles 5250``
routed netlist without faults            8 of 8, 11 of 11 macros pass                 172 us      10 s
======================================== ============================================ =========== =========

The Verilator runs of seeds 2 to 5 used the sign-off's bench binary with
``+seed=N``. The netlist runs used the routed netlist of commit 826a9e6
(``build/final/cic_chip.v``) and ``make bist-sim BIST_SIM_NETLIST=...
BIST_SIM_PLUSARGS="+faults +seed=N" BIST_SIM_MACRO_MODELS=tb/sram_models.sv``,
which ``make netlist-sims`` runs for seed 1. With seed 1 the netlist held
address 22, element 1, bit 39 for a stuck-at 1 in hit-map buffer 0, and
address 213, element 1, bit 5 in the strip bank, where the rise of bit 23 at
address 20 sets bit 5 at 213. The simulator runs on the RTL start the
registers at zero and leave the assertions out, as the macro access count
does. The netlist runs start from unknown registers and SRAM words.

The sign-off's macro check, which holds each macro's LEF, Liberty and model
to the same pins, passed 11 of 11 with the testbench's models on the routed
layout of commit 826a9e6 (commit 882c498, ``signoff run signoff/cic.toml
--only macros -j 4 -D layout=...``).

Checks seen to fail
-------------------

With the expected address raised by one in the March C- model (not
committed), the RTL run in the simulator gave 13 errors and BENCH FAIL, and
the netlist run failed 2 of 18 checks::

    ERROR 72789.617 ns: two macros: BIST_RESULT of hit-map buffer 1 is address 56, element 2, operation 0, bits 2000000000000000, expected address 57, element 2, operation 0, bits 2000000000000000
    FAIL: macro 9 (strip bank) holds address 213, element 1, operation 0, bits 0000000000000020, expected address 214, element 1, operation 0, bits 0000000000000020

The netlist run with ``+faults`` on the kit's own macro models, where no
injector exists, failed 14 of 29 checks, among them
``FAIL: BIST_STATUS at the end is 010, expected 110``.

Mutants
-------

``signoff run signoff/cic.toml --only mutants -j 4 --out build/mutants`` on
commit d2720bc took 1,391 s::

    90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

=========================================== ============ ============
Run                                         All (of 30)  Control (20)
=========================================== ============ ============
whole sign-off ``whole1``, commit 826a9e6   26           14
with ``bist_faults``, commit d2720bc        27           16
=========================================== ============ ============

The three memory-test survivors are caught by ``bist_faults``:

====== ==================================== ====================================================
Mutant Change                               First failure of the run
====== ==================================== ====================================================
6      strip bank collar ``bist_en_q``      two macros: strip bank reads pass, expected address
       stuck at 0                           415, element 2
93     hit-map buffer 3 collar ``fail_q``   every macro: no fail but nonzero fields, the last
       stuck at 0                           failing read (238, element 4) in place of the first
95     long sequencer ``check`` stuck at 0  two macros: strip bank reads pass; one bank:
                                            ``BIST_STATUS`` 010
====== ==================================== ====================================================

Mutant 92 survives. It inverts ``second_q`` in the ``ENABLE`` state of
``mbist_ctrl`` for ``start_q``, so the sequencers start one cycle after the
rise of ``A_BIST_EN`` instead of two. The results are cleared in the first
cycle of ``A_BIST_EN`` either way, the first BIST write reaches the macros
with ``A_BIST_EN`` already high, and the controller waits for both
sequencers, so every access, result and status is the same, one cycle
earlier. Only the end of the run moves, by one ``clk_i`` cycle: done, the
fall of ``A_BIST_EN`` and the return to readout. The Interface
chapter bounds a run at 6,000 cycles and gives no exact length, so no test
written from it can tell the two apart. A test that pinned the exact cycle
of done would take that cycle from the RTL. The other survivors (3, 5, 27,
96, 98, 109) lie outside the memory test and keep the reasons of the record
"Mutants after the pressure run".

Not checked
-----------

* The sign-off's gate-level runs of the bench (gatesim) were not run, so
  ``bist_faults`` has not been run on the synthesized netlist or from the
  sign-off's random starts. The fault counts and injector flags were given
  initial values for those starts. The sign-off's bench binary run with
  ``+verilator+rand+reset+1`` and ``+2`` stops at time 0 on the RTL
  assertion ``a_one_arrival`` in every run tried (bist_faults, bist,
  smoke), before any fault is armed. Coverage was not rerun.
* The bench has 12 runs, the most that the sign-off takes, and its runs
  took 86 s in all beside each other (aim 40 s), of which ``bist_faults``
  took 4.6 s.
* Faults were armed only on a quiet chip. No run sends events through a
  faulty macro.
* The operation field of a failing read can only be seen at 0, so a collar
  that lost that bit would pass every March C- run.
* The second address accepted in element 5 was not needed in any run. The
  one first failure in element 5 (seed 5 in the simulator) had a single
  failing address.
