Scan chains
===========

The stitch stage (``flow/scan_stitch.tcl``) joins the 10,691 scan flops of
the placed design into eight chains at commit 9da8b65. The flops are sorted
along a Hilbert curve over the core and cut into eight equal shares, with
each clock domain kept together inside a chain and the link port registers
that a chain's entry pad feeds placed first on that chain.

=========== ============================================================
Figure      Value
=========== ============================================================
chains      8, entering at ``link_i[4c]``, leaving at ``dout_o[c]``
lengths     1,336 to 1,337 flops
latches     21: 8 link to core, 10 around the core's falling-edge flops,
            3 for the SPI clock
ties        the eight scan-out ties of the RTL removed
=========== ============================================================

Every chain starts on the link clock, so each takes a latch to the core
clock. The framer's output registers and the divider's falling-edge flop sit
by their pads on the east and south edges, and a chain that passes them
takes a latch on the way in and one on the way out. Collecting every
falling-edge flop on one chain would have saved eight latches but lengthened
the scan wires to the output registers and cost 0.5 ns more at the outputs,
so they stay on the chain of their place.

The latch's polarity costs one shift cycle for each falling-edge group, so
chains 1 and 3 to 7 shift one cycle fewer than their flop count. The scan
shift simulation must allow for that.

============= ========================= ========================= =================
Mode          Setup WNS / TNS, placed   Setup WNS / TNS, stitched Hold WNS, stitched
============= ========================= ========================= =================
func, bist    -1.886 / -4,026.9         -2.327 / -4,358.9         -0.678
scan_shift    -1.612 / -3.10            -1.611 / -3.10            -0.679
scan_capture  -1.612 / -3.10            -1.611 / -3.10            -0.678
============= ========================= ========================= =================

The functional loss of 0.44 ns is at the framer's falling-edge registers,
whose clock-to-output grows from 0.32 to 0.77 ns with the added scan wire. A
buffer on the scan branch next to each output register, in the repair
stage, is the planned fix. Hold is not repaired yet.

The scan input of a scan flop is timed in functional mode, because the
timer does not follow the scan enable into the cell. A pad feeding a
core-clock flop first failed by 7 to 17 ns, which is why each chain starts
with the port register that its own pad already feeds.

The stitched netlist is proved equal to the RTL with ``scan_en_i`` and
``test_mode_i`` held at 0, and ``make check-floorplan`` traces every chain
in the DEF (count, entry and exit, lengths within 1%, every scan flop on one
chain, a latch at every change of clock or edge, no chain ending on a
synchronizer's first stage). A copy of the DEF with one latch bypassed fails
its lockup item.

``make scan-shift`` then shifts a pattern of 2,738 bits into all eight
chains of the stitched netlist at the 40 ns scan period, with the kit's cell
models and no delays, and checks that each chain returns the bits after its
length less one cycle for each falling-edge group (1,335 to 1,337 cycles). It
passed 25 of 25 checks. Two swapped scan connections, an undriven scan input
and a report one flop short each failed it. A bypassed lockup latch does not
show there, because the models switch with no delay and no skew, so the
latches rest on the DEF check alone.

The first shift run showed that the SPI slave's frame registers and the
reset synchronizers still took ``spi_cs_ni`` and ``rst_ni`` as asynchronous
resets in test mode. Test mode now holds both inactive, and the shift run
keeps ``rst_ni`` low and ``spi_cs_ni`` high to show it.
