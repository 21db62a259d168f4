flow-34: calibration offset B = -75
===================================

flow-34 built release 2.1's sources with B = -75 (commit dd49398), which changes five of the offset's
fourteen tie cells from flow-31's B = -37, and with the constraints timing counts 85, 133 and 201. With
S = 35, the offsets that pass the tap check are -93 to -43 on flow-31, -91 to -75 on flow-32 and -69 to
-57 on flow-33, each from that build's counts and balances; B = -75 lies in the first two, and keeps the
slow corner's code at 12/0 for every count from 84 to 87, so that the flow, which times the slow
corner's code, times the same code whichever of those counts the layout gives. It ran on 8 threads
beside another flow, so its stage times are longer than alone (place 196 s, global route 725 s,
route 581 s, eco 878 s). The flow's own final report gives setup +0.056 ns and hold +0.090 ns.

The sign-off command's timing checks (``--only size, equiv, parasitics, electrical, slack, corners,
clocks, constrained, exceptions, sdc``) fail on setup alone: -0.021 ns on the node SRAM read path
``u_bank1_hi`` ``A_DOUT[19]`` to the update hazard's ``read_word[19]``, the endpoint that missed in
flow-32. The SRAM's clock-to-output takes 6.85 ns of the 8.68 ns period and the wire to the update
hazard two buffers (0.65 ns). Hold is +0.037 ns, within the bar but below release 2.0's +0.057 ns.

The tap check fails:

=============================== ================= ================= =================
Figure                          slow              typical           fast
=============================== ================= ================= =================
replica count (constraints)     85 (85)           134 (133)         202 (201)
balance position                3,022.9           4,740.8           7,144.0
residual at S = 35, B = -75     +0.0219           +0.0119           +0.0003
=============================== ================= ================= =================

The counts are flow-31's, and the slow position lies 2 ps beyond the 0.020 ns allowed. The raster window
is met at every corner: slow +0.120 / +0.123 ns (setup / hold), typical +0.321 / +0.311, fast
+0.410 / +0.399. Over flow-30 to flow-34 the slow balance lies between 3,018.6 and 3,043.4
(0.020 ns), and each corner's count takes one of two values, so that the offsets that pass on a build
span 12 to 50 units and move from build to build by more than that. The node SRAM read path's setup
ranged from -0.037 to +0.058 ns over the same builds. The candidate was set aside.
