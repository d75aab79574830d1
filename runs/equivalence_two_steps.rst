Equivalence in two steps
========================

The CI run of commit 78a7bb3 stopped at the equivalence check: the proof of
the stitched netlist against the RTL ended without an answer (exit 2). The
same job gave the same verdict on this machine. Each job below was run with
the netlists of that commit, at 6 to 8 threads.

::

    diagnosis: registers without partner (none found): golden _38836_[0], ... and 166 more
    diagnosis: 504 points rest on registers without partner and were not compared in full
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 5200 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

=============================================== ============================ ============
Job                                             Verdict                      Time
=============================================== ============================ ============
RTL against stitched netlist, budget 600 s      inconclusive (no relation)   about 4 min
same, budget 1,800 s                            inconclusive (no relation)   5 min 39 s
same, reference without assertions              inconclusive (no relation)   4 min 36 s
same, reset named (rst_ni, spi_cs_ni, trst_ni)  inconclusive (budget spent)  14 min 32 s
RTL against synthesized netlist                 equivalent                   29 s
RTL against placed netlist                      inconclusive (no relation)   5 min 22 s
synthesized against stitched netlist            equivalent                   11 s
=============================================== ============================ ============

The budget did not decide it: the search ended at the same point with three
times the time. The synthesized netlist is proved against the RTL, and the
placed netlist is not, so the step that the search cannot follow is the
placement repair, which restructures logic for setup (commits 575176d and
48084b5 added it after the last passing run). The synthesis stages that guide
the search from the RTL describe the synthesized netlist, not the repaired one.

The golden registers without partner are the pixel event numbers
(``u_pixel_cluster.queue_number_q``, ``end_number_q`` and the number field of
the pixel bank's directory entries), which only the merger's assertion
``a_same_event`` reads. Synthesis removes them, as nothing that reaches a port
reads them. They are the same in the passing proof against the synthesized
netlist, so they are not what stops the direct proof.

The check is now two proofs, both of mode ``replace`` (each power-up of the
candidate acts as one power-up of the golden): the RTL against the
synthesized netlist, guided by the synthesis stages, and the synthesized
netlist against the stitched one, both read as cells. The two claims chain
into the claim for the stitched netlist against the RTL.

With the two proofs, ``make synth place stitch equivalence`` from an empty
build folder passed: both jobs exit 0, in about 30 s and 11 s. The check was
run once on a bad input: in a copy of the stitched netlist, one
``sg13g2_xor2_1`` of the datapath (``_062597_``) was drawn as
``sg13g2_xnor2_1``. The second job then ended with exit 2 after 70 s ("no
run was found that reaches a case in which the designs part"), and since
only exit 0 passes, the check failed.
