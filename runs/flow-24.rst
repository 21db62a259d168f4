flow-24: first release 2.0 layout, a line of short delay cells
===============================================================

flow-24 is ``make final`` at 8 threads on commit 6756c02 and the two fixes of design review rows V1
and V2 (e2d7134): release 1.2's RTL with the output path redesigned. Each data bit's coarse line was
31 ``sg13g2_dlygate4sd1_1`` with 32 taps, the fine stage one ``sg13g2_buf_1``, and the calibration
rounded p = S c - B to half a coarse step with S = 85 and B = -190 from the kit's Liberty. The
placement stage fixed each column's 48 cells in seven rows of its pad's 80 um and the replica in the
strip above them. ``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
judged the build, and ``check-taps``, ``raster-budget`` and ``check-raster-window`` ran on that
extraction at 4 threads. The flow's stages took 26 s (synthesis), 267 s (placement), 93 s (clock
tree), 917 s (global route, no overflow), 552 s (route), 936 s (antenna repair) and 40 s (final).

Result
------

The columns are alike (``check-columns``: 17 columns of 48 cells, masters, offsets and orientation),
and every corner's coarse step is within the window: 0.236, 0.138 and 0.102 ns at the slow, typical
and fast corners. The typical and fast corners meet every row of the window check. The slow corner
does not:

======================================= =============== =============== ===============
Figure                                  slow            typical         fast
======================================= =============== =============== ===============
replica count (constraints)             30 (29)         48 (47)         73 (72)
balance position, slack each side       2,699, +0.207   4,304, +0.573   6,513, +0.699
coarse step at the balance (ns)         0.236           0.138           0.102
fine step, share of a coarse step       0.098, 0.41     0.057, 0.41     0.040, 0.42
code at the count, setup / hold (ns)    10/1: +0.247 /  16/1: +0.631 /  24/1: +0.795 /
                                        +0.184          +0.520          +0.596
5% either side, worst (ns)              -0.042 (hold)   +0.381          +0.501
5% and one count of drift, worst (ns)   -0.042 (hold),  +0.330          +0.464
                                        -0.017 (setup)
======================================= =============== =============== ===============

::

    slow_1p08V_125C: count c 29, position 2655, slope 85, offset -190
    26    9/1         0.521     -0.042  5% and drift
    32    11/1       -0.017      0.391  5% and drift
    FAIL: 3 of 9 rows miss the raster window (2 5% and drift, 1 5%)

The window at the slow corner is 0.431 ns wide at the balance, against 0.50 ns in release 1.2
(eco-02). The cause is the cell: ``sg13g2_dlygate4sd1_1`` falls 12% slower than it rises at every
corner (kit Liberty at 50 ps input slew and 6 fF: 0.221 ns rise, 0.248 ns fall at the slow corner),
so the 10.5 cells of the slow corner's line delay a falling edge about 0.28 ns more than a rising one.
The window must hold both edges of every bit, and that spread comes off it. ``sg13g2_dlygate4sd3_1``
differs by 5% and ``sg13g2_buf_1`` not at all (0.114 ns both ways). The calibration scan over S 0 to
255 and B -1,500 to 1,500 found no pair that meets both the window with 5% and drift and the tap
check's 0.020 ns residual on this layout. The fine buffer is also 0.41 of a coarse step rather than the
half that the rounding assumes.

The next layout (flow-25) builds the line from ``sg13g2_buf_1`` in pairs: two buffers are one coarse
step (about 0.23 ns at the slow corner, as before), and the fine buffer, the same cell, is then about
half a step.

Other findings
--------------

- Electrical failed on the fine code register's net: ``fine_tap_active`` drove its 17 selects and the
  report register unbuffered (20 loads, 415 fF in the scan mode, select slew 2.641 ns at the slow
  corner), because the flow's electrical repair freed only ``tap_active`` from case analysis. The flow
  now frees both (commit 9fdc947).
- Slack failed on the node SRAM read into ``read_word[58]``, -0.105 ns at the slow corner, the path that
  flow-23 fixes by placement.
- Hold +0.023 ns at the fast corner; clocks 22 of 22; the floorplan check gives 54.0% utilization.
