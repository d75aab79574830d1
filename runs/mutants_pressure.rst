Mutants after the pressure run
==============================

The mutant run on commit c8a9c97 caught 24 of the 30 mutants drawn over all
modules and 12 of the 20 in control logic, against bars of 26 and 14. Of
the survivors, one needed the two clusterizers to read the hit-map buffer of
chip 2 in the same cycle, and four in the pixel clusterizer's label table
and merge logic needed more clusters at once than any case held. The
test-mode pulses of the smoke run were then narrowed to ``fe_clk_o`` and
``dclk_o``, because a stitched netlist shows its chain ends on ``dout_o``,
which freed the chain 3 scan-out multiplexer stuck in functional mode.

The pressure run was added for both. Its readers case makes the strip
clusterizer ask for chip 2's strip words while the pixel clusterizer reads
chip 2 of an older event, eight times in four events, with strip rows that
differ from every chip 2 pixel row. Its labels case holds 120 clusters open
in one row pair, joins 60 clusters through one row, and adds a dense random
map. The run takes 1.5 s in Verilator, and the bench 37.6 s in all at four
runs at a time on a loaded machine (``rtl_simulation_s``).

::

    all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control fail 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    16,all,caught,test=pressure,"rtl/hitbuf.sv:30: '!pix_req_i' stuck at 1, ..."
    108,control,caught,test=pressure,"rtl/pixel_table.sv:84: 'any[2*node] || any[2*node+1]' inverted ..."

=================================== ============ ============
Run                                 All (of 30)  Control (20)
=================================== ============ ============
commit c8a9c97                      24           12
pressure run, smoke without dout_o  26           13
=================================== ============ ============

Both runs used ``signoff run signoff/cic.toml -j 4 --only mutants``, and the
second took 746 s. Coverage still passes with 99.3% of lines and 97.9% of
branches.

Survivors
---------

The control bar is missed by one. Three control survivors and one of the
others act only in the memory test:

* the collar of hit-map buffer 3 with ``fail_q`` stuck at 0, the long
  sequencer's ``check`` bit stuck at 0, and the strip bank collar's
  ``bist_en_q`` stuck at 0 each hide a failing read, and the kit's models
  never fail,
* ``second_q`` inverted in the ``ENABLE`` state starts the sequencers one
  cycle earlier and lowers ``A_BIST_EN`` one cycle earlier, which the pads
  cannot see.

Four control survivors change no output by our reading of the RTL, which
the sign-off's proof did not settle in its time:

* ``label != '0`` stuck at 1 in the relabelling of the edge labels and of
  the next step's labels maps a zero label through the slots whose label is
  zero, and the survivor of such a slot is zero,
* ``carry_valid_q`` never loaded adds a carry only at a first step or a
  retirement, where the carry is always zero,
* ``word_valid_q`` stuck at 1 in ``starving`` releases held records between
  row pairs, when every held record has been released at the end of the row
  pair already.

Of the other survivors, the output buffer's read enable held high during
writes only refreshes the macro's output latch, the chain 3 scan-out
multiplexer stuck in functional mode shows only where the RTL ties the chain
end. The last inverts slot 4's own entry in one row of the first squaring
round of the window's closure. Every row but slot 4's reaches slot 4 through
its own entry too, so the closure is the same. In slot 4's row it would
close every cluster that only slot 4 holds, which the bench's maps have
many of, so the inverted term is taken to be in another row.

Not checked
-----------

The readers case is timed against the clusterizers at the window of 8
columns. A change of either pipeline can move the reads apart without any
test failing, and only the mutant run shows it. The gate-level runs of the
new run and of the narrowed smoke check were not made here.
