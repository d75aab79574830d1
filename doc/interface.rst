Interface
=========

Bensheim-CIC receives one frame from each of eight front-end chips on every
trigger and sends the clusters of each event as 64-bit words on eight DDR
lines. This chapter gives everything that is seen at the pads and through the
SPI and TAP registers. The reference model in ``model/`` implements the same
rules and is the arbiter where a test needs an exact word.

Ports
-----

================ ===== ====== ==============================================
Port             Dir   Side   Function
================ ===== ====== ==============================================
``clk_i``        in    south  core clock, 120 MHz; scan clock in test mode
``rst_ni``       in    east   chip reset, active low
``trig_i``       in    east   trigger, sampled at link edges, which are machine clock rising edges
``link_i[31:0]`` in    west,  front-end links, chip c on bits 4c to 4c+3;
                       north  chips 0 to 3 west, 4 to 7 north
``fe_clk_o``     out   south  40 MHz link clock forwarded to the front ends
``dout_o[7:0]``  out   east   output data, both edges of ``dclk_o``
``dclk_o``       out   east   forwarded output clock
``spi_sclk_i``   in    south  SPI clock, mode 0, up to 10 MHz
``spi_cs_ni``    in    south  SPI chip select, active low
``spi_mosi_i``   in    south  SPI data in
``spi_miso_o``   out   south  SPI data out
``tck_i``        in    south  IEEE 1149.1 test clock, up to 10 MHz
``tms_i``        in    south  test mode select
``tdi_i``        in    south  test data in
``trst_ni``      in    south  test reset, active low
``tdo_o``        out   south  test data out
``scan_en_i``    in    south  scan shift enable
``test_mode_i``  in    south  scan test mode
================ ===== ====== ==============================================

In test mode chain c enters at ``link_i[4c]`` and leaves at ``dout_o[c]``.
``scan_en_i`` and ``test_mode_i`` must be low in functional use.

In test mode ``clk_i`` is the scan clock, at 40 ns or longer. The tester
drives the inputs, ``rst_ni`` included, 2 to 16 ns after a rising edge of
``clk_i`` and strobes ``dout_o`` 16 ns before the next rising edge.
``spi_miso_o`` comes from a register on the falling edge of ``clk_i`` in test
mode too, so it changes after a falling edge and is strobed 16 ns before the
next falling edge.

Clocks and link timing
----------------------

``clk_i`` is three times the 40 MHz machine clock and is supplied with it by
the module's link chip. The link clock is ``clk_i`` divided by three at 50%
duty. It rises with a rising edge of ``clk_i`` and falls with a falling edge,
and it is sent to the front ends on ``fe_clk_o``. A link edge is a rising edge
of the link clock. Link cycles are counted from the first link edge after the
end of reset.

The release of ``rst_ni`` must be synchronous to the machine clock. It must
meet the setup and hold of the ``clk_i`` rising edge that coincides with a
machine clock rising edge. Call that edge R0, the first ``clk_i`` rising edge
that samples ``rst_ni`` high. At the pins, ``rst_ni`` must rise no earlier
than 2 ns after the ``clk_i`` rising edge before R0 and no later than 2 ns
before R0. Its assertion may come at any time. The first link edge after the
reset is R0+3, the next machine clock edge, and every third ``clk_i`` edge
after it is a link edge. So every link edge falls on a machine clock rising edge.
``trig_i`` changes 2 to 13 ns after a machine clock rising edge at the chip's
pins, and ``link_i`` 2 to 13 ns after a rising edge of ``fe_clk_o`` at its pin,
since the front ends run on that clock. Both are sampled at the next link edge,
away from their transitions. The first trigger may come at R0+3.

The divider runs through reset. To take its phase at the release it
lengthens the low phase in progress by 0, 1 or 2 ``clk_i`` periods, and the
high phase is always 12.5 ns, so ``fe_clk_o`` and ``dclk_o`` never carry a
short pulse. In test mode ``fe_clk_o`` and ``dclk_o`` are held low.

Triggers and frames
-------------------

``trig_i`` is sampled at every link edge, and each edge at which it is high
is one trigger. The trigger system sends one-cycle pulses. A trigger at link
edge T gets the next event number, starting from 0 after reset and wrapping
at 65,536.

Every front end answers every trigger with one frame of 2,040 bits. Bit k of
the frame is sent on line k mod 4 of the chip's four lines and sampled at the
link edge S + k div 4, where S is the frame's start, so a frame takes 510 link
cycles. Bits 0 to 119 are the strip row (bit s is strip s). Bit
120 + 120r + c is pixel row r (0 to 15), column c (0 to 119). A front end
queues its frames back to back, so chip c's frame n starts at

    S(n, c) = max(T(n) + d(c), S(n-1, c) + 510)

where d(c) is the chip's ``FE_DELAY`` register (values below 2 act as 2). The
chips sit side by side, so column 119 of chip c adjoins column 0 of chip c+1,
and the eight maps form one map of 16 rows by 960 columns.

Up to 16 triggers can be pending. A trigger is pending from its link edge
until all eight of its frames have been received, that is up to and
including the link edge of the last sample of its last frame. The entry is
freed a few core cycles after that edge, so a trigger system that keeps 16
pending must not trigger at the two link edges that follow it. A trigger that finds 16
pending is refused: it gets no event number, ``ERROR_COUNT`` counts it and
``STATUS.trigger_error`` is set until the next reset. A refused trigger still
moves the start of later frames, because the front ends answer it. The front ends still send
its frame, so the data after a refused trigger are not valid until the next
reset. The trigger system must never trigger during ``rst_ni``.

Event storage and overflow
--------------------------

The frames of one event are stored in one of seven slots, and the slot is
chosen once for the whole event when its earliest frame starts. If a slot is
free then, the event takes it and all eight frames are written to it. If no
slot is free, or a BIST run has been requested and has not ended, the event
takes no slot: all eight frames are received and discarded, and the event is
sent as a header and a trailer with the overflow flag, whose counts and
truncated flag are zero. A slot is freed when
both clusterizers have read the event. An event that has all its frames is
queued for readout. The queue holds 16 events. An event that finds it full is
lost: its slot is freed, ``LOST_COUNT`` counts it, ``STATUS.event_lost`` is
set, and its event number is missing from the output.

Clusters
--------

A strip cluster is a run of adjacent hit strips in the strip row of one
chip. Runs do not continue across a chip edge.

A pixel cluster is a set of hit pixels of the 16 by 960 map that are
connected through their eight neighbours, across chip edges too. The window
order of a pixel is (chip, row pair, column, row), with row pair = row div 2.
A cluster's address is its first pixel in window order.

The pixel clusterizer takes the hit pixels in window order. A pixel with no
hit neighbour earlier in window order starts a new cluster and reserves the
next entry of the 512-entry pixel bank. This holds inside one window step
too, so the sequence of entries does not depend on the window width. For
example, a pixel in row 2p+1 at column x starts a cluster even when the pixel
in row 2p at column x+1 later joins it to an older one. A pixel that touches
several clusters joins them, the one started first keeps its entry, and the
entries of the others are written as empty. A record's pixel count includes
every pixel joined into it. After the last step of row pair p of chip c
(with or without hits) every open cluster, including one started in an
earlier chip, is closed and its record written, unless

* p < 7 and it has a pixel in row 2p+1 of chip c, or
* c < 7 and it has a pixel in column 119 of chip c, or
* c > 0, p < 7 and it has a pixel in column 119 of chip c-1 (in any row).

All clusters are closed after the last row pair of chip 7. The merger sends
an entry once it and every entry before it are closed, and frees it. The
time from a record's close to its word is free; only the rates of the
specification are promised. Because entries are freed while an event is labelled, an event can have more than
512 pixel records.

When the clusterizer must start a cluster while all 512 entries are in use,
it waits if the oldest entry is closed, because the merger will free it. If
the oldest entry is still open, the new cluster is dropped: it gets no entry,
``DROPPED_COUNT`` counts it, and the event's trailer is flagged truncated.
Entries closed at earlier row pairs and entries emptied by earlier pixels
count as closed at that point, and entries of earlier events never cause a
drop. A dropped cluster that later meets a cluster started after it takes
that cluster's pixels with it (the later entry is written as empty), and a
dropped cluster that meets an earlier one is absorbed by it. The dropped
count counts every refused start, including clusters absorbed later. The
records of an event therefore do not depend on how full the output buffer
is.

The bank decision is taken once for each window step of W columns (8 as
built), before the step's own merges are written. An entry that a merge
empties in a step therefore still counts as open for the starts of that step,
and a start can be dropped although an earlier pixel of its step emptied the
oldest entry.

The clusterizer has 95 cluster labels, four of which are held ready for the
column pairs of the next step. Every open cluster holds a label, dropped ones
too, and so does a finished cluster whose record waits for the end of its row
pair. When a step has an occupied column pair without a ready label and no
label is free, the records of every finished cluster are written at once,
before the step's starts. A cluster with a pixel in column 119 of the chip
before is written at the end of the row pair in any case. Such an early
record cannot free a full bank, because a cluster begun in the same chip has
at most 480 starts after it.

Strip records go to the 512-entry strip bank, which cannot be filled by one
event (at most 480 runs). The strip clusterizer waits while earlier events
fill the bank.

Output words
------------

Each event is sent as a header word, its strip records in chip and strip
order, its pixel records in entry order (which is chip and address order),
and a trailer word. Records are packed two to a word, the first in bits
63:32. The strip records and the pixel records are packed separately, and an
odd count ends with an all-zero half. Between events the framer sends idle
words (all zero).

===================== ========== ===========================================
Word                  Bits       Field
===================== ========== ===========================================
header                63:62      ``11``
                      61:60      ``00``
                      59:44      event number
                      43:0       zero
trailer               63:62      ``11``
                      61:60      ``01``
                      59:44      event number
                      43         overflow: the event took no slot
                      42         truncated: pixel clusters were dropped
                      41:32      strip records sent
                      31:20      pixel records sent
                      19:8       pixel clusters dropped (saturates at 4,095)
                      7:0        zero
===================== ========== ===========================================

===================== ========== ===========================================
Record (32 bits)      Bits       Field
===================== ========== ===========================================
strip                 31:30      ``01``
                      29:27      chip
                      26:20      first strip (0 to 119)
                      19:13      run length (1 to 120)
                      12:0       zero
pixel                 31:30      ``10``
                      29:27      chip of the first pixel
                      26:23      row of the first pixel
                      22:16      column of the first pixel
                      15:8       zero
                      7:0        pixel count, saturating at 255
===================== ========== ===========================================

A word is sent in eight bit times of 12.5 ns each, four link cycles in all.
In bit time j (0 to 7) line l carries word bit 63 - 8j - (7 - l), so bits
63:56 go first, bit 63 on line 7. Bit time 0 of every word starts at a link
edge. ``dout_o`` changes at both edges of the link clock, and ``dclk_o`` is
the link clock delayed by one ``clk_i`` period, so each ``dclk_o`` edge lies
8.33 ns after a data change and 4.17 ns before the next one. Words go out
in slots of four link cycles that follow each other without gaps, the first
starting at the fourth link edge after the reset. A slot with no word ready
carries an idle word, between events and inside one alike. Every other word
has bit 63 or 62 set, so the receiver finds the word boundary at the first
nonzero bit time after an idle word. During ``rst_ni`` ``dout_o`` is low and
``dclk_o`` keeps running with the link clock.

SPI registers
-------------

The SPI slave works in mode 0. A frame is 32 bits, most significant first,
while ``spi_cs_ni`` is low: an address byte (bit 7 set for a read, bits 6:0
the register address), a turnaround byte that is ignored, and 16 data bits.
A write takes effect after the 32nd rising edge of ``spi_sclk_i``. A read
returns on ``spi_miso_o`` the register value taken after the address byte.
``spi_miso_o`` changes on falling edges and is low outside the data bits.
It goes low when ``spi_cs_ni`` rises. A frame that ends early is discarded, and bits after the 32nd are ignored.
Writes to read-only registers and accesses to unlisted addresses are ignored,
and such reads return zero. After ``rst_ni`` the slave ignores ``spi_sclk_i``
until it has seen ``spi_cs_ni`` high. A frame whose chip select falls before
R0 is therefore ignored, and a frame whose chip select falls after R0 is
taken, also with the shortest chip-select setup that the 40 ns budget leaves
(10 ns before the first rising edge). A frame that starts at R0 itself is
taken whole or ignored, never in part.

======= ================== ==== ======= =====================================
Address Register           Type Reset   Content
======= ================== ==== ======= =====================================
0x00    ``ID``             R    0xC1C0  identification
0x01    ``SCRATCH``        RW   0x0000  free for the host
0x02    ``STATUS``         R    0x0000  bit 0 trigger_error, bit 1 event_lost
                                        (both sticky), bit 2 bist_busy,
                                        bit 3 bist_done, bit 4 bist_fail
0x03    ``TRIGGER_COUNT``  R    0x0000  triggers accepted, wraps
0x04    ``OVERFLOW_COUNT`` R    0x0000  events sent as overflow
0x05    ``TRUNC_COUNT``    R    0x0000  events sent truncated
0x06    ``DROPPED_COUNT``  R    0x0000  pixel clusters dropped
0x07    ``ERROR_COUNT``    R    0x0000  triggers refused
0x08    ``LOST_COUNT``     R    0x0000  events lost with the queue full
0x10-17 ``FE_DELAY0-7``    RW   0x0008  d(c), bits 7:0; bits 15:8 read
                                        as zero
======= ================== ==== ======= =====================================

Counters 0x04 to 0x08 saturate at 0xFFFF. A write and a count in the same
cycle never meet, because every writable register is written only by SPI.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``. TMS and TDI are sampled on the rising edge of ``tck_i``, and TDO
changes on the falling edge. The host samples TDO on the next falling edge,
one full TCK period after it changes. ``trst_ni`` resets the TAP and the
boundary-scan register alone and never disturbs readout.

============= ======================== ====== ================================
Code          Instruction              Length Data register
============= ======================== ====== ================================
0000          ``EXTEST``               51     boundary scan, outputs driven
0001          ``SAMPLE/PRELOAD``       51     boundary scan
1000          ``BIST_START``           1      a 1 at Update-DR requests a run
1001          ``BIST_STATUS``          3      bit 0 busy, 1 done, 2 fail
1010          ``BIST_SELECT``          4      macro whose result is read
1011          ``BIST_RESULT``          78     result of the selected macro
other         ``BYPASS``               1
============= ======================== ====== ================================

The boundary-scan register has one cell for each signal pad except the five
of the TAP. Cell 0 follows TDI and cell 50 (``spi_miso_o``) is nearest TDO.
The pad list (``flow/pad_list.tsv``) gives each pad's cell. Input cells only
capture. The chip has no IDCODE register, so the instruction register resets
to ``BYPASS``. ``tdo_o`` is low outside Shift-IR and Shift-DR, and
``EXTEST`` ends in Test-Logic-Reset.

BIST
----

A BIST request is a level in the TCK domain that is set by ``BIST_START``
and cleared when the core acknowledges it, so a TAP reset cannot start a run.
The core starts a run on the request's rising edge only. From the request to
the end of the run every new event takes no slot and is sent as overflow.
Triggers, frame timing and event numbers keep running. When the slots, banks
and output buffer are empty and the framer is idle, all functional and BIST
enables are held low for two cycles, ``A_BIST_EN`` rises on all 11 macros,
and two March C- sequencers run: one over the nine 256-word macros and one
over the two 512-word macros. ``A_BIST_EN`` falls two cycles after both have
finished, the slot ring, bank pointers and output buffer pointers are
cleared, and readout resumes with the queued overflow events. A run takes
under 6,000 cycles of ``clk_i`` from the rise of ``A_BIST_EN`` to done.
Every capture of ``BIST_STATUS`` reads one of 000 (no run since the reset),
001 (a run in progress), 010 (the last run passed) and 110 (it failed).

March C- is ⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), elements 0 to
5, with operation 0 the first of an element. Each macro keeps its first
failure.

=========== =========== =====================================================
Result bits Field       Content
=========== =========== =====================================================
77          fail        a read differed
76:68       address     first failing address
67:65       element     March element of that read
64          operation   operation within the element
63:0        bits        failing bits of that read (a 32-bit macro uses 31:0)
=========== =========== =====================================================

================ ==============================================
``BIST_SELECT``  Macro
================ ==============================================
0 to 7           hit-map buffer of chip 0 to 7
8                output buffer
9                strip bank
10               pixel bank
================ ==============================================

Resets
------

================ ===================================== ==========================
Reset            Clears                                Minimum length
================ ===================================== ==========================
``rst_ni``       core, link and SPI logic, registers,  8,925 link cycles
                 counters and all queued events        (223.2 us)
``trst_ni``      TAP and boundary-scan register        one TCK period
================ ===================================== ==========================

``rst_ni`` is asserted asynchronously and released through a synchronizer in
each clock domain. Its minimum length covers the front ends' queue: 17 frames
(8,670 link cycles) and the largest delay of 255, with ``trig_i`` low
throughout, so that no frame of a trigger before the reset arrives after it. When fewer
frames are queued, a reset that lasts until the last of them has ended and
the largest delay has passed, and at least 40 link cycles, is enough.
No port accepts a transfer while the logic behind it is in reset: triggers
during reset are ignored, SPI frames are ignored until ``spi_cs_ni`` has been
high after the reset, and the framer sends idle words. The first trigger may
come at the first link edge after the release.

Where requests meet
-------------------

=================================== ========================================
Case                                Outcome
=================================== ========================================
buffer write and clusterizer read   the write goes first, the read waits a
in one cycle                        cycle
pixel and strip reads of one buffer the pixel read goes first
clusterizer write and merger read   the write goes first
of a bank
trigger with 16 pending             refused and counted, sticky error
frame start with no free slot       event sent as overflow
event with the queue full           event lost and counted
pixel bank full, oldest closed      clusterizer waits
pixel bank full, oldest open        cluster dropped and counted
BIST request during traffic         new events overflow until the run ends
``rst_ni`` during a BIST request or the request or run is cancelled, and
run                                 ``BIST_STATUS`` reads 000 after the reset
TAP reset after the Update-DR of    the run takes place (``trst_ni`` within
``BIST_START``                      one ``clk_i`` period of that TCK edge
                                    may cancel it)
``BIST_START`` while a run is       ignored
requested or in progress
SPI access during reset             ignored
SPI write and counter update        cannot meet (counters are read-only)
=================================== ========================================
