Placement: which constraints the flow accepts
==============================================

The flow stops before placement, and when it times each mode, on an incomplete
timing setup. The first form of that check took the timer's own report
(``check_setup``) as it stands, and stopped on the committed constraints:

::

    Warning: There are 2 input ports missing set_input_delay.   rst_ni trst_ni
    Warning: There are 2 output ports missing set_output_delay. dclk_o fe_clk_o
    Warning: There are 3 unconstrained endpoints.               dclk_o fe_clk_o
                                          u_core.u_clock_reset.release_sample_q$_DFF_P_/D

The sign-off command's early run passed the same constraints on the same
placed DEF (``constrained 33 of 33 items passed``), with the note that
``rst_ni``, ``trst_ni``, ``dclk_o`` and ``fe_clk_o`` are timed by
``set_max_delay`` alone. The two resets and the release sample are bounded
that way, which the timer's report does not count, and the two outputs carry
the forwarded clocks, whose own ports are clock sources.

The check now counts an endpoint or a port as constrained where a path is
timed to or from it, a bound of ``set_max_delay`` included, or where a clock
starts. Everything else that the report lists still stops the flow, as does a
constraint that matches nothing.

======================== ======================= =======================
Mode                     Before                  After
======================== ======================= =======================
func                     7 findings, stopped     clean
bist                     7 findings, stopped     clean
scan_shift               3 findings, stopped     clean
scan_capture             3 findings, stopped     clean
======================== ======================= =======================

A copy of the functional constraints without the I/O file still stops with 38
unconstrained endpoints, and one with a delay on a port that doesn't exist stops
at reading (``port 'nonexistent_i' not found``).
