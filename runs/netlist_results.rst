Netlist simulations of the routed chip
======================================

The acceptance asks for the scan and BIST simulations to pass on the routed
netlist. They ran on a complete build of commit 268bf44: the stamps of its
synthesis and final stages hash to the same inputs as that commit's files.
The tests are those of commit 8dd2109, and the results below come from one
run of ``make netlist-sims SCAN_SHIFT_THREADS=2 SCAN_CAPTURE_THREADS=2
BIST_SIM_THREADS=2`` at that commit. The kit's cell, pad and SRAM models were
used, and every flop, latch and SRAM word started unknown.

================================= ================================================================
File                              sha256
================================= ================================================================
``build/stitch/cic_chip.v``       ``d188fa25159186017dca5884d9334306e781c3759a56e34fa43dc4aca1673514``
``build/final/cic_chip.v``        ``84d19a91dce3701f39952a41377d9c7f451623c6eaa1ea6f164d94c2dd7e2da6``
``build/stitch/stitch.rpt``       ``9c107430442253ef36d54b4963214fa3de30e12b7936ec3348e445dd2367fd0d``
``build/final/cic_chip.slow.sdf`` ``30e1a7f3e35c27a8477ea96356fc997c8a086352b98f2fc5bad39576784e23de``
``build/final/cic_chip.fast.sdf`` ``84557d271a18ed12a45c3dc1745cd7096bb6b7c46999d4c6b634b9251a10d58d``
================================= ================================================================

The SDF files were written again at the commit of this record and hashed
the same.

The stitch report lists eight chains of 1,367 or 1,368 flops and 13 lockup
latches, which the routed netlist keeps, since routing does not restitch.

Delays
------

The shift run of the earlier netlist simulations had no delays, and its
record says that a bypassed lockup latch cannot show there. The simulator
does read SDF with the kit's cell models, so the flow now has the router
write one SDF for each corner from the routed database and its extracted
parasitics (``make sdf``, about 4 s each), and the routed netlist is shifted
and captured with the slow corner's maximum and the fast corner's minimum
delays and the kit's timing checks. Every cell instance of the netlist took
its delays, and only the 56 wires that lead to the bond pads, which the
netlist leaves out, found no pin.

Results
-------

============================= ============================================ ======== ==================
Run                           Result                                       Checks   Timing checks
============================= ============================================ ======== ==================
scan shift, no delays         8 chains return every bit, 2,800 cycles      25 of 25
scan shift, slow delays       the same                                     25 of 25 0 violations
scan shift, fast delays       the same                                     25 of 25 0 violations
scan capture, no delays       routed response equals the stitched one in   26 of 26
                              all 10,936 captured bits
scan capture, slow delays     the same, against the zero-delay reference   26 of 26 0 violations
scan capture, fast delays     the same                                     26 of 26 0 violations
BIST                          11 of 11 macros pass, done seen 5,250        8 of 8
                              cycles after the request (limit 6,000)
============================= ============================================ ======== ==================

The whole ``make netlist-sims`` took 10 min 21 s. Each run with delays took
about 2 minutes, and each capture run without them about half a minute.

The capture run loads all eight chains for 1,368 cycles from a generator of
the testbench's own (seed 1), drops ``scan_en_i`` for one rising edge of
``clk_i`` with ``test_mode_i`` high, and unloads for 1,432 cycles. Each run
also checks that the 64 bits that follow the response come through unchanged
and that the capture changed some known bits of every chain (636 to 700 of
them). The reference run on the stitched netlist passed its 18 checks, and
the routed run adds the eight comparisons with it. Sixteen captured bits of
chain 4 are unknown in both netlists. Traced along the chain in the stitched
netlist, they are read-data registers of the pixel bank's SRAM wrapper
(``u_pixel_bank.u_sram_wrap.rdata_q``), which take the output of a macro
that was never written.

::

    chain 4: 1368 captured bits, 1352 known, 16 unknown, 694 changed by the capture
    ...
    pass: chain 4 response equals the reference in all 1368 bits
    26 passed, 0 failed
    BENCH PASS

The BIST run gave the figures of the earlier record on the stitched netlist:
``BIST_STATUS`` ended at ``010``, every macro's result was zero, and the
first capture that showed done came 5,250 cycles after Update-DR of
``BIST_START``, the last without done 5,154 cycles after it.

Altered inputs
--------------

Each altered input is a copy in the build folder, changed at one place, and
was run by the same make targets with ``SCAN_SHIFT_NETLIST``,
``SCAN_CAPTURE_NETLIST``, ``SCAN_SHIFT_SDF`` or ``SCAN_CAPTURE_SDF``
pointing to it.

=========================================== ================== ==================================================
Alteration                                  Run                Outcome
=========================================== ================== ==================================================
lockup latch ``scan_lockup_1_3`` replaced   shift, no delays   BENCH PASS, not caught
by a wire (routed netlist)
the same                                    shift, slow delays BENCH PASS, 0 violations, not caught
the same                                    shift, fast delays BENCH PASS, 0 violations, not caught
the same bypass in the stitched DEF         layout check       ``FAIL scan/lockups: chain 1 changes from
                                                               ('u_pad_clk_i', 'rise') to
                                                               ('u_core.u_clock_reset.u_spi_clk_mux.u_cell',
                                                               'rise') before
                                                               u_core.u_spi_slave.wr_data_q[6]$_DFFE_PP_ with 0
                                                               lockup latches``
clock pin of chip 0's ``port_q[2]`` 3 ns    shift, fast delays chain 1 gave 611 wrong bits and its first bit one
late (fast SDF)                                                cycle early, BENCH FAIL
``nor2`` gate ``_111684_`` made an ``or2``  capture, no delays ``chain 0 position 1211 gave 1, reference 0``,
(routed netlist)                                               BENCH FAIL
the same gate 45 ns slow (slow SDF)         capture, slow      BENCH PASS, 0 violations, not caught
                                            delays
clock pin of chip 0's ``port_q[2]`` 3 ns    capture, fast      chain 1 shifted 32 of the 66 bits after the
late (fast SDF)                             delays             response wrong, and the responses of all eight
                                                               chains differ from the reference, BENCH FAIL
lockup latch bypassed in the routed DEF     routed layout      ``scan_lockup_0_1`` shorted by
                                            check              ``scripts/bypass_lockup.py``: ``FAIL
                                                               scan/lockups: chain 0 changes from
                                                               ('u_pad_clk_i', 'rise') to
                                                               ('u_core.u_clock_reset.u_spi_clk_mux.u_cell',
                                                               'fall') before
                                                               u_core.u_spi_slave.out_q[5]$_DFF_NN0_ with 0
                                                               lockup latches``
=========================================== ================== ==================================================

A bypassed lockup latch is not caught by the simulations, with or without
delays. The latches sit where the chain changes clock, but in shift mode
every chain clock is ``clk_i`` through the clock muxes, and the router's
timing at the fast corner places the clock edges of ``scan_lockup_1_3``'s
two flops 15 ps apart (0.731 and 0.747 ns, read in a router session by hand
with the shift mode's constraints and the routed parasitics), far less than
a flop's clock-to-output delay, so the shift works without the latch.
Bypassing ``scan_lockup_0_0`` also passed a fast-corner shift run by hand,
with 60 ps between its flops.
The latch is a margin against clock skew that these corners do not use up.
The layout check (``make check-floorplan``) finds the missing latch in the
stitched DEF. On the routed DEF its chain trace first stopped at the first
hold buffer of each chain (``FAIL scan/chains: chain lengths [178, 14, 31,
38, 20, 227, 1, 1]``). It now passes the inverter pairs and delay cells that
hold repair puts into the chains, and ``make check-scan-routed`` runs its
scan items on the final DEF (part of ``make signoff``). On the final DEF of
the closure layout it passes: eight chains of 1,367 or 1,368 flops, 10,938
scan flops each on one chain, 13 lockup latches at the 13 changes of clock
or edge. ``scripts/bypass_lockup.py`` writes a copy of a DEF with one latch
shorted out; with ``scan_lockup_0_1`` bypassed in the routed DEF, the check
fails (last row of the table below).

The 45 ns delay on ``_111684_`` went unseen because the gate's output did
not change in the capture cycle of this pattern, so a late value was never
sampled. One pattern sees only the paths that it toggles in that cycle.

Not checked
-----------

* The latches of the routed netlist in simulation. Neither simulation can
  see a bypassed latch; the routed layout check (``make check-scan-routed``)
  stands in for them.
* BIST with delays. The BIST run has no delays, so its timing at 120 MHz
  rests on the sign-off timing of the bist mode.
* Capture coverage. One seeded pattern ran, and no test pattern set or fault
  coverage figure exists. The routed and stitched netlists agree on this
  pattern, which is no proof of equivalence between them.
* The SRAMs' own timing checks are reported, not turned into unknowns, and
  none was reported.
* Both SDF files come from the one set of extracted parasitics that the route
  stage writes, read with each corner's Liberty.
