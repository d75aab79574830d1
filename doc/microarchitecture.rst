Microarchitecture
=================

This chapter gives the handshakes between the units of ``cic_core``. Every
signal is on ``core_clk`` and active high unless its name ends in ``_n`` or
``_ni``. A pulse lasts one cycle. "Cycle n" is the cycle that ends at the
n-th rising edge.

Clocks and resets
-----------------

``clock_reset`` makes the link clock, the tick and the domain resets.

* ``link_clk_o`` is ``clk_i`` divided by three, 50% duty, rising with a
  rising edge of ``clk_i``. In test mode it is ``clk_i`` (static mux).
* ``fe_clk_o`` is the divided clock itself, for the pad.
* ``link_tick_o`` is high in the core cycle that starts at a link edge. The
  link-domain port registers change at that edge, so a core register that
  loads them when the tick is high has one full core period.
* ``spi_clk_o`` is ``spi_sclk_i``, or ``clk_i`` in test mode.
* ``core_rst_no``, ``link_rst_no`` and ``spi_rst_no`` assert with ``rst_ni``.
  ``core_rst_no`` and ``link_rst_no`` are released together, just after
  R0+1, by the core-clock synchronizer (the link clock is still low then).
  The core side of the SPI release is set at the first ``clk_i`` edge after
  that at which the synchronized ``spi_cs_ni`` is high, so a frame in
  progress at the end of reset is ignored. ``spi_rst_no`` follows it through
  a synchronizer on ``spi_sclk_i``, at the second rising edge after it. That
  edge can lie inside the first frame, whose chip select may fall after the
  synchronized one was read, so the slave counts bits from ``spi_cs_ni``
  alone and takes nothing before bit 8. In test mode all three are held
  inactive.

Link receiver and event control
-------------------------------

Each ``link_rx`` holds a 4-bit port register on ``link_clk``. The core side
loads it in each tick cycle.

* ``busy_o`` is high in a tick cycle whose sample belongs to a frame that
  has already started. ``event_ctrl`` raises ``start_i`` only in a tick cycle
  with ``busy_o`` low, and the sample of that cycle is bits 0 to 3 of the
  frame.
* ``slot_i`` comes with ``start_i``: 0 to 6, or 7 to discard the frame.
* The receiver writes 34 words to addresses ``34 * slot + word`` (word 0 and
  1 the strip row, then two words a pixel row, bits 0 to 63 first). Each
  ``wr_en_o`` pulse is one word and is never refused.
* ``done_o`` pulses once a frame is complete: after its last word is written,
  or after its last sample when discarded.

``event_ctrl`` keeps the trigger port register on ``link_clk``, a 16-entry
trigger queue, the slot ring and a 16-entry event queue.

* A trigger (sampled high in a tick cycle) gets an entry and ``trigger_o``
  pulses, or with 16 entries held ``trigger_refused_o`` pulses.
* For each chip it keeps the age in link cycles of the chip's next entry,
  saturating at 255, and starts that entry when ``busy_o`` is low in a tick
  cycle and the age is at least max(2, d). The first chip to start an entry
  chooses its slot for all eight (no slot when the ring is full or
  ``hold_i`` is high). Several chips may start one entry in the same cycle.
* ``busy_o`` is high in the tick cycles of link edges S+1 to S+509, so a
  frame may start at S+510. ``done_o`` pulses in the core cycle after the
  tick of sample 509, together with the last word's write, and a discarded
  frame pulses it in the same position.
* An entry leaves the trigger queue in the cycle after its last ``done_o``
  and goes into the event queue, where it is valid two cycles after that
  ``done_o``. A trigger at the link edge after the last sample is accepted.
  With the event queue full (16 events not yet taken by both clusterizers)
  the event is lost: ``event_lost_o`` pulses and its slot is freed. Lost
  events use up event numbers and refused triggers do not.
* The event queue is read by both clusterizers in order, each with its own
  pointer: ``*_evt_valid_o`` with number and slot, ``*_evt_take_i`` pulses
  when that clusterizer takes it. An entry leaves when both have taken it.
* ``*_evt_release_i`` pulses when a clusterizer has read a slotted event
  completely. Slots are freed in order, once both have released. A release
  in cycle n frees the slot at the end of cycle n+1, in time for a slot
  choice in cycle n+2.
* ``slots_free_o`` is high when every slot is free and no receiver is
  writing.
* ``clear_i`` frees every slot.

Hit-map buffer
--------------

``hitbuf`` puts a single-port 256x64 macro behind three requesters.

* A write (``wr_en_i``) is performed in its cycle.
* ``pix_gnt_o`` is high in a cycle with ``pix_req_i`` high and no write.
  ``strip_gnt_o`` is high with ``strip_req_i`` high, no write and no pixel
  request. A requester holds its request and address until granted.
* ``rdata_o`` holds the word of a read granted in cycle n during cycle n+2,
  with ``pix_valid_o`` or ``strip_valid_o`` high in that cycle. It keeps the
  last read word otherwise.

``sram_wrap`` holds the macro, the row of read-data registers at its pin
edge and the BIST collar. ``req_i`` with ``we_i`` writes, ``req_i`` alone
reads, and ``rdata_o`` gives the read word two cycles after the request.
``A_DLY`` is tied high and both macro clocks are ``clk_i``.

Clusterizers and list banks
---------------------------

Both clusterizers take events in order from ``event_ctrl`` and read the map
words of their slot. An event without a slot (slot 7) is passed on without
reads and without ``evt_release_o``. While ``freeze_i`` is high a
clusterizer takes no new event.

``list_bank`` holds 512 entries in a ring with a head (oldest entry not
yet read by the merger), a tail (next entry to reserve), a closed flag for
each entry and a directory of four ended events.

* ``rsv_count_i`` reserves that many entries in the cycle, starting at
  ``rsv_entry_o`` (the tail) and counting up modulo 512. ``free_o`` is the
  number of entries not reserved, and a reservation never exceeds it.
  ``head_closed_o`` is high when the head entry is reserved and closed.
* ``wr_en_i`` writes ``wr_data_i`` to ``wr_entry_i`` and closes that entry
  when ``wr_ready_o`` is high in that cycle. A write may come in the same
  cycle as the reservation of the same entry. An empty entry is written as
  zero.
* ``end_i`` records that the clusterizer has finished the current event,
  whose entries end before the tail, with its number and flags. It is taken
  when ``end_ready_o`` is high.
* On the merger side ``rec_avail_o`` is high when the head entry is closed
  and belongs to the oldest event in the bank. ``rec_pop_i`` reads it;
  ``rec_gnt_o`` says the read was performed (a clusterizer write goes first),
  and ``rec_valid_o`` with ``rec_data_o`` follows two cycles after the grant.
  A granted pop frees the entry.
* ``evt_ended_o`` is high when the oldest event in the bank has ended, and
  its number and flags are valid then. ``evt_done_o`` is high when it has
  also freed all its entries, and ``evt_pop_i`` then removes it.
* ``empty_o`` is high with no entry reserved and no event recorded.

The bank's outputs show the state at the start of the cycle, with every
reservation, write, grant, end and pop of earlier cycles and none of the
current one. An entry reserved in cycle n leaves ``free_o`` in cycle n+1,
and an entry whose pop is granted in cycle n returns to it in cycle n+1. A
clusterizer that needs k entries while ``free_o`` is below k, counting its
own write of that cycle, waits if ``head_closed_o`` is high and drops the
cluster otherwise. Every entry of an earlier event is closed, so a low
``head_closed_o`` means that the 512 entries from the current event's oldest
open entry on are all in use, whatever the output buffer holds.
``wr_ready_o`` is always high. ``end_i`` records that cycle's ``rsv_entry_o``,
so entries reserved in the same cycle belong to the next event, and an event
may end before all its entries are written. ``clear_i`` empties the ring,
flags and directory in one cycle.

The strip clusterizer reserves and writes an entry in the same cycle. The
pixel clusterizer reserves up to ceil(W/2) entries in a window step, at most
one start in each column pair, and when fewer entries than that are free it
takes a cycle of its own for the decision. That cycle must hold the step that
commits next, so no decision is taken while the window waits for the next
row pair's words. The pixel clusterizer reserves when it starts a cluster and
writes the record or an empty word when the cluster closes or is merged away.

Merger, output buffer and framer
--------------------------------

The merger takes the oldest event of the strip bank once it has ended, pushes
its header, its strip records (two to a word), then the pixel records of the
same event as they become available, and the trailer once the pixel bank's
event is done. It checks that both banks name the same event number. Empty
pixel entries are read and skipped. ``trailer_o`` pulses with the trailer's
flags for the counters. ``idle_o`` is high between events. While
``freeze_i`` is high it starts no new event.

``outbuf`` is a 256-word FIFO in a 256x64 macro. ``push_i`` is taken when
``push_ready_o`` is high. ``pop_i`` may be raised while ``pop_ready_o`` is
high, and ``pop_valid_o`` with ``pop_data_o`` follows two cycles later.
``clear_i`` empties it.

The merger starts an event when the strip bank's oldest event has ended,
``freeze_i`` is low and its output word register is free. The trailer's
overflow flag comes from the strip bank's directory and its truncated flag
and dropped count from the pixel bank's. ``trailer_o`` pulses in the cycle the
output buffer takes the trailer.

In the output buffer a pop wins over a push, so its latency never varies.
``push_ready_o`` means not full and no pop in that cycle.

The framer sends words in back-to-back slots of 12 core cycles, each starting
at a link edge, and an idle word in a slot with no word ready. It raises
``pop_o`` in the tick cycle of a slot's last link period, so a waiting word
goes out in the next slot. Each line is the XOR of a rising-edge and a
falling-edge register. ``dclk_o`` is the OR of a rising-edge register that
holds the cycle after the tick and a falling-edge register half a cycle
behind it, so it needs no reset, runs through reset and follows the
divider's stretched low phase. The registers that delay the divider's tick
are cleared by the core reset and the count of link periods starts at 1, so
no tick from before the release is counted and bit time 0 of every word
comes at R0+12+12k at each of the three release phases. ``idle_o`` is high
when the framer holds no word and fetches none.

Memory test
-----------

``mbist_ctrl`` synchronizes the TAP's request level and detects its rising
edge. The synchronizer and detector have no reset, so a core reset never
starts a run, and a request that arrives during a core reset is acknowledged
and dropped. After the edge it raises ``hold_o``. ``freeze_o`` rises in the
first cycle with ``drained_i`` high (combinationally, so that no clusterizer
takes an event in that cycle, and ``drained_i`` must not depend on
``freeze_o``). ``bist_en_o`` (A_BIST_EN) rises three cycles later and
``seq_start_o`` pulses two cycles after that. Two cycles after the last
access ``bist_en_o`` falls, and two cycles later ``clear_o`` pulses and
``freeze_o`` and ``hold_o`` fall.

The status bits cross into the TCK domain through a synchronizer each, and
the crossing bound lets each path take up to one TCK period. They therefore
change one at a time, 16 cycles (133 ns) apart: busy, done and fail at the
start of a run, and fail, done and busy at its end. The TAP and the
``STATUS`` register show busy only while done is clear and fail only while
done is set, so only a change of done changes what a capture shows. A run
takes 5,129 cycles from the rise of ``bist_en_o`` to done, 16 more when a
macro fails. ``start_ack_o`` follows the
synchronized request level. A core reset during a run drops ``bist_en_o`` at
once.

Each ``mbist_seq`` broadcasts one ``bist_cmd_t`` a cycle to its collars.
Each ``mbist_collar`` registers it once more before the macro's BIST pins,
compares the registered read data of every access with ``check`` set
against the expected background, and keeps the first failure.
