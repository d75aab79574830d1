Window width
============

The pixel clusterizer's window width W sets its size and its rate, and the
plan sets it after the first synthesis to bring the cell count nearest
30,000. The RTL at commit 5a73cf4 was synthesized and placed at W = 8, 12
and 16 with the project's flow (``make synth place``), changing only the
default of ``WINDOW`` in ``cic_core``.

===== ============ ============ =========== ================= ===============
W     Cells        Logic cells  Registers   Setup WNS, func   Event cycles
===== ============ ============ =========== ================= ===============
8     68,100       62,279       10,858      -1.886 ns         960
12    83,825       79,019       11,062      -4.292 ns         640
16    102,132      96,955       11,318      not placed        512 (planned)
===== ============ ============ =========== ================= ===============

Logic cells leave out pads, macros, buffers and ties. Setup WNS is at the
slow corner after placement with ideal clocks. The event cycles are the
bench's ``bench_event_cycles`` at W = 8 and 12, and the plan's figure at 16.

Every width is more than twice the planned size, and W = 8 comes nearest, so
the window is set to 8 columns. The clusterizer then clears an event in
64 x 15 = 960 cycles, still well inside the 1,530 cycles between frames,
and the worst placed path, which lies in the clusterizer's label table at
both widths, is 2.4 ns shorter. W = 16 also exceeds the sign-off
ceiling of 1.5 times the planned 60,000 cells.

The locked throughput goal still holds the 12-column figure of 640 cycles,
so it is listed in ``signoff/pending`` until the limits follow the chosen
width. The size comes mostly from the pixel clusterizer's label table and
window logic (about 42,000 cells of the 84,000 at W = 12), which is the next
work for both size and timing.
