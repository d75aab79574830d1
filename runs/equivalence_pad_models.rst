Equivalence: pad cells and the held scan enable
================================================

The equivalence check proves the placed netlist against the RTL with
``scan_en_i`` and ``test_mode_i`` held at 0. Its first run on the placed netlist
of the whole RTL (64,775 cells, 11,771 scan flops) failed:

::

    diagnosis: points that differ, with registers paired by name or behaviour (11769):
      _41398_[0]:data, _41399_[0]:data, _41400_[0]:data, _41401_[0]:data and 11765 more
    Verdict: NOT-EQUIVALENT (exit 1)

Every scan flop differed at its data. The checker takes cells marked as pads
in their Liberty (``pad_cell : true``) for boxes and compares them at their
pins, so the pad output behind ``scan_en_i`` was a free input in both designs.
The RTL has no scan mux, while each scan flop then chose between its data and
its scan input.

The pads are now given to the checker as models that pass their value through,
and their Liberty is left out of the job. The synthesis stages that guide the
search also name the pad cells, and without a definition none of them could be
read. On the RTL of that time without the pixel clusterizer the search then ran
out of its budget:

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 851 s; ... ladder left out: no stage is read

The flow therefore appends the models to its copies of the stages as well.

=========================================== ================= ========
Job                                         Verdict           Time
=========================================== ================= ========
pads as Liberty boxes, stages read          not equivalent    140 s
pad models, stages unread                   inconclusive      851 s
pad models in the designs and the stages    equivalent        18 s
=========================================== ================= ========

The reference's findings name undriven nets and unknown values, so the job
takes ``golden_x: dont_care`` as the reference writer advises. Glitches and
crossings are not checked under ``control_rule: off``, and the scan modes are
left to the scan simulation.
