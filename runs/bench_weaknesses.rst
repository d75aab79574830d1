Bench and model weaknesses
==========================

This record covers five weaknesses of the testbench and the reference model
that the runs up to commit 268bf44 left open: assertions that failed before
any reset, the readers case timed to the clusterizers' latency, the two
full-bank rules that the model did not follow, ``trig_i`` driven only at
random delays, and the bench's run time. The figures are from commit a9db9d4
unless a line says otherwise.

Assertions before reset
-----------------------

From a random or unknown start the RTL's concurrent assertions failed at the
clock edge at time 0, before any reset had acted. On commit 268bf44 the
smoke run in the simulator from unknown registers gave 81 failures at 0 ns::

    ERROR: rtl/event_ctrl.sv:352: [ProcAssertFail] concurrent assertion failed
           Time: 0  Scope: cic_tb.dut.u_core.u_event_ctrl.a_allocate_free

and in Verilator with ``+verilator+rand+reset+2`` it stopped at once in
every seed tried::

    [0] %Error: event_ctrl.sv:355: Assertion failed in cic_tb.dut.u_core.u_event_ctrl.a_pending

Every assertion now has ``disable iff (!rst_ni)`` on the reset of its own
clock domain (commit 14cb316), and checks the same condition after reset.
That alone was not enough, because a simulator acts on an asynchronous reset
only at its edge. The first ``clk_i`` edge came at time 0 and sampled the
random state, and a reset level present from time 0 never acted: the
synchronized core reset when its synchronizer started at 0, and the SPI bit
count, which ``spi_cs_ni`` clears. From random registers the smoke run then
read ``ID`` as 0000 with ``spi_miso_o`` high outside the data bits (seeds 1
and 2), and a gated group of the pixel bank's closed flags kept its random
value, so ``a_write_once`` failed at 52.5 us (seed 15). The bench now holds
``test_mode_i`` high and ``spi_cs_ni`` low until both resets fall at 0.5 ns,
and starts ``clk_i`` at 1 ns (commit d1c2062).

After the change all 11 runs pass from random registers with seeds 1 to 3
(33 runs) and the smoke run with seeds 1 to 24, with no assertion failure.
To see that the assertions still act after reset, the buffer assertion
``a_quiet_in_bist`` was changed in a copy of the RTL to claim that a write
and a pixel read never meet. The smoke run then failed at 55.4 us::

    [55424000] %Error: hitbuf.sv:78: Assertion failed in cic_tb.dut.u_core.g_chip[3].u_hitbuf.a_quiet_in_bist

Readers case
------------

The readers case made the strip clusterizer ask for chip 2's words in the
cycles in which the pixel clusterizer read them, with spacings and extra
strip runs tuned to the present pipelines. A change of latency would have
moved the reads apart with every run still passing. After those events the
case now has three more comb events and 15 events every 641 link cycles,
each with one more strip run in chip 0 than the last (commits 43742ca and
a9db9d4). Each run delays the strip clusterizer's reads of the later chips
by one cycle, so the reads step through every cycle of the pixel
clusterizer's 15-cycle row pair. The strip rows differ from every pixel row,
so a strip read served the pixel word changes the records.

To stand in for a change of latency, the strip reads of every event of the
sweep alone (without the tuned events, as in commit 43742ca) and of the old
case were delayed by 0, 3, 6, 9 and 12 more cycles, with a probe outside the
repository counting the cycles in which both clusterizers asked one buffer.

=========== ========================= =========================
Added delay Old case, meeting cycles  Sweep, meeting cycles
=========== ========================= =========================
0           32                        40
3           20                        40
6           16                        62
9           16                        46
12          16                        60
=========== ========================= =========================

In the old case only the comb events' meetings in chip 0 were left once the
delay reached 6 cycles. Every variant passed. With the strip grant of every
buffer made to ignore a pixel request in a copy of the RTL, the pressure run
failed::

    ERROR 79526.985 ns: event 0 differs at word 5 of 74: expected 4480200045102000, got 4810200048a02000 (71 words)

The sweep alone met in chip 0 only, and the mutant run of commit 4403c64
showed it: the same mutant in chip 2's buffer alone survived. The tuned
events therefore stay ahead of the sweep, and the whole case meets in chip 2
(16 cycles) and chip 0 (40 cycles). The sweep makes sure that some reads
meet whatever the latency, but which buffer they meet in still depends on
it, so a change of latency can still hide a fault in one buffer.

Full-bank rules
---------------

The interface names two rules of the pixel clusterizer that the model did
not follow. The bank decision of a window step is taken before the step's
own merges land, and finished clusters are written early when the labels
run out. The model now takes the oldest open entry once for each step of 8
columns, and counts 95 labels with four fresh ones for the next step
(commit cb5e8bd). The clusters case gains two maps.

In the first map, a cluster from chip 2 that was dropped meets the head
cluster at chip 4 row 11 column 0 and empties the head entry, and two
clusters start later in the same step. The RTL drops both. The case as the
old model wrote it fails on the RTL::

    ERROR 599906.169 ns: event 10 differs at word 512 of 515: expected a2440001a5040001, got a244000100000000 (514 words)

In the second map, the labels run out at step 9 of row pair 7 of chip 1
with the bank full. A probe outside the repository showed the RTL running
out at that same step, as the model predicts, and at step 8 of row pairs 1
and 2 of chip 2 in the labels case, also as predicted. The first form of the
map put the head cluster in the kept column of the chip before. The model
wrote it early and expected 16 drops, and the RTL dropped 39, because it
keeps such a cluster until the end of the row pair. The model now does the
same. A head cluster begun in the chip itself has at most 480 starts after
it and can never be followed by a full bank, so an early record has not been
seen to change a drop. The interface now says so.

``trig_i`` at the ends of its window
------------------------------------

``trig_i`` was driven from the machine clock at a random 2 to 13 ns. The
bursts run now drives it exactly 2 ns after the edge (``+trig_ns=2``) and
the random run exactly 13 ns (``+trig_ns=13``), and every run checks each
change at the pad against the window (commit e86941b). The link lines stay
driven from ``fe_clk_o``. From the sign-off run's logs::

    594593.884 ns: trig_i changed 72 times, 2.000 to 2.000 ns after a machine clock edge
    691256.684 ns: trig_i changed 24 times, 13.000 to 13.000 ns after a machine clock edge

With ``+trig_ns=14`` and ``+trig_ns=1.5`` the bursts run fails::

    ERROR 28197.206 ns: trig_i changed 14.000 ns after a machine clock edge, outside 2 to 13 ns

Run time
--------

The spi and tap runs queue no frame at the front ends, so their resets now
last 40 link cycles, which the interface allows, and the 1 ns reset steps of
the resets run last 300 link cycles, which outlast their one queued frame
and its delay. The resets run keeps the minimum length at power-up and
behind 16 pending triggers (commit 5c1c32c).

=================== ========================== ==========================
Run                 commit 268bf44             commit a9db9d4
=================== ========================== ==========================
workload            230 us, 3.1 s              230 us, 2.8 s
random              691 us, 6.6 s              691 us, 6.9 s
bursts              595 us, 6.4 s              595 us, 6.1 s
overflow            630 us, 8.4 s              630 us, 6.4 s
clusters            843 us, 9.0 s              943 us, 9.4 s
pressure            380 us, 4.0 s              655 us, 6.4 s
bist                378 us, 4.7 s              378 us, 3.5 s
spi                 1.6 ms, 16.3 s             888 us, 9.2 s
tap                 1.0 ms, 9.9 s              790 us, 7.5 s
resets              2.7 ms, 31.5 s             2.1 ms, 22.9 s
smoke               163 us, 2.7 s              163 us, 2.3 s
all                 9.1 ms, 103 s              8.1 ms, 83 s
=================== ========================== ==========================

Both columns are ``signoff run signoff/cic.toml --only bench -j 4`` on this
machine, each run's simulated time and Verilator wall time. Wall times move
by up to 2 s a run with the load (the unchanged overflow run took from 6.4 s
to 10.7 s in three runs). The bench is still over the 40 s that sign-off aims at, most of it in
the resets run's 24 reset steps, each of which waits for a frame, a reset,
an exact event and 2,000 quiet cycles.

Runs and results
----------------

========================================================= =============================
Run                                                       Result
========================================================= =============================
``signoff run ... --only bench -j 4`` (Verilator)         11 of 11 runs pass, 83 s
every run in the simulator from unknown registers         10 of 11 pass; tap fails
tap in the simulator with registers at zero               pass
every run in Verilator from random registers, seeds 1-3   33 of 33 pass
``make model``                                            72 tests pass
``signoff run ... --only mutants -j 4``                   26 of 30, 13 of 20 (bar 14)
========================================================= =============================

The tap run fails in the simulator from unknown registers on commit 268bf44
too. The divider has no reset and stays unknown until the first release of
``rst_ni``, which that run holds back for its boundary-scan checks in reset,
so ``fe_clk_o`` does not run::

    ERROR 259484.584 ns: after scan inputs: fe_clk_o does not run

Mutants
-------

``signoff run signoff/cic.toml --only mutants -j 4`` took 1,501 s on commit
a9db9d4. Against the whole sign-off run on commit 826a9e6 the first bar
holds and the control bar is missed by one::

    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    note: survivor 104 (control): rtl/pixel_ops.sv:304: 'load_i && done' stuck at 0 as the
      condition of 'if (load_i && done) begin', in the logic of u_core.u_pixel_cluster.u_ops.carry_valid_q

=========================== ============ ============
Run                         All (of 30)  Control (20)
=========================== ============ ============
commit 826a9e6, ``whole1``  26           14
commit 4403c64              25           13
commit a9db9d4              26           13
=========================== ============ ============

On commit 4403c64 the readers sweep alone met in chip 0 only, so the strip
grant of chip 2 that ignores a pixel request survived, and the tuned events
were put back ahead of the sweep. Survivor 104 keeps ``carry_valid_q`` at its
start value. From a zero start the carry is never added and the bursts run
fails with 21 errors. From the all-ones start, which the mutant check also
runs, the flag stays set, and it adds only a carry that is zero after a
reset. The bench of commit 268bf44 caught it from that start too, through
the ``clk_i`` edge at time 0 that ran the chip from its start state before
the reset. That edge is what fired the assertions, so the miss stands in
``signoff/pending`` until a run can reach a stale carry after reset.

Not checked here: the gate-level runs of the changed bench, coverage, the
reset check, and the unit benches.
