Integration notes
=================

This page is for the module integrator. It lists what the chip needs from the
board and the link chip, and what the hand-off views contain.

Board and link chip
-------------------

* ``clk_i`` is three times the 40 MHz machine clock, from the link chip, with
  its rising edges aligned to the machine clock's.
* The release of ``rst_ni`` must meet setup and hold at the ``clk_i`` edge
  that coincides with a machine clock edge. Its minimum length is 8,925 link
  cycles (223.2 us) with ``trig_i`` low throughout, so that every frame the
  front ends had queued has been sent before the reset ends.
* The trigger system must keep at most 16 triggers pending and must not
  trigger during ``rst_ni``.
* ``fe_clk_o`` is the front ends' 40 MHz clock. The front ends change
  ``link_i`` and the trigger system changes ``trig_i`` 2 to 13 ns after a
  machine clock edge.
* Each output drives a 5 pF board load. The receiver samples ``dout_o`` at
  both edges of ``dclk_o`` and has 3.33 ns of setup and 4.17 ns of hold
  before the trace mismatch between data and clock.
* ``scan_en_i`` and ``test_mode_i`` are tied low on the module.
* The TAP host samples ``tdo_o`` on the falling edge of ``tck_i``, one full
  period after it changes.

Pads
----

The 80 pads are listed by side and position in ``flow/pad_list.tsv``: 56
signal pads, six VDD, six VSS, six IOVDD and six IOVSS pads, twenty on each
side. The link inputs of chips 0 to 3 are on the west side and those of chips
4 to 7 on the north side. The outputs and the forwarded output clock are on
the east side, between I/O supply pads. SPI, TAP, test and clock pads are on
the south side. Outputs use ``sg13g2_IOPadOut16mA`` and inputs
``sg13g2_IOPadIn``.

Hand-off views
--------------

The flow builds the views below so far. The GDS, the LEF abstract, the
Liberty timing views and the extracted parasitics need the routed layout and
are not built yet.

======================================= ========================================
View                                    Content
======================================= ========================================
``build/stitch/cic_chip.v``             placed netlist with scan chains
``build/stitch/cic_chip.def``           placed layout with scan chains
``constraints/*.sdc``                   constraints of the four modes
``flow/pad_list.tsv``                   pads by side and position
======================================= ========================================

The constraints are described in ``doc/constraints.rst``. Scan chain c enters
at ``link_i[4c]`` and leaves at ``dout_o[c]`` with ``test_mode_i`` high.
