bench-08: the release 2.0 output path
=====================================

bench-08 is ``signoff run signoff/wre_chip.toml -j 4 --only lock,design,bench`` and then
``--only coverage,mutants`` on the release 2.0 RTL, whose delay line has a coarse stage of 32 taps of
``sg13g2_dlygate4sd1_1``, a fine stage of one ``sg13g2_buf_1`` and a calibration that rounds
p = S c - B to half steps (interface specification, Delay calibration). The RTL is unchanged; the model,
the bench, its cell stand-ins and the cases follow the new specification.

Cause
-----

Release 1.2's bench on the release 2.0 RTL passed 7 of 18 items, and 11 of the 12 runs failed::

    fail run/test=workload: BENCH FAIL raster output changed 0.000 ns after the clock edge at 76680000 ps
    fail run/test=spi: BENCH FAIL register 0e reads 004fbf3f, expected 0000ff00 under mask ff80ff80

The stand-ins modelled only ``sg13g2_dlygate4sd3_1``, which is now the replica cell alone, so the line's
``sg13g2_dlygate4sd1_1`` cells took the kit's model without delay and every record left with the clock.
The buffer stand-in looked for the fine cells under ``g_fine_cell``, while the fine buffer is now
``u_fine_cell`` under ``u_delay_line.g_bit[i]``, so the fine stage had no delay either. The model, the
bench and the cases held release 1.2's code of a 4-bit coarse and a 3-bit fine tap, the ratio constant 96
and ``DELAY_CTRL`` fields at [3:0], [6:4], [11:8], [12] and [15:13].

Fix
---

- The model computes the code from p = S c - B as the specification gives it: h = (p + 64) >> 7, coarse
  tap h >> 1 and fine tap h mod 2, (0, 0) for a negative p and (31, 1) for p of 8,128 or more.
- The line cell has a stand-in of its own, 100 ps, beside the replica cell's 252 ps, and the fine
  buffer 50 ps. Count 79, which every run measures, gives code (27, 0) under S = 85 and B = -190 and
  leaves the data 2.7 ns after the clock, inside the window.
- ``DELAY_CTRL`` is read as a whole at every check of the code, so the fields at [4:0], [5], [12:8],
  [13], [15] and [22:16] and the bits that read 0 (7:6 and 14) are compared each time; the SPI run writes
  every bit both ways.
- The calibration is checked at 35 counts, one for each coarse tap with the fine tap alternating, and
  counts 0 and 93 to 95, then with a replica of 180 ps cells that the edge passes entirely.
- Every one of the 64 codes is sent by override and timed at the pads: 32 in the output reset's sweep
  against the first record's delay, the other 32 against code (0, 0).
- The code must change between records when the count moves in mid-frame (70 against 80) and when the
  replica saturates in mid-frame, with one credit and back to back.
- The output path run passes ``+calibration_slope=85 +calibration_offset=-190``, the RTL's parameters.
  The case generator reads them from the design file and reports which counts reach each clamp.

The bench keeps its 12 runs, the most that the command allows.

Clamps of the calibration
-------------------------

With S = 85 and B = -190 the position runs from 190 at count 0 to 8,265 at count 95::

    output_path: S = 85, B = -190, p = 190 to 8265 over counts 0 to 95; p < 0 at counts none, p >= 8128 at counts [94, 95]

The upper clamp is reached at counts 94 and 95 and by the saturated replica, each of which reads code
(31, 1); count 93 gives (31, 1) by the formula. The lower clamp cannot be reached. Since S is at least 0
and the count at least 0, p = S c - B is never below -B, which is 190 in this release. Only a release
with a positive B can reach it, and the bench does not change the RTL's parameters. It stays the one
line of ``output_link`` (and its branch) that coverage leaves open.

Checks seen to fail
-------------------

Each new check failed on a bad input, a copy of the RTL or the bench under the build folder, run with
``test=output_path``:

======================================== ========================================== ==============================================================
Check                                    Bad input                                  Result
======================================== ========================================== ==============================================================
rounding to half steps                   position not rounded (no + 64)             ``DELAY_CTRL reads 00020001, expected 00020021 (count 2,
                                                                                    coarse 1, fine 1) at 401897000 ps``
upper clamp                              clamp removed                              ``DELAY_CTRL reads 005e0000, expected 005e003f (count 94,
                                                                                    coarse 31, fine 1) at 549737000 ps``
saturated replica                        count without the saturation term          ``DELAY_CTRL reads 00000020, expected 005f003f (count 95,
                                                                                    coarse 31, fine 1) at 558977000 ps``
override fields                          fine tap taken from bit 14                 ``register 0e reads 004f8e0e, expected 004fae2e under mask
                                                                                    ffffffff at 189472000 ps``
line delay of each code                  buffer stand-in under the old name         ``output delay 1.400 ns does not match coarse 14, fine 1 at
                                                                                    189940000 ps``
code change only between records         code taken at every edge                   ``output delay changed inside a record (2.400 to 2.750 ns) at
                                                                                    787100000 ps``
======================================== ========================================== ==============================================================

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        18 of 18 items passed, 73 s
            note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_primitives_per_us=12.5 bench_walk_cycles_per_node=2
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 481 s

================================ ============================== ==============================
Figure                           release 1.2 bench and RTL      bench-08, release 2.0 RTL
================================ ============================== ==============================
bench                            18 of 18 items, 12 runs        18 of 18 items, 12 runs
lines                            99.5 % (eco-02)                99.661 % (1471 of 1476)
branches                         98.9 % (eco-02)                99.059 % (737 of 744)
mutants                          28 of 30, 19 of 20 (eco-02)    28 of 30, 19 of 20
================================ ============================== ==============================

The survivors are those of mutants-05 (``report_count`` and ``full`` without reset, bit 2 of an update
FIFO entry), for which the mutant record gives the reasons. No mutant of the output path survived. The
lines and branches left open are the lower clamp above, the saturating counters of ``csr``, the walker's
``parent_end`` arm and the packer's record count at 65,535, as before.

Bench time
----------

The runs together take longer than the 40 s of the design file. CPU time of each run, one after the
other in the same hour at a load average of 9 to 10, of release 1.2's bench on its own RTL and of this
bench on the release 2.0 RTL:

============= ================ ================ ==============
Run           release 1.2 (s)  bench-08 (s)     simulated (us)
============= ================ ================ ==============
workload      3.91             6.74             174
walk          2.14             2.69             266
ecc           1.57             2.06             168
deferred      4.37             6.81             241
spi           1.80             1.91             284
reset_core    3.27             4.99             162
reset_host    2.64             4.00             179
reset_chip    3.56             6.22             172
sensor        0.79             0.80             123
reset_cycles  8.02             11.43            631
reset_start   2.64             2.89             371
output_path   9.09             17.16            855 (664 before)
all           43.8             67.7
============= ================ ================ ==============

The line's stand-ins take most of it. Each of a bit's 31 line cells adds a time step of the whole
simulation to every edge of the link (release 1.2 had 15 cells and 7 buffers at no delay), and with the
line cells as plain wires the workload run takes 0.41 s instead of 6.4 s. Three other stand-ins that
passed their input straight through outside the output path run, a wait on the delay, a process on
every change and a plusarg read once, ran the idle sensor run 5 to 11 times slower than the process of
each cell, so the stand-ins keep the form of bench-06. The output path run's own cases were cut where
they repeated a check: ``LAYER_ENABLE`` is written only when it changes and ``DELAY_CTRL`` is read back
after 4 of the 33 overrides of the line sweep.

Not checked
-----------

- The gate-level runs (``make check-gatesim``) were not run. The line cell's stand-in now also delays
  every ``sg13g2_dlygate4sd1_1`` that the flow inserts for hold, by 100 ps on a data path.
- The lower clamp of the calibration, which no count reaches with the release's slope and offset.
- The window at the pads is the stand-ins' delay and not a figure of the layout; the window check of the
  layout is ``check-raster-window``.
