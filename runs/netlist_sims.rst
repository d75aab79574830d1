Netlist simulations: BIST and scan shift
========================================

The acceptance asks for the scan shift and the memory BIST simulations to
pass on the routed netlist. The routed netlist is not built yet, so both ran
on the stitched netlist of commit fb1689c (``build/stitch/cic_chip.v``, made
by ``make stitch``), with the kit's cell, pad and SRAM models, no delays and
every register and SRAM word starting unknown, at four threads.

``make bist-sim BIST_SIM_NETLIST=build/stitch/cic_chip.v`` resets the chip,
requests a run through the TAP and reads each macro's result:

::

    4604.119 ns: BIST requested
    FIGURE bist_cycles 5250
    BIST done within 5250 clk_i cycles of the request, not yet done 5154 cycles after it
    macro 0 (hit-map buffer 0): pass
    ...
    macro 10 (pixel bank): pass
    8 passed, 0 failed
    BENCH PASS

The 5,250 cycles are a bound from the pads. They run from Update-DR of
``BIST_START`` to the first ``BIST_STATUS`` capture that shows done, so they
also hold the request's synchronizer, the two idle cycles on each side of
``A_BIST_EN``, the done flag's synchronizer and one polling interval of
about 84 cycles. The last capture without done came 5,154 cycles after the
request, above the 5,120 cycles of March C- on 512 words.

==================== ========================= ============= =========== =========
Run                  Result                    Checks        Simulated   Wall time
==================== ========================= ============= =========== =========
BIST                 11 of 11 macros pass,     8 of 8        172 us      4.5 s
                     at most 5,250 cycles
scan shift           8 chains of 1,367 flops,  25 of 25      112 us      11 s
                     2,798 shift cycles
==================== ========================= ============= =========== =========

Failures on altered netlists
----------------------------

Each altered netlist was a copy of the stitched netlist in the build folder,
changed at one line by ``sed``, and run with ``BIST_SIM_NETLIST`` (or
``SCAN_SHIFT_NETLIST``) pointing to the copy.

================================== =============================================================
Alteration                         Outcome
================================== =============================================================
bit 5 of ``A_DOUT`` of hit-map     ``BIST_STATUS`` 110, macro 3 failed at address 0, element 2,
buffer 3 held at 0                 operation 0, bits ``0000000000000020``, BENCH FAIL
``A_BIST_EN`` of the pixel bank    ``BIST_STATUS`` x10, macro 10 result unknown, BENCH FAIL
tied to 0
first stage of the core's BIST     no busy and no done within 20,000 cycles, so the run-time
request synchronizer fed 0         check failed too (4 of 8 checks), BENCH FAIL
``BIST_SELECT`` bit 0 of the TAP   five ``BIST_SELECT`` captures differ from the previous
held at 0                          selection, BENCH FAIL
scan input of the core's second    chain 3 gave 726 wrong bits, BENCH FAIL
request synchronizer stage tied
to 0 (scan shift)
================================== =============================================================

The stuck bit fails exactly where March C- first reads a 1: at address 0 of
element 2, the first read of ``⇑(r1,w0)``. A macro that never left
functional mode returns unknown data, which the bench counts as a failure.
With the request cut the results stay at their reset value of zero, so the
macro lines alone would pass. The status and run-time checks are what catch
it.

Not checked
-----------

Both runs have no delays, so they show connectivity and function but not
timing, which is left to the sign-off timing of the bist and scan modes. The
runs on the routed netlist (``make netlist-sims``) have not run.
