Sign-off of structure, crossings and port timing
================================================

The sign-off command's structure, crossings, exceptions, constrained, sdc and
slack checks were run on the routed chip built from commit c8a9c97 (final
stage, read as ``build/final/cic_chip``), once with the files of that commit
and once with the changes below::

    signoff run signoff/cic.toml -j 3 --only structure,crossings,exceptions,constrained,sdc,slack --out build/signoff/NAME

Structure and crossings
-----------------------

The first run failed structure on the lockup latches of the scan chains and
crossings on every crossing between clocks, since ``signoff/logic.toml`` had
no entries::

    fail latch: 19 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
    fail unlisted/func: 1785 crossings with no [[crossing]] entry
    fail unlisted/scan_capture: 982 crossings with no [[crossing]] entry

The lockup latches are now allowed by name, and each crossing has an entry:
synchronizers for the SPI toggles and the BIST request, acknowledge and status,
a qualified entry for the SPI address and write data, the reset of the core
clock's synchronizers by ``rst_ni`` (func and bist), an entry of its own for
``rst_ni`` in scan capture, and reasons for the held read value, the BIST
results, the test reset, the boundary-scan captures and updates and the
lockup latches in the functional modes. Naming every source with ``*`` made
``tdi_i`` asynchronous as well, so the sources are listed by name.

One entry still fails on this layout, and it is a fault of the design::

    fail reset/u_core.u_clock_reset.spi_release_q: u_core.u_clock_reset.spi_release_q to
      u_core.u_spi_slave.count_q[0]: stage 1 of 2 (u_core.u_spi_slave.count_q[0]) must feed
      one flip-flop of its own clock and nothing else, ...

The SPI domain was released straight from the core clock, by ``spi_release_q``,
which rises two core cycles after the synchronized chip select was seen high.
The chip select reaches the core clock through two stages, so the release can
come up to about 17 ns after the chip select has fallen, while the 40 ns SPI
budget allows the first rising edge of ``spi_sclk_i`` 10 ns after it. The bit
count, whose reset was the SPI reset and the chip select together, then
missed the first edge, and the frame was taken one bit late. Two directed
cases in the unit bench of the SPI slave start a frame 0 to 50 ns after R0
with 10 ns of chip-select setup. On the old RTL a read of the unlisted address
0x40 returned ``60E0`` (ID shifted by one bit) when the frame began 1 to 6 ns
after R0, and a write begun there was lost.

The fix, in commit 70abba7, passes the release through a two-stage
synchronizer on ``spi_sclk_i`` (``u_spi_release_sync``) and clears the bit
count by the chip select alone. The SPI domain then leaves reset at the second
or third rising edge of such a frame, ahead of its first access at bit 8. The
stitched layout of the new RTL, read through a copy of the sign-off
configuration that names ``build/stitch`` as the layout, passes crossings
19 of 19, with ``spi_release_q`` reaching only the two stages of the new
synchronizer.

Port timing
-----------

``rst_ni`` was bounded by a maximum delay of one core period, as an
asynchronous input, although the interface asks its release to meet the
setup and hold of edge R0. The interface now gives the window at the pins (2
ns after the ``clk_i`` edge before R0 to 2 ns before R0), the functional
modes time it as an input of core_clk, and the scan modes as a tester input.
The window needed a port budget in the sign-off configuration, without which
sdc failed::

    fail input_delay/func: rst_ni: no [[timing.port]] gives input_ns (the SDC has [2, 6.333] ns ...)

The scan-mode miss of 0.554 ns at ``spi_miso_o`` did not show on this layout.
With the output strobed 16 ns before the falling edge that follows its launch,
the port has 15.65 ns of setup slack at the slow corner and 7.16 ns of hold.
The tester timing of test mode, ``spi_miso_o`` included, is now stated in the
interface chapter. The latency of the forwarded clocks and what it does to the
link and output budgets are set out in the constraints chapter.

Results
-------

========================= ============================= =============================
Check                     Before                        After
========================= ============================= =============================
structure                 fail, 19 latches unlisted     pass, 7 of 7
crossings (routed chip)   fail, 1,785 / 1,785 / 982     fail, 18 of 19 (the SPI reset
                          unlisted (func, bist, scan    release of the old RTL)
                          capture)
crossings (stitched, new  not run                       pass, 19 of 19
RTL)
exceptions                pass, 36 exceptions           pass, 34 exceptions
constrained               pass, ``rst_ni`` bounded by   pass, ``rst_ni`` timed
                          a maximum delay alone         against core_clk
sdc                       pass                          pass, 40 of 40
``rst_ni`` setup, hold    max delay, 4.64 ns (slow)     0.53 ns, 1.26 ns (slow);
                                                        0.93 ns, 1.57 ns (fast)
slack                     fail, setup -0.631 ns,        unchanged
                          hold -0.203 ns
========================= ============================= =============================

After the RTL change the bench passed (``--only lock,design,bench``: design
14 of 14, bench 15 of 15; lock found no locked limits to compare in that
checkout and was not applicable), as did the four-state reset check, synthesis, the stitch,
the floorplan and scan checks (16 lockup latches on this stitch), the scan
shift through all eight chains (25 of 25) and the equivalence of the stitched
netlist with the RTL. The placement repair had put the exits of chains 1 and 2
on one tie cell, which stopped the stitch, so placement now holds those ties
(commit d8a8aca).

Not checked
-----------

The routed layout was not rebuilt with the new RTL, so slack, the crossings
of the routed chip and the netlist simulations of the routed chip still
describe the old RTL. Gate-level simulation of the bench was not run. The
slack misses (setup in the pixel clusterizer, hold at the scan inputs of the
link port registers in the scan modes) were not worked on. The reference of
``trig_i`` is listed as an open point in the constraints chapter.
