Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it. Each row below is a case that failed on the plan, its severity,
the fix now in the specification, and the run that covers it with that run's
result. Bench runs are named by their plusargs (``test=clusters``) and were
all run on commit a9db9d4 by ``signoff run signoff/cic.toml --only bench -j 4``
in Verilator, where every one passed, and in the simulator from unknown
registers (commit 5c1c32c, and the pressure, bursts and random runs again on
commit a9db9d4), where all but ``test=tap`` passed. That run fails there
because the divider has no reset and stays unknown until the first release
of ``rst_ni``, which the run holds back for its boundary-scan checks in
reset, so ``fe_clk_o`` does not run. It fails the same way on commit 268bf44
and passes in the simulator with registers starting at zero. Model tests are named by their function in
``model/test_model.py`` and pass (``make model``, 72 tests). Layout results
come from the whole sign-off run ``whole1`` on the layout of commit 826a9e6
(``runs/filled_pass.rst``) and were not repeated here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 24 22 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - O1
     - Diagonal neighbours across a chip edge (chip 0 row 2 column 119,
       chip 1 row 1 column 0) gave two records, and a kept label could name
       a cluster already merged away.
     - high
     - At step 0 of chips 1 to 7 the left neighbours are the kept column 119
       rows 2p-1 to 2p+2, and a merge rewrites the kept labels in the same
       cycle.
     - ``test=clusters`` (case ``clusters``), model tests of both diagonals
       and ``test_merged_away_label_in_kept_column``
     - pass
   * - O2, L4
     - Triggers at link cycles 0, 300 and 810 dropped the second trigger and
       stored parts of two frames as one event.
     - high
     - Every trigger is queued (16 pending). Chip c's frame n starts at
       max(T(n) + d(c), end of frame n-1). A 17th pending trigger is refused,
       counted and flagged until reset.
     - ``test=bursts,trig_ns=2`` (case ``bursts``), ``test=resets``
     - pass
   * - O3
     - A comb pattern left 59 empty entries per band and three such chips
       truncated an event that had 62 clusters.
     - medium
     - The merger frees closed entries (empty ones too) as soon as every
       earlier entry is closed. A clusterizer waits only for earlier events.
     - ``test=clusters`` (comb map: 62 records, no flag), model test of the
       comb
     - pass
   * - O4, B3
     - A window below 12 columns missed the 640-cycle goal, and one above
       12 was held to a loose goal.
     - medium
     - The goal follows the window as 64 x ceil(120/W) cycles, and the
       window prefers divisors of 120, or 16.
     - ``test=workload`` (figure ``bench_event_cycles``)
     - 960 cycles at W = 8, the limit
   * - L1
     - With a growing backlog the 18th frame was written into a slot that
       the clusterizers were still reading.
     - high
     - A frame is written only into a free slot. Otherwise its event is sent
       as a header and trailer marked overflow.
     - ``test=overflow`` (25 triggers at 510 link cycles, about 600 records
       each), assertion in the event control that no write lands in a held
       slot
     - pass, no assertion failed
   * - L2
     - BIST during readout broke the macros' rule on accesses around
       ``A_BIST_EN``, and stale pointers sent zero words as data.
     - high
     - BIST starts on a drained core, every enable is low for two cycles
       around each edge of ``A_BIST_EN``, one ``A_BIST_EN`` covers both
       sequencers, and the pointers are cleared before readout resumes.
     - ``test=bist`` (start at a random cycle of traffic), collar and buffer
       assertions
     - pass, no assertion failed
   * - L3
     - A core reset alone replayed the last SPI write or restarted BIST.
     - high
     - ``rst_ni`` resets the SPI domain, both ends of the write toggle start
       from one reset value, the slave waits for ``spi_cs_ni`` high, and BIST
       starts on a rising edge whose detector loads the synchronized level in
       reset.
     - ``test=spi``, ``test=resets``, ``make reset-xcheck`` (no control
       output unknown after the resets)
     - bench runs pass; the reset check was not rerun here
   * - L5
     - Clearing the divider at reset cut a 2.5 ns pulse on the forwarded
       clocks.
     - medium
     - The divider runs through reset and changes phase only by stretching a
       low phase.
     - ``test=resets`` (``rst_ni`` at 1 ns steps across a link period with
       a pulse-width check)
     - pass
   * - B1
     - TDO could not meet 45 ns in half a TCK period.
     - high
     - The host samples TDO one full period after it changes, so the chip
       keeps 55 ns.
     - sign-off timing of ``tdo_o``, ``tms_i`` and ``tdi_i`` in every mode
     - met in every mode and corner (``whole1``)
   * - B2
     - The cell ceiling of 60,000 is twice the planned size.
     - none
     - No change. The planned size is tracked against 30,000 after the
       window is set.
     - synthesis cell count
     - 72,109 cells at W = 8 (commit 826a9e6)
   * - B4
     - Adding the datasheet access energy to the Liberty power would count
       the macros twice.
     - medium
     - No added macro power. The run's macro power is checked against a
       count of accesses times the Liberty energies.
     - sign-off power and IR run on the BIST workload,
       ``make check-macro-power``
     - 101.2 mW, drop 0.53% VDD and 0.65% VSS; the macro power reads 17.9%
       under the count (``signoff/pending``)
   * - B5
     - An 80 um channel could not hold its 52,000 um2 of logic.
     - high
     - Channels of about 130 um, and macro clock pins tapped about 0.6 ns
       early for the macros' input hold.
     - ``make check-floorplan``, global-route congestion,
       ``make check-hold-buffers``
     - floorplan check passes; 2,587 gcell edges over capacity by at most
       8 tracks, detailed routing clean; hold buffers 3.26%
   * - C1
     - The 512x32 macro's clock-to-output was quoted as 5.22 ns.
     - low
     - 6.45 ns at the slow corner, and its read data is registered at the
       pin edge.
     - sign-off timing of the list banks
     - met (``whole1``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 24 22 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - With d(0) = 10 and d(7) = 14 and a slot freed in between, chip 0's
       frame was discarded and chip 7's stored, so one event was partly
       stored.
     - high
     - The slot is chosen once for the event when its earliest frame starts,
       and every chip uses that choice.
     - ``test=clusters`` (case ``edges``), unit bench of the event control
     - bench run passes; the unit bench was not rerun here
   * - R2
     - A reset in mid-traffic cleared the trigger queue while the front ends
       kept sending, so an old frame was stored as a new event.
     - high
     - The minimum ``rst_ni`` length covers 17 frames and the largest delay
       (8,925 link cycles) with ``trig_i`` low throughout.
     - ``test=resets`` with front ends that are not reset
     - pass
   * - R3
     - ``trst_ni`` after one BIST run toggled the start request and started
       BIST again during data taking.
     - high
     - The start request is a level that resets to 0 and is cleared by the
       core's acknowledgement. BIST starts only on its rising edge.
     - ``test=tap`` (``trst_ni`` in mid-traffic after one BIST run)
     - pass in Verilator; fails in the simulator from unknown registers
       (see above)
   * - R4
     - Triggers blocked during BIST left the chip one frame behind the front
       ends.
     - high
     - Trigger capture, frame timing and event numbers run through BIST.
       Those events take no slot and are sent as overflow.
     - ``test=bist``
     - pass
   * - R5
     - The divider could settle on any of three ``clk_i`` edges, so
       ``trig_i`` could be sampled at its transition.
     - high
     - The release of ``rst_ni`` is synchronous to the machine clock, which
       fixes the divider's phase to it.
     - the bench's clock monitor in every run (link edges on machine
       edges), ``trig_i`` from the machine clock at exactly 2 ns
       (``test=bursts,trig_ns=2``) and 13 ns (``test=random,trig_ns=13``);
       sign-off timing of ``trig_i`` and ``link_i``
     - bench runs pass; timing met, with ``trig_i`` timed against the
       machine clock at the ``clk_i`` pin: setup +10.23 ns and hold
       +1.08 ns at the slow corner (sign-off run of commit e1ef859,
       ``runs/closure.rst``)
   * - R6
     - Which clusters were dropped depended on how full the output buffer
       was.
     - medium
     - The clusterizer waits while the oldest entry is closed and drops a
       cluster only when the oldest entry is open and all 512 are in use.
     - ``test=clusters`` (800 isolated hits, an entry emptied in the step of
       a start, early records with a full bank), ``test=overflow`` (case
       bank: late events at an idle clusterizer with a bank full of closed
       entries), the clusterizer's unit bench (next row pair's words late
       into a bank held at 1 to 3 free entries), model test of the wait rule
     - pass; the bank decision is taken only for the step that commits next
       (``make unit-benches`` and the bench runs of the commit named in the
       README's targets table)

Changes after the reviews
-------------------------

Two changes to the architecture came after both reviews and have not been
through a review of their own. The pixel clusterizer was pipelined (commit
502dd69) so that its label map lags the window by one step, which departs
from the single-cycle merge loop that the fix for O1 assumed. It is covered
by ``test=clusters`` and the model's whole-strip labelling, both passing. The
trigger input is now referred to the machine clock at the ``clk_i`` pin
instead of ``fe_clk_o`` (Timing constraints, "Proof of the trigger
multicycle"), covered by the runs and the timing named under R5.
