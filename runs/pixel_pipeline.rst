Pixel clusterizer pipeline
==========================

At commit 5f95b10 the worst placed paths ran through the pixel clusterizer's
label table, from the release flags and the operation stage into the table
entries, and 4,027 ns of negative slack were spread over thousands of
endpoints. The clusterizer was reworked at commit 502dd69: the runs of
occupied columns and the slots they touch are worked out one step ahead, the
merge closure starts from registered equalities, kept labels are resolved
through a map that lags one step instead of being rewritten in the merging
cycle, and the label table's read, modify and write is pipelined with
forwarding. Every bench run and the clusterizer's unit bench at W = 8 to 16
pass.

================= ======================== ========================
Figure (W = 8)    commit 5f95b10           commit 502dd69 (CI run)
================= ======================== ========================
cells             68,100                   72,409
logic cells       62,279                   62,491
func WNS placed   -1.886 ns                -1.579 ns
func TNS placed   -4,026.9 ns              -23.7 ns
func WNS stitched -2.327 ns                -1.912 ns
scan chains       8 x 1,336 to 1,337, 21   8 x 1,367, 19 latches
                  latches
mutants           24 of 30, 13 of 20       24 of 30, 12 of 20
================= ======================== ========================

The remaining placed misses are the framer's falling-edge output registers
to ``dout_o`` (-1.58 ns, where the forwarded clock has no tree yet and the
scan wire adds load) and four label-store bits of the clusterizer (down to
-1.46 ns). The clusterizer is still about 40,000 cells of the 72,000, so
size stays the main open item.
