Floorplan: east stack of the output buffer and list banks
=========================================================

The first floorplan of the real RTL placed the two list banks side by side under
the output buffer, both flush with the east edge, with the merger's channel
between their pin edges and the buffer's. The RTL of the work tree still lacked
the pixel clusterizer, so the netlist sized the core at 1,625.40 um, and the
floorplan stopped:

::

    [ERROR MPL-0041] Couldn't place u_core.u_pixel_bank.u_sram_wrap.g_512x32.u_macro.
    Found overlap with other macros: u_core.g_chip\[2\].u_hitbuf... u_core.g_chip\[3\].u_hitbuf...

Two banks side by side need 2 x 416.64 + 20 = 853.3 um, and the hit-map column
takes 784.5 um of the west side, so the pair fits only in a core of more than
about 1,660 um. That leaves a corridor of under 60 um between the column and
the banks at the planned 1,720 um, where the clusterizers must reach both the
channels and the banks.

The banks now stand one above the other, flush with the east edge, with their
pin edges facing across the merger's channel of 130 um. The output buffer sits
above the pixel bank with its pin edge down, over a channel of 100 um for its
port, its BIST collar and the framer, centred at mid-height by the middle of
the east output pads. The stack is 784.5 um wide and 731.5 um tall, so it fits
any core that holds the hit-map column. Rotating a bank by 90 degrees was not
taken: its Metal4 supply pins would then run along the Metal5 straps instead of
across them.

================================ ======================= =======================
Figure                           Side by side            East stack
================================ ======================= =======================
core side                        1,625.40 um             1,625.40 um
stage reached                    floorplan (failed)      placement
east-west room for the stack     853.3 um needed,        784.5 um needed,
                                 831 um free             831 um free
================================ ======================= =======================

Placement of that netlist then stopped at the check of the functional
constraints, which were still being written.
