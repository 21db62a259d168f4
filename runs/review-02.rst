review-02: review of release 2.1's output path plan
====================================================

Release 2.1 replaces release 2.0's replica of 96 ``sg13g2_dlygate4sd3_1`` with 240
``sg13g2_dlygate4sd1_1``, sampled at taps 64 to 239, and widens the count to 8 bits (chip
specification, Output path). The plan and its first RTL (commit 775d60e) were read against the
chip specification, the interface specification and the constraints before the first full run. Its
figures come from the kit's Liberty (OpenSTA, a chain of 240 cells behind an ``sg13g2_sdfrbpq_1``, each
tap loaded by the next cell, a sample register's D pin of 2.77 fF and 0.16 fF/um of wire) and from
flow-29's placed database, read with placement parasitics and ideal clocks. On release 2.0's build the
same reading gives counts of 31, 51 and 74 against the routed 30, 48 and 73. The results are rows W8 to
W14 of the design review.

Budget
------

Each side of the window at the balance, in ns. The plan's column is its estimate (counts 82, 133 and
205, S = 33, B = -310); the placed column fits S = 35 and B = 358 to flow-29's placed counts of 95, 148
and 212; the even column is the Liberty chain with every sampled tap equally loaded (counts 96, 149 and
222, S = 33, B = 161).

=================================== ======================= ======================= =======================
Item (ns)                           slow: plan/placed/even  typical                 fast
=================================== ======================= ======================= =======================
balance slack (flow-25, flow-28)    +0.263                  +0.452                  +0.551
5% of the count                     0.110 / 0.135 / 0.129   0.108 / 0.128 / 0.121   0.115 / 0.126 / 0.125
one count of drift                  0.027 / 0.028 / 0.027   0.016 / 0.017 / 0.016   0.011 / 0.012 / 0.011
code against position               0.069                   0.042                   0.029
fit residual                        0.015 / 0.041 / 0.009   0.015 / 0.041 / 0.008   0.015 / 0.027 / 0.008
left                                +0.042 / -0.010 / +0.030 +0.271 / +0.225 / +0.265 +0.381 / +0.357 / +0.379
=================================== ======================= ======================= =======================

The plan's arithmetic holds for its inputs, but its counts are 20 ns over the cell's rising delay at
7 fF on every cell. The first 64 cells drive only the next cell and run at about 0.19 ns at the slow
corner, so the counts are higher, B turns positive and 5% of the count grows. The abutted placement let
the sample registers, four to 15.36 um of cells, fall up to 56 um behind their taps, and the cell delay
grew along the line from 0.2245 to 0.278 ns at the slow corner, so the three counts no longer lie on one
line with the balances (W8, W9).

Cases
-----

================================================== ===================================================================
Case                                               Result
================================================== ===================================================================
count 64 (tap 64 still low)                        code 9/1 at S = 33, B = -310; reached only with a replica about 55%
                                                   slower than the slow corner (tap 64 at 12.7 ns against 19.7 ns)
count 240 (tap 239 high)                           code 31/1; reached only with a replica about 14% faster than the
                                                   fast corner (tap 239 at 22.9 ns)
saturation, p >= 8,128                             counts 237 to 240 at S = 33, B = -310; no corner reaches them
counts a corner reaches, 5% and one count          89 to 101, 140 to 156 and 200 to 224 (placed), all inside 64 to 239
negative position                                  unreachable, 64 S - B > 0
count encoding, bubble or metastable sample        the first low tap wins, so a late high beyond the edge changes
                                                   nothing and a low below it costs the bubble's depth (W11)
override codes                                     unchanged logic: taken after the synchronizer, one steady cycle and
                                                   a quiet edge; clearing returns the latest count's code
scan shift                                         every sample register shifts; the ``out_clk`` chain grows from 518
                                                   to 600 flops
scan capture                                       the 176 samples capture unknown taps; the count and code registers
                                                   capture values computed from shifted samples (W13)
output reset during a measurement                  the chain empties within about 59 ns against a reset of at least
                                                   138.9 ns; the first record leaves at the first measured code
``DELAY_CTRL`` after ``rst_n``, before a count     count 0, which no measurement gives, and the code of count 0 (W13)
``DELAY_CTRL`` while a new count arrives           tap and count cross together on one toggle, held 80 ns
setup false path, launch to samples                hold +5.00 ns at tap 64 at the fast corner; the pulse's falling edge
                                                   and older edges never reach a sample in time
case analysis of the code registers                the plan's counts gave codes 12/0, 18/1 and 27/1 against 13/1, 20/1
                                                   and 28/1 at the placed counts, until the refit (W9)
================================================== ===================================================================

Findings W10 (the false path's pattern also took ``replica_sampled``) and W12 (a 17-bit position
wrapped for S c - B of 65,536 or more, reachable only with S of 239 or more) were fixed before flow-30,
and W14 (the bench and the checks must land with the RTL) before the refit of S and B.
