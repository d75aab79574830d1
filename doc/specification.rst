Bensheim-CIC specification
==========================

Bensheim-CIC is the readout concentrator of a pixel-strip tracker module. It
serves eight front-end chips. On every trigger each front end sends a frame
with one 120-bit strip row and a 16 by 120 pixel hit map on four lines at
40 Mb/s. The chip stores the frames, finds strip and pixel clusters, sorts the
cluster records of each event and sends them on eight DDR lines at 80 Mb/s
with a forwarded clock. It is built flat in IHP SG13G2 as one level, ``cic``,
with the top module ``cic_chip`` (pads and boundary scan) around ``cic_core``.

What is seen at the pads and registers is specified in the interface chapter
(``doc/interface.rst``), and the handshakes between units in the
microarchitecture chapter (``doc/microarchitecture.rst``). This chapter gives
the plan: units, rates, memories, clocks, floorplan, power and test, with the
sizes and margins derived.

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

Rates
~~~~~

A frame is 2,040 bits on four lines, 510 link cycles or 1,530 core cycles.
The pixel clusterizer steps its window once per core cycle across
ceil(120/W) positions of each of the 8 row pairs of each of the 8 chips, so
an event takes 64 x ceil(120/W) cycles: 960 at W = 8, 640 at W = 12 and 512
at W = 16. This is the goal held by the figure ``bench_event_cycles``. At
the chosen W = 8 the clusterizer has 570 cycles of headroom against the frame
rate.
The strip clusterizer reads 16 words and writes at most 480 records per event
and keeps ahead of it.

The output carries one 64-bit word every 12 core cycles. A full-hit event is
one pixel cluster and eight strip runs, seven words in all. An event of 600
records takes 302 words, or 3,624 cycles, which is more than the 1,530
cycles between frames, so such events build a backlog in the seven slots and
the overflow rule of the interface chapter applies.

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

Seven slots of 34 words use 238 of the 256 words of each hit-map buffer.
The macros' clock-to-output at the slow corner is 5.22 ns (256x64) and
6.45 ns (512x32), so the read data are registered at the pin edge and
nothing else is on that path. The macros' input hold reaches 0.85 ns at the
slow corner. Their clock pins are tapped from the tree about 0.6 ns ahead of
the interface registers, which meets the hold without delay cells and gives
the read path the same time back. ``A_DLY`` is tied high.

Clocks
------

=========== ============== ======= ============================================
Clock       Source         Period  Domain
=========== ============== ======= ============================================
core_clk    ``clk_i``      8.333   everything not listed below, all macros
link_clk    core_clk / 3   25      link and trigger port registers
fe_clk      ``fe_clk_o``   25      reference of the link input budgets
dout_clk    ``dclk_o``     25      reference of the DDR output budget
spi_clk     ``spi_sclk_i`` 100     SPI shift logic, asynchronous
tck         ``tck_i``      100     TAP and boundary scan, asynchronous
=========== ============== ======= ============================================

The link and forwarded clocks are generated from core_clk, so every transfer
between them is timed. The link port registers are read by core logic in the
core cycle that starts at the link edge, which gives that transfer one full
core period. SPI writes cross by a toggle with held address and data, the
BIST request by a synchronized level, and BIST results and status are read
only after the synchronized done flag.

Port budgets
~~~~~~~~~~~~

The link and trigger inputs change 2 to 13 ns after the machine clock edge,
which is a link edge because the release of ``rst_ni`` is synchronous to the
machine clock. The port register samples at the next link edge, 25 ns later,
so the input path has 12 ns less the pad and clock insertion.

The framer changes ``dout_o`` at both edges of the link clock (every
12.5 ns) and ``dclk_o`` one core period later. At the receiver each
``dclk_o`` edge comes 8.33 ns after a data change and 4.17 ns before the
next, so with the 5 ns output budget the receiver keeps 3.33 ns of setup and
4.17 ns of hold before path mismatch. Data and clock leave through the same
kind of register and pad.

SPI keeps 40 ns of each 100 ns period at the chip, and the TAP 45 ns. TMS and
TDI change on the falling edge of TCK and are sampled on the rising edge.
TDO changes on the falling edge and is sampled by the host one full period
later, because half a period (5 ns after the TCK pad's 1.1 ns and the output
pad's 3.1 ns) leaves no margin.

Floorplan
---------

The core is square and sized at RTL freeze from the synthesized netlist at
56% utilization:

    side = sqrt((macro area + cell area) / 0.56)

with a macro area of 9 x 93,180.5 + 2 x 79,720.9 = 998,067 um2. With 30,000
cells of about 22 um2 after scan the side is about 1,720 um. The pad ring
lies 140 um inside the die edge (seal ring and bond pads), is 180 um deep, and
40 um separate it from the core for the core ring and the pad connections,
which is 360 um on each side. The 360 um is rounded up to 362.88 um, the
first point on both the site and the row grid, so the die side is the core
side plus 725.76 um.

The RTL is frozen with W = 8. Its netlist has 72,109 cells (62,783 logic
cells and 11,105 registers), more than twice the planned size, and needs a
side of 2,027.35 um. The core is therefore 2,029.86 um square (537 rows of
3.78 um), filled to 55.86% at the first placement, and the die is
2,755.62 um square. The layout settings hold this outline from the freeze on.
Twenty 80 um pads take 1,600 um of the 1,800 um of each side.

Data flow from west and north to east. The eight hit-map buffers form one
column against the west core edge, unrotated, as four pairs that face each
other across a channel of about 130 um. The channel holds the two receivers,
the two buffer ports and the two BIST collars, about 590 flip-flops and their
logic, about 52,000 um2 in 102,000 um2. The column is
4 x (2 x 118.78 + 130) + 3 x 20 = 1,530 um tall and sits against the north
core edge. Chips 0 to 3 take the two lower pairs, nearest the west link pads,
and chips 4 to 7 the two upper pairs, nearest the north link pads. The
clusterizers sit east of the column where the channels open. The list banks
stand one above the other against the east edge, their pin edges facing
across the merger's 130 um channel, and the output buffer stands above them
against the east edge with its pin edge down, over a 100 um channel for its
port, collar and framer at mid-height by the output pads. Clock and reset logic, SPI, TAP, BIST sequencers and scan
control sit along the south edge by their pads.

The macros block Metal1 to Metal4. Signals that cross a macro use Metal5,
whose power straps over the macros leave at least half of its tracks free.
Signals use Metal1 to Metal5. The core ring and grid use Metal5, TopMetal1
and TopMetal2.

Power
-----

Six VDD and six VSS pads feed a core ring on TopMetal1 and TopMetal2. Stripes
run on TopMetal1 (vertical) and TopMetal2 (horizontal) over the whole core,
the cell rows take Metal1 rails, and Metal5 stripes cross each macro's
Metal4 supply pins. The static drop must stay within 2% per rail at 1.25
times the heavier of two workloads, which is 1.6% (19.2 mV of 1.2 V) at that
workload's own power.

BIST on all 11 macros is expected to be the heavier workload. March C- is
half reads and half writes, so a 256x64 macro draws (63.4 + 49.6) / 2 =
56.5 pJ a cycle and a 512x32 macro (42.3 + 36.0) / 2 = 39.2 pJ, at the
typical corner. At 120 MHz the nine and two macros take 61.0 and 9.4 mW,
about 70 mW before the logic. Sustained readout of full hit maps is measured
as well, and the heavier of the two drives the sign-off power run. These are
estimates from the Liberty energies until the power run replaces them.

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
512-word test takes 10 x 512 = 5,120 cycles plus the pipeline and the idle
cycles around ``A_BIST_EN``, under the 6,000-cycle limit. Each collar keeps
the first failing address, March element, operation and failing bits.

Window width
------------

W sets the pixel clusterizer's size and rate. It was planned at 12 and may
be set within 8 to 16, preferring a value that divides 120 (8, 10, 12, 15) or
16, to bring the cell count nearest 30,000. Synthesis gave 68,100 cells at
W = 8, 83,825 at 12 and 102,132 at 16, so W is set to 8. An event then takes
64 x 15 = 960 cycles, which leaves 570 cycles against the frame rate. The
counts are recorded in ``runs/window_width.rst``.
