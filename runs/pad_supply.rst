Power grid: supply pads joined to the core ring
===============================================

Each of the twelve core supply pads carries its rail's pin in a band across
the pad, and the core ring lies 16.88 um beyond the pads. The power stage
asked pdngen to join the ring to the pads (``add_pdn_ring -connect_to_pads``),
and the drop analysis was fed on the ring beside each pad. The new pad check,
run on the database of that power stage, finds three of the twelve pads
joined:

::

    pad          rail side   joined  shorted reached
    u_pad_vdd_0  VDD  south  no      no      0 wires
    ...
    u_pad_vss_0  VSS  south  no      no      0 wires
    u_pad_vss_1  VSS  east   yes     no      132 wires on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    u_pad_vss_2  VSS  north  no      no      0 wires
    u_pad_vss_3  VSS  north  no      no      0 wires
    u_pad_vss_4  VSS  west   yes     no      138 wires on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    u_pad_vss_5  VSS  west   yes     no      120 wires on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2

pdngen had drawn a TopMetal2 strap of 13.33 um from each VSS pad on the east
and west sides across the VDD ring to the VSS ring, and nothing for the other
nine pads. Why it left those out was not traced.

Fix
---

The power stage no longer asks pdngen for the pad connection. After pdngen it
draws one strap from each supply pad's pin to its own ring, as special wires
of VDD or VSS, on the top metal on which it crosses nothing of the other rail,
with TopVia2 arrays only where it meets its own ring or leaves the pin of the
other layer. Pads, pins, rings and stripes are found in the database. Each
strap takes the widest stretch of its pin that lies 5 um clear of every other
supply shape on its layer, up to 30 um, and is sized for the whole rail at
1.25 times 100 mW at 1.2 V (104 mA), which needs 6.93 um of TopMetal1, 6.50 um
of TopMetal2 or 13 cuts by the technology LEF. ``flow/README.rst`` gives the
layers of each side.

============ ====== ========= ========= ====== ========= ==========
Pads         Side   Layer     Width um  Vias   Cuts      Needed
============ ====== ========= ========= ====== ========= ==========
VDD 0, 2, 3  S, N   TopMetal2 30.00     none
VDD 1, 4, 5  E, W   TopMetal2 25.60     ring   65        13
VSS 0, 2, 3  S, N   TopMetal1 25.60     ring   65        13
VSS 1, 4, 5  E, W   TopMetal2 25.60     pin,   117, 65   13
                                        ring
============ ====== ========= ========= ====== ========= ==========

The first routing of these straps left two spacing faults between VDD and
VSS in ``route_drc.rpt``, on TopMetal2 at (336.88, 1470.00) to (358.88,
1471.58) and on TopMetal1 at (1470.00, 2396.74) to (1471.58, 2418.74). The
straps of ``u_pad_vss_4`` and ``u_pad_vss_2`` ended on their pad's edge,
1.58 um from the next VDD stripe, because the shapes beside the pad were not
looked at. They are now looked at up to 5 um beyond the pad, and both straps
moved to the other side of their pad's VSS stripe.

Check
-----

``flow/pad_supply.tcl`` walks from each supply pad's pin through its rail's
special wires between the pad and the core. make runs it after the power
stage, before placement, and ``make check-floorplan`` needs it, so CI runs it
too. With the old ``power.tcl`` restored, ``make power`` stops on the nine pads
above. It also failed on a copy of the new database with one VSS bar
drawn on TopMetal2 across the VDD ring (``u_pad_vss_0 has a VSS wire on
VDD``), and on a copy of the pad list that names ``u_pad_vdd_9`` for
``u_pad_vdd_3``. On the new database it passes with every pad joined and none
shorted.

Results
-------

Routing is the same as with the old power grid: 7,681,660 um of signal wire,
838,033 vias, no router violation and an empty ``route_drc.rpt``, and the same
slack in every mode and corner. The drop was computed by the sign-off command
on the final database of the new grid, with the rails fed on the ring beside
the pads as before, and on the pads' pins. The bench of this commit prints no
BIST window, so both runs take the BIST test from 171,437 to 214,385 ns, the
quiet stretch of 5,154 cycles in which the bench reports that BIST ran. Its
power is 62.3 mW, against 102.1 mW at commit ef3781e in the window in which
all 11 macros run (``runs/layout_checks.rst``).

============================ ============= ============= ================
Figure                       Old grid      New grid,     New grid,
                                           fed on ring   fed on pads
============================ ============= ============= ================
pads joined to their ring    3 of 12       12 of 12      12 of 12
router violations            0             0             0
drop on VDD                  not run       0.344%        0.365% (4.37 mV)
drop on VSS                  not run       0.457%        0.491% (5.89 mV)
============================ ============= ============= ================

The sign-off command's DRC (main and extra rules, 79 minutes at four threads)
ran on the GDS of the new grid. It finds no width, spacing, enclosure or via
fault on any layer, the TopMetal layers and TopVia2 included. It fails on the
global density of Metal2, Metal4, Metal5 and TopMetal2 and on the coverage of
Metal2 to Metal5 in 800 um windows, since the GDS holds no metal fill yet.

Feeding at the pads adds 0.24 mV on VDD and 0.41 mV on VSS. The analysis
feeds a rail on wires only, so the east and west VSS pads are fed on their
strap over the pin, and the via between pin and strap is left out. The
analysis's segment currents, summed where they cross each pad's inner edge,
are 6.5 to 10.6 mA for the VDD pads and 5.0 to 11.1 mA for the VSS pads, 47.0 mA on each rail without
the pads' own power, so the heaviest strap carries 24% of its rail.

Not checked
-----------

LVS was not run on a GDS with the straps. The drop at the
sign-off workload's window waits for a bench that prints it, and the drop of
the old grid was not computed. The current density in the ring itself was
not checked.
