Bensheim-CIC specification
==========================

Bensheim-CIC is the readout concentrator of a pixel-strip tracker module. It
serves eight front-end chips. On every trigger each front end sends a frame
with one 120-bit strip row and a 16 by 120 pixel hit map on four lines at
40 Mb/s. The chip stores the frames, finds strip and pixel clusters, sorts the
cluster records of each event and sends them on eight DDR lines at 80 Mb/s
with a forwarded clock. It is built flat in IHP SG13G2 as one level, ``cic``,
with the top module ``cic_chip`` (pads and boundary scan) around ``cic_core``.
The core clock is 120 MHz, and the die is 2,755.62 um square with 80 pads.

What is seen at the pads and registers is specified in the Interface chapter,
the handshakes between units in the Microarchitecture chapter and the
constraints of each mode in the Timing constraints chapter. Figures measured
on the layout name the commit and the run that gave them, and the run records
are kept in ``runs/``. A figure that was not measured is marked as planned or
estimated.

Data path
---------

============== ============= ========= ==========================================
Unit           Module        Instances Function
============== ============= ========= ==========================================
Pads           ``cic_chip``  1         80 pad cells, 51 boundary-scan cells
Clocks         clock_reset   1         divide-by-3 link clock, test clock muxes,
                                       reset synchronizers
Receivers      link_rx       8         port registers, 64-bit word assembly
Event control  event_ctrl    1         trigger queue, slot ring, event queue
Buffers        hitbuf        8         256x64 macro, write/read arbitration
Strips         strip_cluster 1         runs along each chip's strip row
Pixels         pixel_cluster 1         2 by W window, 8-connected labels
Banks          list_bank     2         512x32 macro, entry ring, directory
Merger         merger        1         header, strip and pixel records, trailer
Output         outbuf,       1 each    256x64 FIFO, 8-line DDR serializer
               framer
Registers      spi_slave,    1 each    SPI mode 0, configuration and status
               config_regs
Test access    tap_ctrl      1         IEEE 1149.1 TAP
Memory test    mbist_ctrl,   1, 2, 11  BIST control, March C- sequencers,
               mbist_seq,              one collar at each macro
               mbist_collar
============== ============= ========= ==========================================

Pipeline
~~~~~~~~

Each link receiver samples its four lines in a port register on the link
clock. The core side loads the sample in the core cycle that starts at the
link edge, which gives that transfer one full core period. The receiver
assembles 64-bit words and writes one into its hit-map buffer every 16 or 14
link cycles (bits 0 to 63 of a row, then bits 64 to 119). A write is
performed in its cycle, and a clusterizer read waits one cycle behind it.

Event control queues up to 16 triggers, expects chip c's frame n at the later
of T(n) + d(c) and the end of frame n-1, and gives each event one of seven
slots of 34 words when its earliest frame starts. An event that finds no free
slot is received, discarded and sent as overflow.

The strip clusterizer reads the two strip words of each chip and writes one
32-bit record for each run into the strip bank. The pixel clusterizer fetches
the four words of a row pair while it works on the previous one and steps a
2 by W window across the 120 columns, one step a core cycle. As built it is
pipelined further than the single-cycle merge loop of the plan (commit
502dd69). The runs of occupied columns and the entries that they touch are
worked out one step ahead, the merge closure starts from registered
equalities, kept labels are resolved through a map that lags one step, and
the label table's read, modify and write is pipelined with forwarding. Every
bench run and the clusterizer's unit bench at W = 8 to 16 pass on that RTL.

Each macro's read data are registered at its pin edge, and the word of a read
granted in cycle n is valid in cycle n+2. The merger sends the strip records
of the oldest event, then its pixel entries as soon as every earlier entry is
closed, two records to a word between a header and a trailer. The framer
takes one word from the output buffer every 12 core cycles and sends an idle
word when it is empty.

Rates
~~~~~

A frame is 2,040 bits on four lines, which is 510 link cycles or 1,530 core
cycles. The pixel clusterizer takes ceil(120/W) steps for each of the 8 row
pairs of each of the 8 chips, so an event takes 64 x ceil(120/W) cycles. At
the built W = 8 this is 64 x 15 = 960 cycles, 63% of the frame period, and
570 cycles are left. The sign-off goal ``bench_event_cycles`` holds it to
960, and the bench measured 960 with the hit-map buffers backlogged (commit
826a9e6, sign-off run whole1). The strip clusterizer reads 16 words and
writes at most 480 records per event, and it keeps ahead of the pixel
clusterizer.

The output carries one 64-bit word every 12 core cycles, 640 Mb/s on the
eight lines. The 1,530 cycles between frames hold 127 words, so events of up
to about 250 records leave as fast as frames arrive. A full-hit event is one
pixel cluster and eight strip runs, seven words (84 cycles) in all. An event
of 600 records takes 302 words, or 3,624 cycles. A train of such events
builds a backlog in the seven slots, and the overflow rule of the Interface
chapter applies.

Memories
~~~~~~~~

============================== =============================== ========= ======
Instances                      Macro                           Words     Use
============================== =============================== ========= ======
``g_chip[0..7].u_hitbuf``      RM_IHPSG13_1P_256x64_c2_bm_bist 256 x 64  frames
``u_outbuf``                   RM_IHPSG13_1P_256x64_c2_bm_bist 256 x 64  output
``u_strip_bank``               RM_IHPSG13_1P_512x32_c2_bm_bist 512 x 32  strips
``u_pixel_bank``               RM_IHPSG13_1P_512x32_c2_bm_bist 512 x 32  pixels
============================== =============================== ========= ======

The 256x64 macro is 784.48 by 118.78 um and the 512x32 macro 416.64 by
191.34 um. Seven slots of 34 words use 238 of the 256 words of each hit-map
buffer. The macros' clock-to-output at the slow corner is 5.22 ns (256x64)
and 6.45 ns (512x32), so the read data are registered at the pin edge and
nothing else is on that path. Their input hold reaches 0.85 ns at the slow
corner, which the early clock taps cover (see Clock tree and macro clock
taps). ``A_DLY`` is tied
high, and ``A_CLK`` and ``A_BIST_CLK`` are both on core_clk. The kit gives
slow, typical and fast Liberty views of both macros, and their timing rests
on no typical-only model.

Floorplan
---------

Outline
~~~~~~~

The core is square and is sized from the synthesized netlist at 56%
utilization, with each flop counted at the area of its scan flop:

    side = sqrt((macro area + cell area + scan area) / 0.56)

rounded up to whole rows of 3.78 um. The macros take
9 x 93,180.5 + 2 x 79,720.9 = 998,067 um2. The plan took 30,000 cells of
about 22 um2 after scan, which gave a side of about 1,720 um. The frozen
netlist needs 2,027.35 um, and the core is 2,029.86 um (537 rows).
``CORE_SIDE`` holds this outline since the RTL freeze.

Each side of the core has 360 um to the die edge: 40 um for the core ring and
the pad connections, the 180 um deep pad ring, and 140 um for the bond pads
and the seal ring. The flow rounds this up to 362.88 um, the first point on
both the 0.48 um site grid and the 3.78 um row grid. The die side is the
core side plus 725.76 um. Each side of the pad ring offers the die side less
two 320 um corners for twenty 80 um pads.

============================== ============== ==================================
Figure                         Planned        Built
============================== ============== ==================================
cells                          about 30,000   72,109 (commit dbd5b8c, make synth)
core side                      about 1,720 um 2,029.86 um
die side                       about 2,440 um 2,755.62 um
utilization, first placement   56%            55.86% (floorplan report),
                                              55.81% (commit 826a9e6, make
                                              check-utilization)
utilization after routing                     about 60.3% (cell area
                                              1,486,680 um2, sign-off run
                                              whole1, and the macros)
length of a pad side           1,800 um       2,115.62 um
gap between pads               9.8 um         24.55 um
============================== ============== ==================================

Pad sides
~~~~~~~~~

Data flow from west and north to east, and the pads follow it. The link
inputs of chips 0 to 3 are on the west side and those of chips 4 to 7 on the
north side, each side with four core supply pads, which feed the macro column
from close by. The east side carries the eight output lines, ``dclk_o``,
``trig_i`` and ``rst_ni``, with I/O supply pads between the switching
outputs. Clock, SPI, TAP and test pads are on the south side. Every clock pad
sits between supply pads. The Integration notes give the pads of each side.

Macro column and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The eight hit-map buffers form one column against the west core edge,
unrotated, as four pairs that face each other across a channel of 130 um. A
pair's macros have their pin edges on the channel, which runs east-west and
opens into the center. The channel holds the two receivers, the two buffer
ports and the two BIST collars, about 590 flip-flops and their logic, which
the plan estimated at 52,000 um2 of the channel's 102,000 um2. Chips 0 to 3
take the two lower pairs, nearest the west link pads, and chips 4 to 7 the
two upper pairs, nearest the north link pads. With pairs 20 um apart the
column is 4 x (2 x 118.78 + 130) + 3 x 20 = 1,530.24 um tall and is placed
from the north core edge down. Each channel multiplexes its two buffers, so
64 bits leave a channel rather than 128.

The output buffer and the two list banks stand one above the other against
the east edge. The output buffer has its pin edge down, over a 100 um channel
for its port, its collar and the framer at mid-height by the east output
pads. The pixel bank and the strip bank face each other across the merger's
130 um channel, which opens west toward the clusterizers. The stack is
784.5 um wide and 731.5 um tall. Two banks side by side need 853.3 um
east-west. In the first floorplan, at a core of 1,625.40 um, they overlapped
the column, and at the planned 1,720 um they would have left a corridor of
under 60 um beside it.

Every macro keeps the orientation in which its Metal4 supply pins run
upright and the Metal5 straps of the grid cross them. Rows are cut 10 um
around each macro. No placement region is set for the standard cells, and
the timing-driven placer puts each unit by its connections to the macros and
pads. The plan expects the clusterizers east of the column where the
channels open, and clock, reset, SPI, TAP, BIST sequencers and scan control
by their south pads. These positions were not measured unit by unit.

Routing
~~~~~~~

The macros block Metal1 to Metal4. Signals are routed on Metal2 to Metal5,
with Metal1 for pin access. The global router counts 35% of the Metal2
tracks, 50% of Metal3 and 85% of Metal4 and Metal5, and leaves the rest to the
detailed route for pin access. A signal that crosses a macro uses Metal5,
where at least half of the tracks must stay free. The macro straps take 7 of
the 47.6 tracks of each 20 um, which leaves 70%. The only signal shapes above
Metal5 are the bond pads on TopMetal2, which are the chip's ports. The
sign-off limit therefore names TopMetal2 as the top layer, and the project's
routing-layer check holds every routed signal and clock wire to Metal1 to
Metal5.

On the layout of commit 826a9e6 the last global route left 2,587 gcell edges
over the adjusted capacity, by at most 8 tracks, where the column meets the
clusterizers, along the column's channels and at the west link pads.
Detailed routing finished with no violations.

Clocking
--------

Clocks
~~~~~~

=========== =============================== ======== ======= ========================================
Clock       Defined on                      Edges of Period  Domain
                                            core_clk ns
=========== =============================== ======== ======= ========================================
core_clk    ``clk_i``                                8.333   everything not listed below, all macros
link_clk    output of the link test mux     1, 4, 7  25      link and trigger port registers
fe_clk      ``fe_clk_o``                    1, 4, 7  25      reference of the link input budget
dout_clk    ``dclk_o``                      3, 6, 9  25      reference of the DDR output budget
spi_clk     ``spi_sclk_i``                           100     SPI shift logic, asynchronous
tck         ``tck_i``                                100     TAP and boundary scan, asynchronous
=========== =============================== ======== ======= ========================================

These are the clocks of the func and bist modes. In scan shift and capture
core_clk is 40 ns on ``clk_i``, the static test muxes put ``clk_i`` on the
link and SPI domains, and tck stays.

Generated and forwarded clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link clock is ``clk_i`` divided by three at 50% duty. It rises with a
rising edge of ``clk_i`` and falls with the falling edge 1.5 periods later.
It is defined on the output of the link test mux
(``u_core.u_clock_reset.u_link_clk_mux.u_cell/X``) because synthesis folds
the divider's gate into the logic around it, while the mux is a kept cell.
The ``clk_i`` arcs of both test muxes are disabled in func and bist, since
the timer keeps them live under a held select.

fe_clk and dout_clk are generated on their output ports, and their latency
runs from ``clk_i`` through the divider or framer register, the
boundary-scan multiplexer and the output pad with its 5 pF load. ``dclk_o``
is the OR of a rising-edge and a falling-edge register and leaves one core
period after the data. The divider keeps running through ``rst_ni``. At the
release it lengthens the low phase in progress by 0, 1 or 2 ``clk_i``
periods, and the high phase is always 12.5 ns, so neither forwarded clock
carries a short pulse. Both are held low in test mode.

Transfers between core_clk, link_clk and the forwarded clocks are timed.
SPI writes cross into the core by a toggle with held address and data, the
BIST request by a synchronized level, and BIST results and status are read
only after the synchronized done flag. Every asynchronous crossing is bounded
to one period of the capturing clock, and none is cut by a full false path
or a clock group.

Port budgets
~~~~~~~~~~~~

The I/O budgets are measured at the pins, each from the edge of its
reference clock at its own port. The Timing constraints chapter derives each
one and proves its multicycles, and the Integration notes list them for the
module. The front ends launch the link lines from ``fe_clk_o``
as they receive it, and the link budget (2 to 13 ns) counts from that pin.
The trigger system runs on the machine clock, which reaches the chip
edge-aligned with ``clk_i``. Its rising edges are every third ``clk_i`` edge
from the release of ``rst_ni``, and the link clock rises at them.
``trig_i`` is therefore timed against core_clk at ``clk_i``, 2 to 13 ns after
a link edge, with a multicycle of 3 for setup and 2 for hold to link_clk.
Because ``dclk_o`` leaves one core period after the data, the output
receiver keeps 8.333 - 5 = 3.333 ns of setup and 12.5 - 8.333 = 4.167 ns of
hold before path mismatch. TDO changes on the falling edge of TCK and the
host samples it one full period later, because half a period (5 ns after the
TCK pad's 1.1 ns and the output pad's 3.1 ns) leaves no margin.

Clock tree and macro clock taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built with sink clusters of at most 8 within 60 um and a skew
target of 0.15 ns. Each macro then gets an ``sg13g2_buf_8`` of its own next to
its clock pins, which drives ``A_CLK`` and ``A_BIST_CLK``. The buffer is fed
from the tree level that arrives 0.6 ns ahead of the median clock arrival at
the registers, and it moves up the tree one level at a time while it arrives
more than 0.1 ns late. The early edge covers the macros' input hold without
delay cells and gives the read path the same time back. The clock pad passes
a falling edge about 1 ns later than a rising one, so each inverter of
core_clk's inverted branch is fed from earlier in the tree by the lateness
measured at its registers.

On the layout of commit 826a9e6 every clock reaches its sinks at both
corners, and the macro clock pins lead their interface registers by 0.411 to
0.717 ns at the slow corner (make check-clocks). The specification bounds
neither skew nor insertion delay. Timing closes in every mode at both
corners with the tree as built (sign-off run whole1, setup slack 0, worst
hold +0.082 ns). The last recorded arrivals after routing, at commit ef3781e
(make check-clocks, without derates), in ns from the source edge:

=========== ================ ====================== ======================
Clock       Sinks            Slow: min, max, skew   Fast: min, max, skew
=========== ================ ====================== ======================
core_clk    10,850 registers 2.381, 3.564, 1.183    1.036, 1.575, 0.538
link_clk    41 registers     5.323, 5.418, 0.095    2.238, 2.284, 0.046
spi_clk     64 registers     1.687, 2.780, 1.093    0.728, 1.600, 0.872
tck         167 registers    1.317, 2.466, 1.149    0.573, 1.462, 0.889
fe_clk      ``fe_clk_o``     8.413, 9.576           3.766, 4.051
dout_clk    ``dclk_o``       7.391, 8.083           3.342, 3.409
=========== ================ ====================== ======================

Power
-----

Grid
~~~~

Six VDD and six VSS pads feed a core ring on TopMetal1 and TopMetal2 in the
space between pads and core, with VDD outside. Stripes run over the whole
core, the cell rows take Metal1 rails, and Metal5 straps cross each macro's
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and are picked up by
the TopMetal1 stripes.

=============== ============================ ========== =======================
Part            Layer                        Width um   Pitch
=============== ============================ ========== =======================
core ring       TopMetal1, TopMetal2         10         2 um apart, 4 um
                                                        outside the core
stripes         TopMetal1 vertical,          2.2        75.6 um, offset
                TopMetal2 horizontal                    13.6 um
rails           Metal1                       0.44       every row
macro straps    Metal5                       2.2        20 um, offset 5 um
pad straps      TopMetal1 or TopMetal2       25.6 to 30 one a supply pad
=============== ============================ ========== =======================

The west and north sides hold four core supply pads each, by the macro
column, and the south and east sides two each. A gap of 16.88 um lies
between the ring's outer edge and the pads' inner edge, and the grid
generator's own pad connection joined only three of the twelve pads across
it. The power stage therefore draws one strap from each supply pad's pin to
its own ring, on the top metal on which it crosses nothing of
the other rail, with TopVia2 arrays where it changes layer. The supply pad
check passes with all twelve pads joined and none shorted (commit 826a9e6,
make check-pad-supply).

Sizing
~~~~~~

Each pad strap is sized so that one pad alone can feed the core, for 1.25
times about 100 mW at 1.2 V, or 104 mA. By the technology LEF's average
current densities that takes 6.93 um of TopMetal1 (15 mA/um), 6.50 um of
TopMetal2 (16 mA/um) or 13 TopVia2 cuts (8.1 mA each). The straps are 25.6 to
30 um wide with 65 to 117 cuts, because TopMetal wider than 30 um needs slits
and the kit asks 5 um between TopMetal lines wider than 5 um. In the run of
the supply pad straps the heaviest strap carried 24% of its rail.

The stripes and the ring are estimated the same way and were not checked by
the analysis. At 1.25 times the BIST power measured below, a rail carries
about 105 mA. About 27 stripes of each rail run in each direction, and a
2.2 um TopMetal1 stripe carries 33 mA by the same densities, so the stripes
of one direction alone hold the rail several times over. A 10 um side of the
ring carries 150 mA on TopMetal1.

Drop budget
~~~~~~~~~~~

The static drop must stay within 2% per rail at 1.25 times the heavier of two
workloads: sustained readout of full hit maps, or BIST on all 11 macros at
once. The drop is linear in the current, which makes this 1.6% (19.2 mV of
1.2 V) at the workload's own power, the sign-off limit. The chip is one
level, and the whole budget belongs to the on-chip grid. The analysis feeds
each rail in the middle of each strap over its pad's pin and leaves out the
pads' own current.

The plan expected BIST to be the heavier workload. March C- is half reads
and half writes, so by the Liberty energies at the typical corner a 256x64
macro draws (63.4 + 49.6) / 2 = 56.5 pJ a cycle and a 512x32 macro
(42.3 + 36.0) / 2 = 39.2 pJ, which is 61.0 and 9.4 mW for the nine and the
two macros at 120 MHz, about 70 mW before the logic. The measured runs
confirm it.

============================= ========= ======== ========= ========= =========
Commit and run                Workload  Power mW Macros mW Drop VDD  Drop VSS
============================= ========= ======== ========= ========= =========
dbd5b8c, sign-off run full6   readout   39                 0.29%     0.36%
ef3781e, make power-ir        readout   46.4     0.43      0.313%    0.329%
ef3781e, make power-ir        BIST      102.1    57.96     0.564%    0.547%
826a9e6, sign-off run whole1  BIST      101.2    57.92     0.53%     0.65%
============================= ========= ======== ========= ========= =========

The sign-off power run takes BIST by default since commit 073c662. Its macro
power reads 18% under the count of accesses times the Liberty energies
(57.92 against 70.58 mW in whole1, make check-macro-power), because the
analysis weighs each access condition of the Liberty by the product of the
duties of MEN, WEN and REN. With the counted macro power BIST would draw
about 113.9 mW, and a drop in proportion to the power would be about 0.60% on
VDD and 0.73% on VSS, within 1.6% (estimate). At 1.25 times that power a
rail carries 119 mA, more than the 104 mA for which each strap is sized
alone. That would matter only if five of a rail's six pads were open.

Test
----

Full scan puts every flip-flop except the TAP and the boundary-scan register
on eight chains. Chain c enters at ``link_i[4c]`` and leaves at ``dout_o[c]``
through a test-mode multiplexer. In test mode the link clock and the SPI
clock are replaced by ``clk_i``, clock gates are opened by ``scan_en_i``, and
the asynchronous resets are held inactive. The chains are stitched in
placement order after the first global placement, balanced to within 1% of
each other, with a lockup latch wherever a chain passes between clock
branches or clock edges, and none ends on a synchronizer's first stage.

The TAP starts the memory test. Two March C- sequencers run together, one
over the nine 256-word macros and one over the two 512-word macros. The
512-word test takes 10 x 512 = 5,120 cycles, and with the pipeline and the
idle cycles around ``A_BIST_EN`` a run takes 5,128 cycles from the rise of
``A_BIST_EN`` to done, under the limit of 6,000. Each collar keeps the first
failing address, March element, operation and failing bits.

================================ ===================================== =============================
Figure                           Measured                              Commit and run
================================ ===================================== =============================
scan chains                      8 chains of 1,367 to 1,368 flops, 13  826a9e6, make netlist-sims
                                 lockup latches, shift 25 of 25 on the
                                 routed netlist
BIST                             11 of 11 macros pass on the routed    826a9e6, make netlist-sims
                                 netlist, done within 5,250 cycles of
                                 the request at the pads
hold buffers                     3.26% of cell area (limit 8%)         826a9e6, make
                                                                       check-hold-buffers
================================ ===================================== =============================

RTL freeze
----------

Window width
~~~~~~~~~~~~

W sets the pixel clusterizer's size and rate. It was planned at 12 and could
be set within 8 to 16 after the first synthesis, preferring a value that
divides 120 (8, 10, 12, 15) or 16, to bring the cell count nearest 30,000.
The RTL of commit 5a73cf4 was synthesized and placed at three widths (make
synth place):

===== ============ ============ ================= ===============
W     Cells        Registers    Setup WNS, placed Event cycles
===== ============ ============ ================= ===============
8     68,100       10,858       -1.886 ns         960
12    83,825       11,062       -4.292 ns         640
16    102,132      11,318       not placed        512 (planned)
===== ============ ============ ================= ===============

Every width is more than twice the planned size. W = 8 comes nearest and was
chosen. The pixel clusterizer's label table and window logic are about
40,000 of the cells.

Frozen design
~~~~~~~~~~~~~

The RTL is frozen at commit dbd5b8c with W = 8. Synthesis gives 72,109 cells
(62,783 logic cells and 11,105 registers), and the sign-off run whole1 counts
72,074 synthesized cells. The outline was fixed from that netlist at the
freeze (commit 79c9cc8): a core of 2,029.86 um square and a die of 2,755.62 um
square, which the limits hold as the die area. A later RTL change needs a
reason from a report, a review finding or a failing test.

After the freeze
~~~~~~~~~~~~~~~~

Each RTL change after the freeze mends a failing test:

=================== ========================================== ==========================================
Commit              Change                                     Failing test
=================== ========================================== ==========================================
14cb316             RTL assertions held off while their        assertions fired at time 0 from a random
                    domain's reset is asserted                 start
e836a55             pixel bank decision taken only while the   case bank of ``test=overflow`` and the
                    window holds the step that commits next    clusterizer's unit bench: a start dropped
                                                               with the oldest entry closed, or an entry
                                                               reserved and never written
886dda1             framer's tick delay cleared by the core    ``release_phase_tb``: words one link cycle
                    reset, link period count starting at 1     late after one release phase in three
b829969             BIST status bits changed one at a time,    ``bist_status_tb``: a failing run read 010
                    16 cycles apart, busy shown only without   at the first capture that showed done
                    done and fail only with it
=================== ========================================== ==========================================

The flow, the limits and the constraints have changed as well:

=================== ========================================== ==========================================
Commit              Change                                     Effect
=================== ========================================== ==========================================
914acad, 5ebf98f    metal fill in the GDS                      Metal2 from 17.4% to 36.2% of the die,
                                                               TopMetal2 from 22.3% to 34.9%, with nine
                                                               fill and density rules failing (whole1)
410b14e             hold repair margin 0.1 ns instead of 0.2   hold buffers from 8.26% to 3.26% of cell
                                                               area, sign-off hold +0.082 ns (whole1)
073c662             sign-off power run on BIST by default      drop judged on the heavier workload
e46ac7f             equivalence in two proofs, RTL to          both pass, in about 30 s and 11 s
                    synthesized and synthesized to stitched
268bf44             limits follow the freeze                   event goal 960 cycles, top layer
                                                               TopMetal2 for the bond pads, die area
                                                               held to the outline
004ef0c             ``trig_i`` timed against core_clk at       not yet through a sign-off run
                    ``clk_i`` instead of fe_clk
a00d973             routing-layer check of the routed DEF      not yet in a recorded run
=================== ========================================== ==========================================

The sign-off state of the present layout is given in the README, with its
run records.
