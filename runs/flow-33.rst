flow-33: a one-tie refit of the calibration offset
==================================================

flow-33 built release 2.1's sources with B = -53 (commit f5a8cf3), which differs from flow-31's B = -37
in one tie cell, ``offset[4]``, and with the constraints timing flow-31's counts 85, 134 and 202. On
flow-31, B = -53 leaves -0.0120, -0.0114 and -0.0144 ns, so the one tie was to move the placement as
little as a refit can. It ran on 8 threads; the flow's own final report gives setup +0.099 ns and hold
+0.145 ns.

The sign-off command's timing checks (``--only parasitics, slack, electrical, clocks, corners,
constrained, exceptions, sdc, size, equiv``) all pass: setup +0.027 ns and hold +0.065 ns. The tap
check (8 threads, 415 s) fails:

=============================== ================= ================= =================
Figure                          slow              typical           fast
=============================== ================= ================= =================
replica count (constraints)     85 (85)           133 (134)         201 (202)
balance position                3,018.6           4,739.2           7,152.4
residual at S = 35, B = -53     +0.0075           -0.0155           -0.0210
=============================== ================= ================= =================

The counts are flow-32's, one below flow-31's at the typical and fast corners, and the fast corner's
code is 27/1 where the constraints time 28/0. The fast position lies 1 ps beyond the 0.020 ns that the
check allows. flow-32 and flow-33, whose offsets differ in five tie cells, gave the same counts, and
both differ from flow-31 in the constraints' count table as well as in the ties; which of the two moved
the counts is not shown. The fit to this build is S = 36, B = 53 (largest residual 0.0100 ns), which
changes the slope's tie cells too. The window was not timed on this build.
