Fill-aware extraction
=====================

Sign-off extracts the routed database, which holds no metal fill, so its
timing does not see the capacitance of the fill that the GDS alone holds. The
geometric bound of ``runs/fill_coupling.rst`` counted fill beside a wire and
on the layers next above and below it, but no fill two or more layers away, so
it was no upper bound. ``make check-fill-coupling`` now extracts the layout
again with the fill in the database and times every mode with the result.

Method
------

``scripts/fill_boxes.py`` lists every fill shape of the GDS's fill cell
``cic_chip_FILL`` (datatype 22 on Metal1 to TopMetal2). ``flow/fill_extract.tcl``
reads the final DEF and puts each shape into the database as a wire of one
special net of ground type, so that the router's extractor counts every fill
shape near a wire, on any layer that its rules reach, as ground capacitance
and as a shield between wires. It reads the extraction rules that sign-off
reads (``IHP_rcx_patterns.rules``) and the cut resistances of the technology
LEF, extracts the nominal corner, and writes the parasitics once with the fill
and once without it. ``scripts/fill_coupling.py --extracted`` writes the
nominal file again with sign-off's capacitance units of 1.12 pF at the slow
corner and 0.88 pF at the fast one, times every mode with the routed netlist,
the corner's Liberty and ``constraints/MODE.sdc`` with clocks propagated,
first with sign-off's own parasitics and then with the fill, and fails on any
endpoint below zero or any driver left without parasitics.

Real fill floats. Held at ground it adds more capacitance than it does
floating, so the result errs high.

Release 1.2 layout
------------------

On the release 1.2 layout (GDS sha256 ``ee81fec9773c...``, DEF ``ff2c2daa328e...``,
netlist ``0dcd6d82fd4a...``) and its sign-off parasitics, with the release
window of ``rst_ni`` in the constraints, the extraction took 19 s with the
639,579 fill shapes and 17 s without them, at two threads.

========================================== ============
Parasitics at the nominal corner           Total
========================================== ============
sign-off's extraction, 97,435 nets         1,181.646 pF
this extraction without fill, 97,491 nets  1,193.762 pF
this extraction with fill                  1,266.602 pF
========================================== ============

The fill adds 72.840 pF (6.10%), against 206.405 pF (17.47%) of the geometric
bound, and the router's extractor reads 1.0% more than sign-off's without any
fill. The worst slack of each path class, sign-off's parasitics before and the
extraction with fill after:

============ ====== ================== ================ ================
Mode         Corner register           reset            input port
============ ====== ================== ================ ================
func         slow   +0.065 -> +0.075   +0.341 -> +0.292 +0.686 -> +0.594
scan_shift   slow   +16.084 -> +16.057 none             +2.978 -> +2.972
func         fast   +0.131 -> +0.133   +0.307 -> +0.317 +1.576 -> +1.542
scan_shift   fast   +0.094 -> +0.087   none             +1.173 -> +1.168
============ ====== ================== ================ ================

The first two rows are setup, the last two hold; bist and scan_capture give
the figures of func and scan_shift. No endpoint of any mode is below zero at
either corner.

Check of the check
------------------

The check was run once on a copy of the extraction with fill in which every
capacitance was tripled. It failed as it must:

::

    FAIL fill coupling: endpoints below zero with the fill: func fast hold register: 6; func fast hold reset: 11;
    func slow hold input_port: 1; func slow hold reset: 14; func slow setup output_port: 9; func slow setup
    register: 6447; func slow setup reset: 435; scan_shift fast hold register: 11; ...

What it leaves out
------------------

* The fill is held at ground. The extractor has no floating conductor, so the
  smaller coupling of floating fill is not computed.
* The extractor's rules reach a limited number of layers and neighbours
  around each wire. Fill beyond that reach is not counted.
* The extraction is the router's, not sign-off's, and reads about 1% more
  capacitance without fill. The slack after is therefore not sign-off's figure
  with fill added, but the router's extraction with fill.
* The typical corner is extracted and scaled, not timed.
