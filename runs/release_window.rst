Release window of rst_ni on the routed netlist
==============================================

``release_window_tb`` (``tb/README.rst``, Release window on a netlist) ran on
the release 1.2 layout (commit 03eb1bd), from the build folder of that
release, with the delays of each corner and the kit's timing checks. The
delay files are those that ``make sdf`` wrote for the release, from the routed
parasitics under the shift mode's constraints, with the arcs that its case
analysis turns off written too.

=========================== ====================================================================
File                        sha256
=========================== ====================================================================
``final/cic_chip.v``        ``0dcd6d82fd4ad45755d670013045ebee84d8d6aa51293740456cdb54cbab7a6b``
``final/cic_chip.slow.sdf`` ``beeb480f5970822fedafddbcef239628cd1b01d83c23a8ac5ba9301ce19f00d7``
``final/cic_chip.fast.sdf`` ``65f7882518cef6682edc244635369d0b8c5abdaac6be42214f40c7fadb7a0d7f``
=========================== ====================================================================

The netlist is the one that ``runs/release_1.2.rst`` lists. Each run takes
about 4 s, and both runs of one corner take 8 to 9 s.

Results
-------

The release time is in ns after the ``clk_i`` edge before R0, and the window
is 2.0 to 6.333 ns. The first rise is given in ns after R0+3, and the high
phase is the time from each rise of ``fe_clk_o`` to its fall.

====== ======= ======== ================= =========== ============ ========== ==========
Corner Release Stimulus First rise        High phase  Triggers     Violations Bench
====== ======= ======== ================= =========== ============ ========== ==========
slow   2.0     inside   9.072             10.593 FAIL link edges   0          BENCH FAIL
                                                      4 and 9
slow   6.333   inside   9.072             10.593 FAIL 4 and 9      0          BENCH FAIL
slow   0.1     outside  0.739 FAIL        10.593 FAIL 4 and 9      0          BENCH FAIL
slow   8.5     outside  none, unknown     none        unknown FAIL 2          BENCH FAIL
                        FAIL
fast   2.0     inside   3.841             11.878      4 and 9      0          BENCH PASS
fast   6.333   inside   3.841             11.878      4 and 9      0          BENCH PASS
fast   0.1     outside  -4.492 FAIL       11.878      4 and 9      0          BENCH FAIL
fast   8.5     outside  12.174 FAIL       11.878      3 and 9 FAIL 0          BENCH FAIL
====== ======= ======== ================= =========== ============ ========== ==========

Every rise after the first came exactly three ``clk_i`` periods after the one
before, and ``fe_clk_o`` stayed known once it had risen, in every run in which
it rose. The commands were::

    make release-window BUILD_DIR=/var/cache/cic-rel6 RELEASE_WINDOW_CORNER=slow
    make release-window BUILD_DIR=/var/cache/cic-rel6 RELEASE_WINDOW_CORNER=fast
    make release-window BUILD_DIR=/var/cache/cic-rel6 RELEASE_WINDOW_CORNER=slow RELEASE_WINDOW_NS=0.1
    make release-window BUILD_DIR=/var/cache/cic-rel6 RELEASE_WINDOW_CORNER=slow RELEASE_WINDOW_NS=8.5
    make release-window BUILD_DIR=/var/cache/cic-rel6 RELEASE_WINDOW_CORNER=fast RELEASE_WINDOW_NS=0.1
    make release-window BUILD_DIR=/var/cache/cic-rel6 RELEASE_WINDOW_CORNER=fast RELEASE_WINDOW_NS=8.5

Inside the window the phase and the triggers are right at both corners, with
no timing violation. The slow corner fails the high-phase check at every
release time (below), so neither slow run passes.

Margins
-------

The release was moved in steps of 0.01 ns near the limits, by the same target
with ``RELEASE_WINDOW_DIR`` in a scratch folder outside the build folder. The
times tried were -1.0, -0.5, 0.0, 0.05, 0.10, 0.15 to 0.25 in steps of 0.01,
0.30, 0.50, 1.0, 1.5, 2.0, 6.333, 6.5, 7.0, 7.5, 8.0, 8.333, 8.35, 8.40 to
8.50 in steps of 0.01, 8.55, 8.60, 8.75 and 9.0, at both corners. A run counts
as passed below when the phase and trigger checks pass and no timing check is
violated, so the high phase of the slow corner is left aside.

====== ============== ===========================================================
Corner Release        Outcome
====== ============== ===========================================================
slow   -1.0 to 0.10   release taken at the edge before R0, first rise 0.739 ns
                      after R0+3, one ``clk_i`` edge early
slow   0.15 to 0.19   setup of the release sample at the edge before R0
                      violated, from 0.16 also the recovery of the second
                      synchronizer stage, ``fe_clk_o`` and the trigger register
                      unknown
slow   0.20 to 0.22   recovery of the first synchronizer stage of ``rst_ni``
                      violated at the edge before R0, pads as inside the window
slow   0.23 to 8.44   passed
slow   8.45           recovery of both chip-select synchronizer stages violated
                      at R0, pads as inside the window
slow   8.46 to 8.50   setup of the release sample at R0 violated, at 8.46,
                      8.47 and 8.50 also the recovery of synchronizer stages,
                      ``fe_clk_o`` and the trigger register unknown
slow   8.55 to 9.0    release taken at R0+1, first rise 17.405 ns after R0+3,
                      one edge late, trigger taken at the wrong link edge, at
                      8.55 also the recovery of the first synchronizer stage
                      of ``rst_ni`` violated
fast   -1.0 to 0.10   first rise 4.492 ns before R0+3, one edge early
fast   0.15, 0.16     setup of the release sample at the edge before R0 violated,
                      ``fe_clk_o`` and the trigger register unknown
fast   0.17 to 8.45   passed
fast   8.46           recovery of both synchronizer stages of ``rst_ni`` violated
                      at R0, pads as inside the window
fast   8.47 to 8.49   setup of the release sample at R0 violated, at 8.47 also
                      the recovery of three synchronizer stages, ``fe_clk_o``
                      and the trigger register unknown
fast   8.50 to 9.0    first rise 12.174 ns after R0+3, one edge late, trigger
                      taken at the wrong link edge
====== ============== ===========================================================

============================== ========= =========
Margin                         slow      fast
============================== ========= =========
before 2.0 ns (earliest pass)  1.77 ns   1.83 ns
                               (0.23)    (0.17)
after 6.333 ns (latest pass)   2.107 ns  2.117 ns
                               (8.44)    (8.45)
============================== ========= =========

The chip therefore samples the release about 0.2 ns after a ``clk_i`` edge at
its pin at both corners, and the window leaves about 1.8 ns on the early side
and 2.1 ns on the late side. These margins carry none of the timing's 5%
derate or clock uncertainty, and no board skew between ``clk_i`` and
``rst_ni``. A release one edge early passes the trigger check, because a trigger
launched 2 to 13 ns after a machine clock edge is still taken by the link edge
that then comes one ``clk_i`` period before the next machine clock edge. Only
the phase check finds it.

The failing run at the slow corner, 8.5 ns, printed::

    R0 is clk_i edge 123 at 1074.959 ns, release planned at 1075.126 ns, 8.500 ns after edge 122
    FAIL: fe_clk_o rose after the release (0 rises)
    link edge 3: trigger register x, expected 0
    link edge 4: trigger register x, expected 1
    ...
    FAIL: trig_i taken at link edges 4 (2.0 ns) and 9 (13.0 ns) alone, of 16
    0 passed, 2 failed
    stimulus: rst_ni rose at the pin 8.500 ns after clk_i edge 122, OUTSIDE the window of 2.000 to 6.333 ns
    STIMULUS OUTSIDE WINDOW
    BENCH FAIL

with two violations, the recovery of the second synchronizer stage of
``rst_ni`` short by 9 ps and the setup of the release sample short by 50 ps
(``tools/README.rst``, Release window). At the fast corner, 8.5 ns::

    FAIL: first rise of fe_clk_o at 1112.132 ns, 12.174 ns after R0+3 (window 2.0 to 10.0 ns)
    link edge 3: trigger register 1, expected 0
    link edge 4: trigger register 0, expected 1
    FAIL: trig_i taken at link edges 4 (2.0 ns) and 9 (13.0 ns) alone, of 16
    4 passed, 2 failed
    stimulus: rst_ni rose at the pin 8.500 ns after clk_i edge 122, OUTSIDE the window of 2.000 to 6.333 ns
    STIMULUS OUTSIDE WINDOW
    BENCH FAIL

High phase of fe_clk_o
----------------------

The interface gives ``fe_clk_o`` a high phase of 12.5 ns, and the requirements
ask for 50% duty. At the pin the high phase is 10.593 ns at the slow corner
(42% duty) and 11.878 ns at the fast corner, in every run and at every
release time. The bench allows 1.0 ns, so the slow corner fails::

    fall 0 of fe_clk_o at 1119.623 ns, expected 1121.530 ns
    FAIL: falls of fe_clk_o 10.593 ns after each rise (within 1.0 ns), 15 off

The rise comes from ``rise_q`` at a rising edge of ``clk_i`` and the fall from
``fall_q`` at the falling edge 1.5 periods later. Traced in the slow run, in
ns:

========================================= ======= ======= ==========
Segment                                   rise    fall    difference
========================================= ======= ======= ==========
``clk_i`` edge to the register's clock    2.141   1.752   0.389
clock to Q                                0.373   0.343   0.030
Q to the input of the ``fe_clk_o`` pad    2.548   1.504   1.044
output pad                                4.010   3.567   0.443
total                                     9.072   7.166   1.906
========================================= ======= ======= ==========

The rise passes two inverters and a buffer (``rebuffer26634``,
``rebuffer26635``, ``rebuffer23223``) between ``rise_q`` and the NOR gate that
joins the two registers, since that net also feeds ``fall_q`` and the link
clock, while ``fall_q`` drives the gate directly. At the fast corner the same
segments differ by -0.240, 0.012, 0.455 and 0.394 ns, 0.621 ns in all. The
constraints set no bound on the high phase of ``fe_clk_o``, so timing does not
see it, and this run changes nothing in the design. The rise delay at the slow corner agrees with
the functional timing of the routed database, which gives the forwarded clock
9.53 ns of latency with the 5% late derate, 9.08 ns without it.

The first rise comes 9.072 ns after its ``clk_i`` edge at the slow corner,
later than the next ``clk_i`` edge, so the bench's window for it runs from
2.0 to 10.0 ns rather than to that edge. A rise launched one edge early or
late lies outside it, as the runs at 0.1 and 8.5 ns show.

Not checked
-----------

* A second reset in one run. Each run starts from unknown registers, so the
  divider's phase is unknown until the release. After a reset whose divider
  already runs in the phase that R0 gives, the divider also rises at R0,
  since the release aligns it only at R0+1; this was not simulated.
* ``dclk_o``, ``dout_o`` and the SPI domain's release, which waits for
  ``spi_cs_ni`` high and its own clock. ``spi_sclk_i`` did not run.
* Frames and events. The link edge of a trigger was read at the trigger
  register by its netlist name, not at the pads.
* Delay files written under the functional constraints, the typical corner,
  and mixed corners (a slow chip with a fast board or the reverse).
* ``trig_i`` inside its window. It changed only at 2 and 13 ns after the
  machine clock edge.

Release 1.3
-----------

The release 1.3 run (commit 2b1dfaa) ran the same two releases at each corner
on its own routed netlist, with phase and triggers right at both corners and
a high phase of 11.437 ns at the slow corner and 12.247 ns at the fast one.
Its slow runs also report 6 timing-check violations at 2.0 and 3.3 ns of
simulated time, before ``clk_i`` starts, from the bench's own start-up
(``runs/release_1.3.rst``).
