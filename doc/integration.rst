Integration notes
=================

Bensheim-CIC is a flat die of 2,755.62 um square in IHP SG13G2 with 80 pads.
The module's link chip supplies the 120 MHz clock, the reset and the
trigger. The chip clocks the eight front ends through ``fe_clk_o``, receives
their frames on ``link_i`` and sends the event data to the link chip on eight
DDR lines with ``dclk_o``. The figures of the present layout are given in
the README and its run records (``runs/rtl_repairs.rst``,
``runs/start_and_duty.rst``).

Pads and package
----------------

The pad list is one of the hand-off views and is kept in
``flow/pad_list.tsv``. For each pad it gives the side, the position, the
cell, the signal, the instance and the boundary-scan cell. Positions count
counterclockwise around the die: south from west to east, east from south to
north, north from east to west and west from north to south. Each side holds
twenty 80 um pads between the 180 um corner cells, 24.55 um apart, which is a
pitch of 104.55 um. The bond pads (``bondpad_70x70``) lie on TopMetal2 in the
outer 70 um of the 140 um between the die edge and the pad ring, inside the
seal ring.

====== ============================================ ============== ================
Side   Signal pads                                  Core supply    I/O supply
====== ============================================ ============== ================
west   ``link_i[15:0]`` (chips 0 to 3)              VDD 4 and 5,   none
                                                    VSS 4 and 5
north  ``link_i[31:16]`` (chips 4 to 7)             VDD 2 and 3,   none
                                                    VSS 2 and 3
east   ``rst_ni``, ``trig_i``, ``dout_o[7:0]``,     VDD 1, VSS 1   IOVDD 3 to 5,
       ``dclk_o``                                                  IOVSS 2 to 5
south  ``scan_en_i``, ``test_mode_i``, ``clk_i``,   VDD 0, VSS 0   IOVDD 0 to 2,
       ``fe_clk_o``, four SPI and five TAP pads                    IOVSS 0 and 1
====== ============================================ ============== ================

Supply pads are numbered as their instances (``u_pad_vdd_4`` is VDD 4). The
56 signal pads are ``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut16mA``
for outputs. The core supply pads are ``sg13g2_IOPadVdd`` and
``sg13g2_IOPadVss``, and the I/O supply pads ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. On the east side the output pads alternate with
supply pads, and every clock pad (``clk_i``, ``fe_clk_o``, ``dclk_o``,
``spi_sclk_i``, ``tck_i``) sits between two supply pads.

Clocks and reset
----------------

================ ==============================================================
Signal           Requirement
================ ==============================================================
``clk_i``        120 MHz (8.333 ns) from the link chip, three times the 40 MHz
                 machine clock, with its rising edges aligned to the machine
                 clock's. In test mode it is the scan clock, 40 ns or longer.
``rst_ni``       asserted at any time. The release must meet setup and hold at
                 R0, the ``clk_i`` rising edge that coincides with a machine
                 clock rising edge. At the pins it comes no earlier than 2 ns
                 after the ``clk_i`` rising edge before R0 and no later than
                 2 ns before R0. Minimum length 8,925 link cycles (223.2 us),
                 with ``trig_i`` low throughout.
``trst_ni``      at least one TCK period. It resets the TAP and the
                 boundary-scan register alone.
``spi_sclk_i``   up to 10 MHz, SPI mode 0, asynchronous to ``clk_i``
``tck_i``        up to 10 MHz, asynchronous to ``clk_i``
================ ==============================================================

The minimum length of ``rst_ni`` covers the front ends' queue, 17 frames
(8,670 link cycles) and the largest delay of 255 link cycles, so that no
frame of a trigger before the reset arrives after it. When fewer frames are
queued, a reset that lasts until the last of them has ended and the largest
programmed delay has passed, and at least 40 link cycles, is enough.

The first link edge after the reset is R0+3, and every third ``clk_i`` edge
after it is a link edge. The first trigger may come at R0+3. ``fe_clk_o`` and
``dclk_o`` keep running through the reset. At the release the low phase in
progress is lengthened by 0, 1 or 2 ``clk_i`` periods, and the high phase is
always 12.5 ns. During ``rst_ni`` the output lines are low. After it the SPI
slave takes no frame until it has seen ``spi_cs_ni`` high.

The trigger system must never trigger during ``rst_ni`` and must keep at
most 16 triggers pending. A trigger system that keeps 16 pending must not
trigger at the two link edges that follow the last sample of the oldest
trigger's last frame. A refused trigger leaves the data invalid until the next
reset, because the front ends still answer it.

I/O budgets
-----------

The budgets below are those of the Timing constraints chapter, section Port
budgets. Each counts from the edge of its reference clock at that clock's own
pin. The constraints assume a 5 pF board load on every output and a 1 ns
transition at every input.

=========================== ================================= ============ ========
Ports                       Reference at its pin              Min, max ns  Chip has
=========================== ================================= ============ ========
``link_i``                  fe_clk rise at ``fe_clk_o``       2, 13 in     12 ns
``trig_i``                  core_clk rise at ``clk_i``, at a  2, 13 in     12 ns
                            machine clock edge
``dout_o``                  dout_clk, both edges at           0, 5 out     3.333 ns
                            ``dclk_o``
``spi_cs_ni``,              spi_clk fall                      0, 40 in     10 ns
``spi_mosi_i``
``spi_miso_o``              spi_clk rise                      0, 40 out    10 ns
``tms_i``, ``tdi_i``        tck fall                          0, 45 in     5 ns
``tdo_o``                   tck fall, sampled at the next     0, 45 out    55 ns
                            falling edge
=========================== ================================= ============ ========

The trigger system changes ``trig_i`` 2 to 13 ns after a rising edge of the
machine clock, which must reach the chip edge-aligned with ``clk_i`` at the
``clk_i`` pin. The front ends launch ``link_i`` from ``fe_clk_o`` as they
receive it, and the link budget counts from ``fe_clk_o`` at the chip's pin.
The board delay to the front end and back and the front end's own delay
must therefore fall within 2 to 13 ns. After the clock tree ``fe_clk_o``
lags ``clk_i`` by 7.42 to 9.81 ns at the slow corner and 3.49 to 4.49 ns at
the fast corner, and ``dclk_o`` by 6.92 to 7.66 ns and 3.32 to 3.56 ns
(``make check-clocks`` on commit a8143c4, placement parasitics, no derates).
The Liberty models of the hand-off views give the routed clock-to-output
delays.

The receiver of the output lines samples ``dout_o`` at both edges of
``dclk_o`` and has 3.333 ns of setup and 4.167 ns of hold before the trace
mismatch between data and clock. The SPI master changes ``spi_mosi_i`` on the
falling edge of ``spi_sclk_i`` and samples ``spi_miso_o`` on the rising
edge. The TAP host changes TMS and TDI on the falling edge of TCK and samples
TDO on the falling edge one period after it changes. The release window of
``rst_ni`` is given under Clocks and reset.

In the scan modes the tester drives the inputs 2 to 16 ns after a rising edge
of the 40 ns ``clk_i`` and strobes the outputs 16 ns before the next one,
``spi_miso_o`` against the falling edge.

Supplies
--------

======== ====== ========================= =================================
Supply   Pads   Nominal                   Corners timed
======== ====== ========================= =================================
VDD      6      1.2 V                     1.08 V at 125 C, 1.32 V at -40 C
VSS      6      0 V
IOVDD    6      3.3 V                     3.0 V and 3.6 V (pad corners)
IOVSS    6      0 V
======== ====== ========================= =================================

The core currents below are the power of the sign-off power analysis at the
typical corner divided by 1.2 V. VSS returns the same current.

============================= ========= ======== ==============
Commit and run                Workload  Power mW VDD current mA
============================= ========= ======== ==============
dbd5b8c, sign-off run full6   readout   39       32.5
ef3781e, make power-ir        readout   46.4     38.7
ef3781e, make power-ir        BIST      102.1    85.1
826a9e6, sign-off run whole1  BIST      101.2    84.3
a8143c4, sign-off power run   BIST      114.3    95.2
============================= ========= ======== ==============

BIST on all 11 macros is the heavier workload. The a8143c4 figure is that of
the released layout. It carries the macros' full access power (70.57 mW),
which the power analysis alone reads 12.65 mW low (``runs/closure.rst``,
Macro power). At 1.25 times that power a rail carries 119 mA. In the run of
the supply pad straps the heaviest pad carried 24% of its rail, which is
about 23 mA at this power (estimate). The static drop is 0.62% on VDD and
0.75% on VSS, against 1.6% at the workload's own power, and 0.78% and 0.94%
at 1.25 times that power.

The IOVDD current was not measured. The board loads alone take about 7 mA
(estimate, 5 pF at 3.3 V on the eight output lines, ``dclk_o`` and
``fe_clk_o`` toggling at 40 MHz at most, and on the SPI and TAP outputs at
5 MHz).

Test modes
----------

On the module ``scan_en_i`` and ``test_mode_i`` must be tied low. The TAP
can be used in the module for boundary scan and to run the memory BIST, as
the Interface chapter describes under "Test access port" and "BIST". From a
BIST request to the end of the run every new event is sent as overflow.
Scan test and the tests for production are described under Production test.

Estimated and unchecked
-----------------------

* Sign-off's extracted timing does not see the metal fill, which the GDS
  alone holds. The project's check extracts the final layout again with the
  router's extractor and every fill shape as a grounded wire, and times every
  mode with it. On the present layout register setup at the slow corner
  keeps +0.006 ns and hold +0.113 ns (``make check-fill-coupling``,
  ``runs/fill_extraction.rst``, ``runs/start_and_duty.rst``). Grounded fill
  errs high, and the router's extractor reads about 1% more capacitance than
  sign-off's.
* The kit's extra DRC rules were not run on the present GDS, since a
  sign-off run with the release bars leaves them out at this size. On the
  release 1.3 GDS every table of the metal, via and fill rules gave 0
  markers, and the table of the front-end rules (wells, active, poly,
  implants, contacts, seal ring, pads) was killed for memory
  (``runs/release_1.3.rst``).
* ``fe_clk_o`` is high for 12.75 ns at its pin at the slow corner and
  12.78 ns at the fast one, in the release window runs on the routed netlist
  (``runs/start_and_duty.rst``). The route stage holds it near 12.5 ns in
  its own timing. No sign-off check holds the high phase.
* The currents are the analysis's total power divided by 1.2 V. How much of
  it is the pad cells' own draw was not examined, and the drop analysis
  leaves the pads' current out.
* The IOVDD current and the currents of single pads were not measured. The
  figures above are estimates.
* The drop is analysed from the pad pins inward. Bond wires, package and
  board are outside it, and the current density in the core ring was not
  checked. The north and west sides hold no I/O supply pads, and the I/O
  supply of their input pads along the pad ring was not analysed.
* Simultaneous switching of the output pads (the eight lines and ``dclk_o``
  on the east side) into their 5 pF loads was not analysed.
* No test pattern set or fault coverage figure exists for scan. One seeded
  capture pattern was simulated.
* No package or bond plan has been made for the die.

Hand-off views
--------------

``make views`` writes the views below into ``build/views/`` from the routed
layout, and ``make views-check`` reads each one back. Their contents and
read-back are described in ``runs/views.rst``, and the release note lists
the results on the released layout.

=========================== ==================================================
View                        Content
=========================== ==================================================
``cic_chip.gds``            layout with seal ring and metal fill, as sign-off
                            reads it
``cic_chip.v``              routed netlist
``cic_chip.pg.v``           routed netlist with the supply connections of
                            cells, pads and macros
``spef/CORNER.spef``        parasitics at ``slow_1p08V_125C``,
                            ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``cic_chip.lef``            abstract: outline, bond-pad pins, obstructions
``lib/cic_chip_CORNER.lib`` timing models of the ports in func mode, one per
                            corner
``sdc/MODE.sdc``            constraints of func, bist, scan_shift and
                            scan_capture
``pads.tsv``                all 80 pads with side, position, cell, signal,
                            direction and supplies
=========================== ==================================================

The constraints are described in ``doc/constraints.rst``. Scan chain c enters
at ``link_i[4c]`` and leaves at ``dout_o[c]`` with ``test_mode_i`` high.

Production test
---------------

The chip is tested in three modes besides its functional one. Two pins select
them, and the module ties both low.

=============== ================= =============== ====================================
Mode            ``test_mode_i``   ``scan_en_i``   ``clk_i``
=============== ================= =============== ====================================
functional      0                 0               120 MHz
BIST            0                 0               120 MHz, run started through the TAP
scan shift      1                 1               25 MHz (40 ns) or slower
scan capture    1                 0               one rising edge
=============== ================= =============== ====================================

In test mode ``clk_i`` clocks every scan flop, the link and SPI clocks
included, and the core, link and SPI resets are held inactive whatever
``rst_ni`` does. ``fe_clk_o`` and ``dclk_o`` stay low. ``trst_ni`` is held low
through the scan test, so that the boundary-scan register stays off the
output pads. The tester drives and strobes the pads as the Interface chapter
gives for test mode (section Ports).

Scan chains
~~~~~~~~~~~

The eight chains hold 10,938 flops and 13 lockup latches. The 167 flops of
the TAP are on no chain. Chains 0 and 2 each hold a group of falling-edge
flops behind a rising-to-falling lockup latch, and such a group shifts in one
cycle fewer than it has flops. A bit driven before rising edge n therefore
reaches ``dout_o[c]`` before rising edge n plus the chain's shift cycles, and
1,368 cycles (54.7 us at 40 ns) load or unload every chain.

======= =============== ============= ====== ============== ============
Chain   Scan input      Scan output   Flops  Lockup latches Shift cycles
======= =============== ============= ====== ============== ============
0       ``link_i[0]``   ``dout_o[0]`` 1,368  4              1,367
1       ``link_i[4]``   ``dout_o[1]`` 1,367  1              1,367
2       ``link_i[8]``   ``dout_o[2]`` 1,367  3              1,366
3       ``link_i[12]``  ``dout_o[3]`` 1,367  1              1,367
4       ``link_i[16]``  ``dout_o[4]`` 1,368  1              1,368
5       ``link_i[20]``  ``dout_o[5]`` 1,367  1              1,367
6       ``link_i[24]``  ``dout_o[6]`` 1,367  1              1,367
7       ``link_i[28]``  ``dout_o[7]`` 1,367  1              1,367
======= =============== ============= ====== ============== ============

The other link inputs, ``trig_i`` and ``spi_mosi_i`` are ordinary inputs in
capture and may carry pattern bits.

Capture
~~~~~~~

A pattern is applied as follows:

1. With ``test_mode_i`` and ``scan_en_i`` high, shift 1,368 cycles with chain
   c's bits on ``link_i[4c]``.
2. After the last shift edge, drive ``scan_en_i`` low in the input window.
   The next rising edge of ``clk_i`` is the capture edge. The falling-edge
   flops capture at the falling edge half a cycle before it.
3. Drive ``scan_en_i`` high in the window after the capture edge. The strobe
   before the next rising edge shows the last flop of each chain, and the
   following strobes show the rest of the response while the next pattern is
   shifted in.

No test pattern set is delivered with the chip. The expected response of a
pattern is taken from a simulation of the routed netlist. The read-data
registers of the SRAM wrappers capture the macros' outputs, which are
unknown until the macro has been written, so their bits must be masked (16
bits of chain 4 in the simulated pattern). ``make scan-capture`` runs one
seeded pattern on the stitched and the routed netlist and requires the two
responses to be equal.

BIST
~~~~

The BIST runs in functional mode at 120 MHz after a normal reset, with TCK at
10 MHz or slower. The instructions and their registers are listed in the
Interface chapter (sections Test access port and BIST).

1. Reset the chip with ``rst_ni`` as for functional use (Interface chapter,
   section Resets), with ``trig_i`` low.
2. Load ``BIST_START`` and shift a 1 through Shift-DR. Update-DR requests the
   run.
3. Load ``BIST_STATUS`` and repeat Capture-DR and Shift-DR until done (bit 1)
   is set.
4. For each macro code 0 to 10, load ``BIST_SELECT`` and shift the code, then
   load ``BIST_RESULT`` and shift out its 78 bits.

A good chip ends with ``BIST_STATUS`` at ``010`` (done, no fail) and every
``BIST_RESULT`` zero. A failing macro sets bit 77 of its result, and the
other fields give the first failing address, March element, operation and
bits. The run ends within 6,000 ``clk_i`` cycles of the rise of
``A_BIST_EN``. In simulation of the routed netlist the capture that showed
done came 5,250 cycles after Update-DR of ``BIST_START``, a figure that also
holds both synchronizers and one polling interval.

Expected results
~~~~~~~~~~~~~~~~

================ =============================================== =====================================
Test             Pass condition                                  Routed netlist in simulation
================ =============================================== =====================================
scan shift       every chain returns every bit after its shift   pass with no delays, and with the
                 cycles                                          slow and fast corners' delays
scan capture     response equals the simulated response,         pass, equal to the stitched netlist
                 masked bits excepted                            in all 10,936 captured bits
BIST             ``BIST_STATUS`` ``010``, all 11 results zero,   pass, done seen 5,250 cycles after
                 done within 6,000 cycles                        the request
================ =============================================== =====================================
