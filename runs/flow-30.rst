flow-30: release 2.1's replica with equal tap loads
=====================================================

flow-30 built commit b58ca59 on 8 threads: the replica of flow-29 with its sampled cells 4.32 um apart,
each group of four taps beside its four sample registers (design review W8), an 18-bit position (W12),
a setup false path that no longer takes ``replica_sampled`` (W10), and S = 35, B = 100 with counts 88,
137 and 205 from the equal-load estimate. The stages took 40 s (synthesis), 351 s (placement), 122 s
(clock tree), 928 s (global route), 647 s (route), 684 s (eco, antenna repair included) and 48 s
(final). The flow's own final report gives setup +0.076 ns and hold +0.132 ns at the slow corner.

Calibration
-----------

The sign-off command's extraction (``signoff run --only parasitics``, 78 s) gave the tap check and the
raster budget these figures, and the fit these S and B:

=============================== ================= ================= =================
Figure                          slow              typical           fast
=============================== ================= ================= =================
replica count (constraints)     86 (88)           134 (137)         203 (205)
balance position                3,027.5           4,758.9           7,163.7
balance slack each side (ns)    0.272             0.459             0.561
coarse step (ns)                0.2046            0.1267            0.0849
fine step, of a coarse step     0.472             0.461             0.473
residual at S = 35, B = 100     -0.0939           -0.0836           -0.0526
residual at S = 35, B = -37     +0.0156           -0.0158           -0.0072
=============================== ================= ================= =================

At the global route stage, with placement parasitics, the counts were 85, 134 and 201 and the fit
S = 35, B = -59 left 0.0078 ns. At the typical corner the counts lie 0.410 of the way from the slow to
the fast corner and the balances 0.419, so the equal loads of W8 removed the curvature of flow-29
(0.436). What is left of the residual is the counts' rounding: half a count is 0.014 ns at the slow
corner. ``check-taps`` failed on this build, as it must, since its ties and constraints held the
estimate: ``FAIL: slow_1p08V_125C is timed at count 88 (code 11/1), the replica counts 86 (code
11/1)`` and ``FAIL: position 2910 lies -0.0939 ns from the balance, 0.020 ns allowed``. Commit 0b163f9
holds the refit, S = 35 and B = -37 with the counts 86, 134 and 203.

Raster window
-------------

``make raster-codes`` timed every code at each corner on this layout. At S = 35 and B = -37 the counts
that ``check-raster-window`` covers (5% below less one to 5% above plus one) take these codes, and the
worst of their rows keeps:

=========== =============== ================= ========================= =========================
Corner      Counts          Codes             Worst setup (ns)          Worst hold (ns)
=========== =============== ================= ========================= =========================
slow        80 to 92        11/0 to 12/1      +0.130 (12/1)             +0.129 (11/0)
typical     126 to 142      17/1 to 19/1      +0.343 (19/1)             +0.315 (17/1)
fast        191 to 215      26/1 to 29/1      +0.424 (29/1)             +0.440 (26/1)
=========== =============== ================= ========================= =========================

The codes inside the window are 10/1 to 13/0 at the slow corner (hold +0.023 ns at 10/1, setup
+0.018 ns at 13/0), 15/0 to 21/1 at the typical corner and 21/1 to 31/1 at the fast corner.
The slow corner's worst row keeps 0.129 ns against release 2.0's -0.003 ns: a count is now 0.028 ns
rather than 0.078 ns, so the counts that the check covers take the four codes 11/0 to 12/1, where
release 2.0's took 10/1 to 13/0.

The budget of the chip specification's Output path, item by item, leaves +0.051, +0.273 and +0.401 ns
each side; the rows keep more, since the items' worst cases do not meet in one count.
