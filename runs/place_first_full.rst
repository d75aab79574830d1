Placement: first run of the whole RTL
=====================================

The RTL of the work tree at commit ``feeff88``, with the three modules of the
pixel clusterizer's window, operations and label table added to the file list
by hand, went through synthesis, floorplan, scan flops, power grid and
placement with the committed constraints. The netlist is twice the planned
size. The pixel clusterizer alone takes about 42,000 of its logic cells, since
the RTL without it synthesized to 17,730, so the core came out at 2,014.74 um
instead of about 1,720 um.

=============================== ==================
Figure                          Value
=============================== ==================
cells after synthesis           64,775
logic cells (no pads, macros,   60,259
buffers or ties)
registers                       11,938
scan flops, plain TAP flops     11,771, 167
core side, die side             2,014.74 um, 2,740.50 um
utilization, first placement    55.89%
utilization after placement     59.61%
cells added by placement        1,573 buffers, 720 resized
=============================== ==================

==================== ============ ============ ============ ============
Mode                 Setup WNS    Setup TNS    Hold WNS     Hold TNS
==================== ============ ============ ============ ============
func                 -4.261       -13,212.4    -0.694       -282.3
bist                 -4.261       -13,212.4    -0.694       -282.3
scan_shift           -2.021       -2.0         -0.694       -282.4
scan_capture         -2.021       -2.0         -0.694       -282.3
==================== ============ ============ ============ ============

Times are in ns at the slow corner with ideal clocks and placement wires. The
worst functional paths run inside the pixel clusterizer, from
``u_ops.run_q`` to ``u_table.op_count_q``. In both scan modes the worst path
starts at ``spi_cs_ni`` and ends at ``u_spi_slave.out_q``. Hold is not repaired
at this stage, and the worst hold end is the input of a hit-map buffer macro,
whose clock the tree is to tap early.

The floorplan check passed every item. The equivalence check proved the placed
netlist equal to the RTL in 18 s, and the sign-off command's early run gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed.

========================== ===========
Target                     Run time
========================== ===========
synth                      21.6 s
floorplan, scan, power     1.3 s
place (with four modes)    13.1 s
check-floorplan            2.7 s
equivalence                17.9 s
early                      116.2 s
========================== ===========

Not checked: global routing and congestion, the clock tree, and the scan
chains, which are not stitched yet.
