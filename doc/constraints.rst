Timing constraints
==================

Each timing mode of ``cic`` has one SDC file in ``constraints/``, read from
the project root. The files of a mode set its case analysis and then source
the common parts, so that clocks, case analysis and the board load stand
ahead of every port delay.

==================== ==========================================================
File                 Contents
==================== ==========================================================
``func.sdc``         functional mode
``bist.sdc``         memory test at the core clock
``scan_shift.sdc``   scan shift at 25 MHz
``scan_capture.sdc`` scan capture at 25 MHz
``clocks_func.sdc``  clocks of the functional and BIST modes
``clocks_scan.sdc``  clocks of the scan modes
``common_io.sdc``    margins, board, TAP ports, asynchronous inputs,
                     boundary scan
``io_func.sdc``      link, output and SPI ports, output-line multicycles and
                     crossings of the functional and BIST modes
``io_scan.sdc``      tester budgets and crossings of the scan modes
``scan_paths.sdc``   chain crossings behind the lockup latches in the
                     functional and BIST modes
==================== ==========================================================

Modes
-----

============== ================ ================ ====================
Mode           ``test_mode_i``  ``scan_en_i``    ``A_BIST_EN``
============== ================ ================ ====================
func           0                0                0
bist           0                0                1
scan_shift     1                1                free
scan_capture   1                0                free
============== ================ ================ ====================

``A_BIST_EN`` is held at the output pin of its register in the memory test
controller (``u_core.u_mbist_ctrl.bist_en_q``), found by name in the
netlist. Sign-off reads the layout flat, so every object is a port or a leaf
pin.

Clocks
------

=========== ================================================ ======= =============
Clock       Defined on                                       Period  Edges of
                                                                     core_clk
=========== ================================================ ======= =============
core_clk    ``clk_i``                                        8.333
link_clk    ``u_core.u_clock_reset.u_link_clk_mux.u_cell/X`` 25      1, 4, 7
fe_clk      ``fe_clk_o``                                     25      1, 4, 7
dout_clk    ``dclk_o``                                       25      3, 6, 9
spi_clk     ``spi_sclk_i``                                   100
tck         ``tck_i``                                        100
=========== ================================================ ======= =============

These are the clocks of func and bist. The scan modes have core_clk at 40 ns
on ``clk_i`` and tck, since the test muxes put ``clk_i`` on the link and SPI
domains. The link clock rises with a rising edge of ``clk_i`` and falls with
the falling edge 1.5 periods later. ``dclk_o`` follows one core period later.

link_clk is defined on the output of the link test mux in the clock and reset
unit. Synthesis folds the gate of the divider itself into the logic around it,
so that gate has no stable pin, while the mux is a kept cell. The timer traces
the latency of the clock from ``clk_i`` through the divider registers. fe_clk
and dout_clk are generated on their output ports from core_clk, so their
latency runs through the divider or framer registers, the boundary-scan mux
and the output pad. The two test muxes have their ``clk_i`` arcs disabled in
func and bist, because the timer keeps that arc live under a held select.

Sign-off propagates all clocks. Before the tree is built the timer gives the
forwarded clocks no latency, so the flow's reports show ``dout_o`` about
1.7 ns short until clocks are propagated.

Forwarded clock latency
~~~~~~~~~~~~~~~~~~~~~~~

fe_clk and dout_clk are defined on their output ports, so each carries the
whole path from the ``clk_i`` pin: the clock pad, the tree, the divider or
framer register, the boundary-scan multiplexer and the output pad with its
5 pF load. No latency is set in the SDC. The timer finds it by propagating
the clocks, and the budgets of the link inputs and the output lines count
from the forwarded clock's edge at its pin. The routed chip before the SPI
reset change gave these latencies in func, in ns from the ``clk_i`` pin:

========================================== ======== ========= ========
Clock                                      slow     typical   fast
========================================== ======== ========= ========
fe_clk at ``fe_clk_o``                     9.61     5.87      3.92
dout_clk at ``dclk_o``                     8.06     4.94      3.33
link_clk at the test mux                   4.74     2.94      1.91
link_clk, mean at its registers            5.26     3.33      2.22
core_clk, mean at its registers            2.68     1.73      1.18
========================================== ======== ========= ========

The front ends launch the link lines from ``fe_clk_o`` as they receive it, so
the link budget follows the forwarded latency, and the port registers
capture on link_clk, whose latency is about half as large. Of the 12 ns that
the interface leaves at the pins, the difference, 4.35 ns at the slow
corner, is used before the capturing edge, and the rest is left to the pad
and its wire. For hold the forwarded latency adds margin: 3.92 - 2.22 =
1.70 ns at the fast corner, on top of the 2 ns of the interface.

``dout_o`` and ``dclk_o`` leave through the same kind of register, the same
boundary-scan multiplexer and the same pad, and their budget counts from
``dclk_o`` at its pin. The common part of the latency therefore cancels, and
only the difference between the line's path and the ``dclk_o`` path counts
against the 3.333 ns of setup and 4.167 ns of hold.

Margins and board
-----------------

=================================== ===========================================
Item                                Value
=================================== ===========================================
clock uncertainty                   0.25 ns setup, 0.05 ns hold, every clock
derate                              0.95 early, 1.05 late, cells and nets
load on every output                5 pF
transition at every input           1 ns
=================================== ===========================================

The SRAM macros have slow, typical and fast views, so no macro needs the
larger derate of a typical-only view. The Liberty capacitance limit of the
output pads lies below the 5 pF board load, and sign-off lists their pad pins
so that the load is held to the delay tables of the pads instead.

Port budgets
------------

Every port meets a pad, so sign-off measures each budget at the pin: a delay
counts from the clock's edge at its own port, and for a forwarded clock from
its output pin.

=========================== ============= ================= ========= ========
Ports                       Modes         Clock and edge    Min, max  Chip has
=========================== ============= ================= ========= ========
``rst_ni`` release          func, bist    core_clk rise     2, 6.333  2
``link_i``                  func, bist    fe_clk rise       2, 13     12
``trig_i``                  func, bist    core_clk rise     2, 13     12
                                          at a link edge
``dout_o``                  func, bist    dout_clk both     0, 5      3.333
``spi_cs_ni``,              func, bist    spi_clk fall      0, 40     10
``spi_mosi_i``
``spi_miso_o``              func, bist    spi_clk rise      0, 40     10
``tms_i``, ``tdi_i``        all           tck fall          0, 45     5
``tdo_o``                   all           tck fall          0, 45     55
``rst_ni``, ``trig_i``,     scan          core_clk rise     2, 16     24
``link_i``,
``spi_sclk_i``,
``spi_cs_ni``,
``spi_mosi_i``
``fe_clk_o``, ``dout_o``,   scan          core_clk rise     0, 16     24
``dclk_o``
``spi_miso_o``              scan          core_clk fall     0, 16     24
=========================== ============= ================= ========= ========

The last column is the time left to the chip, in ns, from the launching edge
at its pin to the capturing edge. The link inputs change 2 to 13 ns after the
``fe_clk_o`` edge and are sampled at the next link edge, 25 ns later. The
output lines change at each edge of the link clock and each ``dclk_o`` edge
comes one core period after a change, so 8.333 - 5 = 3.333 ns are left for
skew between a line and ``dclk_o``, and the next change comes
12.5 - 8.333 = 4.167 ns after the edge, which is the hold. SPI data change on
the falling edge of ``spi_sclk_i`` and are sampled on the rising edge,
50 ns later, in both directions. TMS and TDI change on the falling edge of TCK
and are sampled on the rising edge. TDO changes on the falling edge and is
sampled one full period later, as the interface chapter states under "Test
access port". The tester drives inputs 2 to 16 ns after the rising edge of
the 40 ns scan clock and strobes outputs 16 ns before the next one.
``spi_miso_o`` changes on the falling edge in test mode as well and is
strobed 16 ns before the next falling edge.

``trst_ni`` is asynchronous and has no input delay. The forwarded clock ports
have no output delay in func and bist, because they are the references of
the link and output budgets (see Forwarded clock latency).
``scan_en_i`` and ``test_mode_i`` are held in every mode.

Release of the chip reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The release of ``rst_ni`` sets the phase of the link clock, of ``fe_clk_o``
and of the trigger multicycle. The interface has it reach the pin 2 ns after
the ``clk_i`` edge before R0 at the earliest and 2 ns before R0 at the
latest ("Clocks and link timing"), and the release sample of the clock and
reset unit must take it at R0. In func and bist that window is the input
budget of ``rst_ni`` against core_clk, 2 ns minimum and 6.333 ns maximum,
with setup and hold timed at every corner. The same budget gives the reset
synchronizers their recovery check at R0 and their removal check at R0-1.
The budget counts from the ``clk_i`` edge at the pin, and the registers
capture after the tree. The assertion may come at
any time, and the divider aligns only on a rising sample. In the scan modes
``rst_ni`` has the tester budget of the other test inputs, and test mode
holds the synchronizers' resets inactive.

Each stage sees the window as follows.

================ ============== ==================================================
Stage            Clocks         Release of ``rst_ni``
================ ============== ==================================================
synthesis        ideal          the budget, with 1.9 ns of latency set on every
                                clock from ``clk_i`` and none added at the
                                budget's launch (``flow/ideal_clocks.sdc``); hold
                                is not timed
global placement ideal          left out of the placer's slack weights, because
                                its pad net is not yet buffered
placement repair ideal          the budget with the same latency, setup repaired
clock tree on    propagated     the budget against the built tree, setup and hold
                                repaired at both corners
sign-off         propagated     the budget at the slow, typical and fast corners
                                in func and bist
================ ============== ==================================================

The latency figure is the least that the clock tree stage is allowed to
measure: it lies below the 1.93 to 2.35 ns that the stage has measured on this
floorplan, and the stage fails if its own figure is lower, so synthesis and
placement never see a looser setup budget for the release than the tree
gives. Neither stage repairs hold, so the lower figure loosens nothing there.
Without the latency these stages would read the release as one tree latency
too late.

Exceptions
----------

================================ ============= =================================
Exception                        Modes         Reason
================================ ============= =================================
case analysis of the test        all           defines the mode
inputs and ``A_BIST_EN``
``A1`` to ``X`` of both test     func, bist    the select is held at 0, and the
clock muxes disabled                           timer keeps the ``clk_i`` arc
                                               live otherwise
multicycle 3 (setup, start) from func, bist    the line registers launch once
each core_clk edge to the                      in three core periods, see below
opposite dout_clk edge, and 2
(hold, start) from core_clk to
dout_clk
max delay 40 + one core period   func, bist    ``spi_cs_ni`` also goes through
from ``spi_cs_ni`` to core_clk                 a synchronizer that releases the
                                               SPI reset
removal check from ``spi_cs_ni`` func, bist    the falling-edge output register
to the falling edge of spi_clk                 of the SPI slave cannot change at
dropped                                        the edge where its reset ends,
                                               see below
multicycle 3 (setup, start) and  func, bist    ``trig_i`` is launched only at
2 (hold, start) from ``trig_i``                machine clock edges, which are
to link_clk                                    link edges, see below
max delay of one capturing       all           SPI writes and reads and the
period between core_clk or                     BIST request and results cross
link_clk and spi_clk or tck, and               by a synchronized toggle or level
from spi_clk to tck, hold cut                  with the data held
max delay 100 ns from            all           asynchronous, resets only the
``trst_ni``, hold cut                          TAP and the boundary-scan
                                               register
max delay 100 ns from the        all           capture-DR samples the pads
sampled pads to tck, hold cut                  whatever their own clocks do
max delay 100 ns from tck to the all           under EXTEST other devices
driven pads, hold cut                          capture the pads 2.5 TCK periods
                                               after the update at the earliest
max delay of one core period     func, bist    the latches drive only scan data
from the lockup latches, hold                  pins, and ``scan_en_i`` is held
cut                                            at 0, so these crossings carry
                                               nothing; the scan modes time
                                               them in full
================================ ============= =================================

The crossing bounds are one period of the capturing clock: 8.333 ns into the
core and link domains in func and bist, 40 ns in the scan modes, and 100 ns
into the SPI and TAP domains. No crossing is cut by a full false path or a
clock group.

Proof of the output-line multicycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the clock and reset unit ``rise_q`` is set only in a cycle in which both
``rise_q`` and ``middle_q`` are low, and ``middle_q`` is set after every cycle
with ``rise_q`` high, so two cycles with ``rise_q`` low follow each cycle with
it high. ``align`` only holds it low for longer. ``link_tick_o`` is ``rise_q``
and marks the core cycle that starts at a link edge.

The framer loads each rising-edge line register (``rise_q``) only when
``tick_d2_q``, the tick delayed by two cycles, is high, which is at the rising
edge that ends the third core cycle of a link period, the next link edge. It
loads each falling-edge line register (``fall_q``) only when ``tick_d1_q`` is
high, which is at the falling edge 12.5 ns after a link edge. A line is the
XOR of the two, so every change of a line is a launch of one of them, and
each register launches at most once in three core periods, always at the same
point of the link period. The timer, which knows nothing of the enables, also
takes launches at the other two edges of the same kind.

``dclk_o`` rises one core period after a link edge and falls one core period
after the middle of the link period. The rising-edge register is therefore
sampled by the rising ``dclk_o`` edge 8.333 ns after its launch and by the
falling edge 20.83 ns after it, and its next launch comes 4.167 ns after that
falling edge. The falling-edge register is sampled by the falling edge
8.333 ns after its launch and by the next rising edge 20.83 ns after it, and
its next launch comes 4.167 ns after that rising edge. The setup multicycle
of 3 on the launching clock moves each check against the opposite
``dclk_o`` edge back to the real launch, and the hold multicycle of 2 moves
every hold check to the next real launch. The remaining checks are the
default setup against the ``dclk_o`` edge of the same kind (8.333 ns) and the
4.167 ns hold against the opposite edge, which are the budgets above.

Proof of the trigger multicycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger system changes ``trig_i`` 2 to 13 ns after a rising edge of the
machine clock, which reaches the chip edge-aligned with ``clk_i`` at its pin.
The machine clock's rising edges are every third ``clk_i`` rising edge, and
the interface fixes their phase by the release of ``rst_ni``: R0 is one of
them, and the link clock rises first at R0+3 and then at every third
``clk_i`` rising edge. Every launch of ``trig_i`` therefore counts from a
``clk_i`` edge at which link_clk also rises, and the trigger register in the
event controller, clocked by link_clk, samples it at the next link edge,
25 ns after the launching edge.

In the timer, link_clk is generated from core_clk with its rising edge at
core_clk's edge 1, so the two clocks' rising edges coincide at time 0, as at
R0+3. Without an exception the timer takes launches at all three core_clk
edges of a link period, and the closest pair, a launch one core period
before a link edge, leaves 8.333 ns. The setup multicycle of 3 on the
launching clock moves that check back to the launch at the link edge before,
25 ns ahead of the capture. The hold multicycle of 2 on the launching clock
moves the hold check to the launch at the capturing edge itself, which is the
next change of ``trig_i``. The remaining checks are 25 - 13 = 12 ns of setup
and 2 ns of hold against the link edge, both counted from the ``clk_i``
edge at its pin and including the latency of link_clk.

The testbench drives ``trig_i`` from its own machine clock at the two ends of
the window, 2 ns and 13 ns after the edge, besides random delays inside it.

Proof of the chip-select removal exception
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``spi_cs_ni`` is high the SPI slave holds its bit count and its
falling-edge output register ``out_q`` at zero. The output register loads the
read value only when the count is 16 and otherwise shifts in zeros. The count
advances on rising edges, so at the first falling edge after the chip select
falls it is below 16, and ``out_q`` loads zero, its reset value. Whether that
edge sees the reset still asserted or already released, the register keeps
the same value, so the removal check against it has no effect and is
dropped. The recovery check, 60 ns ahead of the next falling edge, stays.

Proof of the lockup-latch exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stitch connects the output of each lockup latch to the scan data
input (``SCD``) of one scan flop and to nothing else. In a scan flop the scan
enable selects between ``D`` and ``SCD``, and in the functional and BIST modes
``scan_en_i`` is held at 0 by case analysis, so the state of every flop comes
from ``D``. No value that passes a lockup latch can then reach a register, and
a late or early change at its output changes no state. The bound of one core
period keeps the paths timed, as the crossing checks ask, and the hold check
is cut. In the scan modes the same paths carry the shift data and are timed
in full.

Checks
------

The four modes were read in OpenSTA and in the early run of the sign-off
command (``signoff run --early``) on a synthesized netlist of the RTL, in
which the pixel clusterizer was still empty and stood in by a small model of
its ports, and before scan insertion. The early run passed its checks of the
SDC, of unconstrained paths and crossings, and of the exceptions' reasons and
coverage. Slack, clock trees, pad electrical limits and the pin budgets
against a built tree need a placed and routed layout and were not run.

On the routed chip before the SPI reset change, the sign-off command's sdc,
constrained and exceptions checks pass in all four modes with the present
files (``runs/signoff_logic.rst``), with an input budget on ``rst_ni`` that
was later replaced by a one-period bound and is now the release window above.
