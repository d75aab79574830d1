First mutant run
================

The first mutant run on the whole bench (commit 5a73cf4) caught 23 of the 30
mutants drawn over all modules and 13 of the 20 in control logic, against
bars of 26 and 14. A test-mode step was then added to the smoke run: an SPI
read of ``ID`` clocked by ``clk_i``, and pulses of test mode wherever a data
line is high while events go out. The second run, with the SPI read alone,
caught 24 and 13, and the third, with the pulses as well, 25 and 13.

================================= ============ ============
Run                               All (of 30)  Control (20)
================================= ============ ============
bench as first written            23           13
with the SPI read in test mode    24           13
with the test-mode pulses         25           13
same bench, window of 8 columns   24           13
================================= ============ ============

The last row is from CI's run at commit cadb8ca. The draw moved with the
narrower window: the scan-out and SPI-clock survivors stay caught, and two
new survivors lie in the pixel clusterizer's window and table logic.

Survivors of the third run
---------------------------

Three need a macro that fails its March test, which no bench of the chip can
make, because the kit's models are good memories:

* the strip bank collar's registered ``A_BIST_EN`` stuck at 0,
* a hit-map buffer collar's ``fail_q`` stuck at 0,
* the long sequencer's ``check`` bit stuck at 0.

One changes no output: the read enable of the output buffer stuck high during
writes only refreshes the macro's output latch, which the wrapper loads into
its read register only after a read.

One moves ``A_BIST_EN`` by a cycle inside the BIST sequence of ``mbist_ctrl``,
which the pads cannot see.

The others wait for better tests:

* the hit-map buffer of chip 2 granting a strip read while the pixel
  clusterizer reads, which needs the two readers on one buffer in one cycle,
* six mutants inside the pixel clusterizer (label compare, release flags and
  the run carry), where the random and directed maps do not yet reach the
  cases that tell them apart.

The mutants stay open in ``signoff/pending`` until the bars are met. The
record "Mutants after the pressure run" has the counts after the tests that
answered the buffer and pixel clusterizer survivors.
