flow-35: calibration offset B = -78
===================================

flow-35 built release 2.1's sources with B = -78 (commit aed5c2f), four of the offset's tie cells from
flow-31's B = -37, with the constraints timing counts 85, 133 and 201. B = -78 lies inside the offsets
that pass the tap check on flow-31 (-93 to -43) and flow-32 (-91 to -75), and keeps the slow corner's
code at 12/0 from count 84 to 87. It ran on 8 threads at low priority beside flow-34 and the closing
run's flow, so its stage times are long (global route 791 s, route 1,617 s, eco 1,068 s). The flow's
own final report gives setup +0.040 ns and hold +0.097 ns.

The sign-off command's timing checks (the same subset as flow-34's) fail on setup alone: -0.037 ns on
the same node SRAM read path, ``u_bank1_hi`` ``A_DOUT[19]`` to ``read_word[19]`` (the SRAM's
clock-to-output 6.87 ns). Hold is +0.055 ns. The flow's own final report, at +0.040 ns for its worst
endpoint, reads at least 0.077 ns better than the sign-off extraction.

The tap check fails at the fast corner alone:

=============================== ================= ================= =================
Figure                          slow              typical           fast
=============================== ================= ================= =================
replica count (constraints)     85 (85)           133 (133)         201 (201)
balance position                3,044.5           4,764.7           7,175.3
residual at S = 35, B = -78     +0.0068           -0.0159           -0.0210
=============================== ================= ================= =================

Every count equals the constraints' count, and the fast position lies 1 ps beyond the 0.020 ns
allowed, as on flow-33. The slope between the slow and fast balances of this build is 35.6 units a
count: with S = 35, an offset that brings the fast position within 0.020 ns puts the slow one
further from its balance, and the fit to this build is S = 36, B = 30 (residuals -0.0116, -0.0034 and
+0.0103 ns). The raster window is met at every corner: slow +0.156 / +0.119 ns (setup / hold),
typical +0.348 / +0.315, fast +0.427 / +0.399. The candidate was set aside.
