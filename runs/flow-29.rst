flow-29: first layout of the release 2.1 replica
=================================================

flow-29 built commit 775d60e on 8 threads: the replica of 240 ``sg13g2_dlygate4sd1_1`` with sample
registers on taps 64 to 239, S = 33 and B = -310 from the Liberty estimate. It was stopped in detailed
routing once its placement showed the fault of design review row W8, and it has no routed figures.

Synthesis gave 26,920 cells (26,560 in flow-27) and 472,485 um² without buffers (464,843). Placement took
247 s, the clock tree 95 s and global routing 1,084 s, with no overflow; the flow's own worst slack at
global route, -4.460 ns, is flow-28's -4.468 ns, the raster ports' budget before the sign-off view.

The placement stage set the 240 cells abutted in one row and the 176 sample registers four to a register
width in the rows around it, from tap 64's x. Four registers take 16.8 um against 15.36 um of four
cells, so each register fell 0.36 um a tap behind its tap, 56 um at tap 239, and the taps' loads grew
along the line. Timed from ``replica_launch`` to each sample register on the global-route database
(placement parasitics, propagated clocks), the counts were 85, 133 and 195, and the reports of the
updated checks on the same database gave:

=============================== ================= ================= =================
Figure                          slow              typical           fast
=============================== ================= ================= =================
replica count (constraints)     85 (82)           133 (133)         195 (205)
balance position                3,024.7           4,739.5           7,116.7
coarse step (ns)                0.1998            0.1260            0.0863
fit S = 37, B = 144, residual   -0.0185           +0.0185           -0.0154
=============================== ================= ================= =================

The counts lie 0.436 of the way from the slow to the fast corner at the typical corner, against 0.419
for the balances and 0.419 for release 2.0's replica, so the best fit leaves 0.0185 ns, close to the tap
check's 0.020 ns. The placement stage now spaces the sampled cells at a quarter of the registers' pitch
(flow-30).
