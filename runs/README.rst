Runs
====

Each run that decided something has a record of its own. Times are in ns at
the slow corner, and area is the core side with the utilization after
placement. Overflow and DRC are counted once the flow routes.

``signoff.csv`` holds the figures that ``signoff run signoff/cic.toml
--record`` wrote, with ``--only`` on the checks that give them (bench, size,
placement, routing, exceptions, sdc, constrained, slack, power and clocks),
on the layout of commit 5106833 (``start_and_duty``).

The records ``bench_weaknesses``, ``bist_faults``, ``netlist_results``,
``views`` and ``fill_klayout`` were made while their changes were developed
apart, each on the commit before them (268bf44) with its own change only. The
commit that such a record names is the one on the main line that holds the
same change. The merged design is measured in ``closure``.

============================= ================== ========= ========== ======== ======== ===== ===================== =======
Run                           Stage reached      WNS       TNS        Hold     Overflow DRC   Area                  Cells
============================= ================== ========= ========== ======== ======== ===== ===================== =======
`floorplan_east_stack`_       floorplan, failed                                               1,625.40 um
`constraint_check`_           placement, failed                                               2,014.74 um
`equivalence_pad_models`_     equivalence                                                     2,014.74 um
`place_first_full`_           placement          -4.261    -13,212.4  -0.694                  2,014.74 um, 59.61%   65,008
`window_width`_, W = 12       placement          -4.292    -4,892.1   -0.674                  2,079.00 um, 60.22%   83,825
`window_width`_, W = 8        placement          -1.886    -4,026.9   -0.685                                        68,100
`mutants_first`_              bench, mutants
`mutants_pressure`_           bench, mutants
`scan_stitch`_                scan chains        -2.327    -4,358.9   -0.678                  2,003.40 um           68,100
`pixel_pipeline`_             scan chains        -1.912    -36.7      -0.668                  2,029.86 um, 58.45%   72,409
`netlist_sims`_               scan chains, BIST
`layout_checks`_              routing            -0.061    -0.061     -0.026            0     2,029.86 um, 60.69%
`signoff_logic`_              sign-off, failed   -0.631    -26.5      -0.203
`pad_supply`_                 routing            -0.240    -1.059     0.011             0     2,029.86 um, 58.44%   72,409
`first_pass`_                 sign-off           0.000     0.000      0.163    0        0     2,029.86 um, 55.86%   72,109
`equivalence_two_steps`_      equivalence                                                     2,029.86 um           72,109
`filled_pass`_                sign-off           0.000     0.000      0.082    0        0     2,029.86 um, 55.86%   72,109
`views`_                      hand-off views     0.000     0.000      0.082                   2,029.86 um, 55.86%   72,109
`netlist_results`_            routed netlist,
                              scan and BIST
`bist_faults`_                bench, mutants,
                              BIST
`bench_weaknesses`_           bench, mutants
`fill_klayout`_               GDS fill, density                                               2,029.86 um
`closure`_                    sign-off, stopped  0.000     0.000      0.094    0        1     2,029.86 um, 56.03%   72,853
`release_1.0`_                sign-off, release  0.000     0.000      0.094    0        0     2,029.86 um, 56.03%   72,818
`fill_coupling`_              timing, fill bound -0.595               0.058                   2,029.86 um, 56.03%   72,853
`fill_coupling`_, keep-out    timing, fill bound +0.017               0.086                   2,029.86 um, 56.03%   72,853
`release_1.1`_                sign-off, release  0.000     0.000      0.094    0        0     2,029.86 um, 56.03%   72,818
`release_1.2`_                sign-off, release  0.000     0.000      0.094    0        0     2,029.86 um, 56.03%   72,818
`release_window`_             routed netlist,
                              release window
`fill_extraction`_            timing, fill       +0.075               0.087                   2,029.86 um, 56.03%   72,818
                              extracted
`release_1.3`_                sign-off, release  0.000     0.000      0.099    0        0     2,029.86 um, 55.88%   72,316
`rtl_repairs`_, first layout  sign-off, failed   -0.159               -0.004   0        0     2,029.86 um, 55.80%   72,339
`rtl_repairs`_                sign-off, release  0.000     0.000      0.112    0        0     2,029.86 um, 55.80%   72,339
`start_and_duty`_             sign-off, release  0.000     0.000      0.112    0        0     2,029.86 um, 55.80%   72,339
============================= ================== ========= ========== ======== ======== ===== ===================== =======

.. _floorplan_east_stack: floorplan_east_stack.rst
.. _release_1.0: release_1.0.rst
.. _release_1.1: release_1.1.rst
.. _release_1.2: release_1.2.rst
.. _release_1.3: release_1.3.rst
.. _rtl_repairs: rtl_repairs.rst
.. _start_and_duty: start_and_duty.rst
.. _release_window: release_window.rst
.. _fill_extraction: fill_extraction.rst
.. _constraint_check: constraint_check.rst
.. _equivalence_pad_models: equivalence_pad_models.rst
.. _place_first_full: place_first_full.rst
.. _window_width: window_width.rst
.. _mutants_first: mutants_first.rst
.. _mutants_pressure: mutants_pressure.rst
.. _scan_stitch: scan_stitch.rst
.. _pixel_pipeline: pixel_pipeline.rst
.. _netlist_sims: netlist_sims.rst
.. _layout_checks: layout_checks.rst
.. _signoff_logic: signoff_logic.rst
.. _pad_supply: pad_supply.rst
.. _first_pass: first_pass.rst
.. _equivalence_two_steps: equivalence_two_steps.rst
.. _filled_pass: filled_pass.rst
.. _views: views.rst
.. _netlist_results: netlist_results.rst
.. _bist_faults: bist_faults.rst
.. _bench_weaknesses: bench_weaknesses.rst
.. _fill_klayout: fill_klayout.rst
.. _closure: closure.rst
.. _fill_coupling: fill_coupling.rst
