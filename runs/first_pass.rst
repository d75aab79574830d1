First full pass: routing, GDS and sign-off
==========================================

The full-size chip was taken through every stage of the flow to a GDS with
its seal ring (``make final``, eight threads, about 15 minutes from
synthesis) and judged by the sign-off command. Two sign-off runs count here.
The first, ``full3``, was a whole run on the routed chip of commit b974dee,
with DRC and LVS. The second, ``full6``, was run on the routed chip of commit
dbd5b8c, the frozen RTL with the SPI reset fix and the supply pad straps,
with every check but DRC and mutants, since DRC alone takes 80 minutes::

    signoff run signoff/cic.toml -j 8 --out build/signoff/full3
    signoff run signoff/cic.toml -j 10 --record --only lock,design,size,bench,placement,structure,grid,antenna,crossings,equiv,coverage,macros,parasitics,electrical,corners,slack,power,ir,constrained,clocks,exceptions,sdc,routing,lvs,rtl,gatesim,goals --out build/signoff/full6

DRC of the strapped grid was run on its own (``runs/pad_supply.rst``), and
mutants run in CI. The GDS carries no metal fill yet.

.. image:: chip_routed.png
   :width: 300
   :alt: routed chip, commit dbd5b8c, supply wires left out

.. image:: congestion_routed.png
   :width: 300
   :alt: gcell edges over the global router's adjusted capacity, commit dbd5b8c

The congestion map marks the 2,555 gcell edges that the last global route of
the route stage left over the adjusted capacity, by at most 7 tracks, all
with free tracks on the real layers (``scripts/congestion_map.py`` on
``build/route/congestion.rpt``). They gather where the hit-map buffer column
meets the clusterizers, along the column's channels, and at the west link
pads. Detailed routing finished with no violations.

Sign-off lines by class
-----------------------

The whole run ``full3`` (commit b974dee) and the run ``full6`` (commit
dbd5b8c), check by check. 

============== ======================================= =======================================
Check          full3, b974dee                          full6, dbd5b8c
============== ======================================= =======================================
design,        pass                                    pass
size, bench
lock           not applicable (run outside the tree)   pass
placement,     pass                                    pass
grid,
antenna,
macros,
equiv, rtl,
coverage,
parasitics,
corners,
clocks,
sdc,
constrained,
exceptions
electrical     pass                                    pass
structure      fail: 15 lockup latches not listed      pass (13 latches listed)
crossings      fail: 1,785 unlisted crossings in func  pass (the only fail is a stale
                                                       pending row)
slack          fail: setup -0.135 ns, 19 endpoints,    pass: setup 0, hold +0.163 ns
               pixel clusterizer
power, ir      error: the bench printed no power       pass: 39 mW readout, drop 0.29%
               window                                  VDD and 0.36% VSS
routing        fail: 56 ports on TopMetal2             fail: the same 56 ports
lvs            error: the layout extraction crashed    not finished when this was written
               (exit -11); the same script ran clean
               when started alone
gatesim        fail: smoke run checked dout_o in test  pass, 22 of 22
               mode, where the chains leave
drc            fail: 8 density rules (no fill); no     not run
               other rule
mutants        open: 24 of 30, 12 of 20                not run (CI at dbd5b8c: 26 of
                                                       30, 14 of 20)
goals          open: 960 event cycles against 640      open: the same
record         error: no row in runs/signoff.csv       not run
============== ======================================= =======================================

Worst paths and their causes
----------------------------

Forwarded clocks in the two-corner sessions.
   The tree and route stages load both corners at once, and there the
   forwarded clocks ``fe_clk`` and ``dout_clk`` took one corner's latency
   against the other corner's data. Repair chased ``dout_o[2]`` at -1.866 ns,
   a miss that no single corner has, and gave up on the real paths: the
   routed func slack was -0.934 ns. The ports timed against those clocks are
   now left out of repair there (``flow/forwarded_ports.sdc``) and are timed
   one corner at a time by ``flow/timing.tcl`` and by sign-off. The routed
   slack went to met.

Port paths before the tree.
   With ideal clocks, a port budget counts from a clock pin that has no
   insertion delay yet, so the DDR outputs read -1.9 ns at placement and the
   placement repair spent itself on them. Placement now repairs and reports
   register paths only (``release_port_paths`` in ``flow/util.tcl``), and the
   port paths are repaired from the tree on. Placed func slack went from
   -1.889 ns to +0.824 ns (met after stitching).

The pixel clusterizer at sign-off's slow corner.
   Sign-off reads the slow corner with 12% more wire capacitance than the
   flow's extraction. The path from ``store_label_q[193]`` to
   ``map_finish_q[0]``, long nets on weak cells, missed by 0.135 ns
   (19 endpoints) while the flow read it as met. The routed repair now puts
   that 12% on the nets near the target (a fill share of 0.012), and sign-off
   setup was met with hold at +0.036 ns.

The reset input budget in synthesis.
   An input budget of 2 to 6.333 ns on ``rst_ni`` against core_clk made
   synthesis, whose clocks are ideal, give a netlist that placed at -9.6 ns
   without repair and overflowed global routing (7% of the die, up to 273%
   at one spot). With ``rst_ni`` bounded to one core period instead, as
   before, the same RTL placed at -0.8 ns without repair and routed clean.

Routed repair.
   The third round of the routed repair stopped the router with an internal
   error twice, after the first round had met setup and hold; the stage runs
   two rounds (``tools/README.rst``).

Before and after
----------------

The figures before are those of commit c8a9c97, but for the sign-off slack
and the hold-buffer share, which come from the sign-off run and the layout
checks of commit ef3781e (``runs/layout_checks.rst``).

=============================== =================== ===================
Figure                          Before              After (dbd5b8c)
=============================== =================== ===================
placed func WNS, slow           -1.579 ns           +0.824 ns
stitched func WNS, slow         -1.912 ns           met
routed func WNS, slow (flow)    -0.240 ns           met
routed hold, fast (flow)        +0.011 ns           +0.154 ns
sign-off setup, slow            -0.50 ns            met (0.000 ns)
sign-off hold                   -0.169 ns           +0.163 ns
supply pads joined to the ring  3 of 12             12 of 12
lockup latches allowed          0 of 19             13 of 13
unlisted crossings (func)       1,785               0
hold buffers, share of cells    2.71%               8.26%
=============================== =================== ===================

What remains
------------

Every miss is listed in ``signoff/pending``.

- The GDS has no metal fill, so eight density rules fail. The router's GDS
  writer can add fill from a rules file whose format its help does not give;
  that work has not landed.
- The 56 ports on TopMetal2 are the bond pads, which the routing limit
  counts as nets above Metal5. The limit misstates the requirement for a
  chip with a pad ring, whose signals are routed on Metal1 to Metal5.
- LVS has not been judged. In ``full3`` the layout extraction crashed, and
  in ``full6`` it had not finished.
- Hold buffers take 8.26% of the cell area, over the 8% limit. The hold
  margin of 0.2 ns, which sign-off's fast corner needs, adds them, most as
  ``sg13g2_buf_1``.
- The sign-off power run uses the readout workload. BIST, the heavier one,
  was measured by hand on the strapped grid (``runs/pad_supply.rst``), not
  in a sign-off run of this layout.
- DRC of the frozen layout was not run in a sign-off run; the strapped grid
  of the same flow passed every rule but density (``runs/pad_supply.rst``).
- The bench took 42 to 45 s under load, over the 40 s aimed at.
