bench-10: the release 2.1 replica
=================================

bench-10 is ``signoff run signoff/wre_chip.toml -j 4 --only lock,design,bench`` and then
``-j 6 --only coverage,mutants`` on commit ad00203, whose RTL has the release 2.1 replica: 240
``sg13g2_dlygate4sd1_1`` with sample registers on taps 64 to 239, an 8-bit count and S = 33, B = -310
(interface specification, Delay calibration). The RTL is unchanged. The stand-ins, the bench, the
reference model, the cases and the design file's output path run follow the interface specification.

Stand-ins
---------

The ``sg13g2_dlygate4sd1_1`` stand-in delays the replica's cells, which it finds by instance name
(``u_delay_line`` and ``g_replica[``), and passes every other instance of that cell straight through,
as the flow may insert it for hold. The ``sg13g2_dlygate4sd3_1`` stand-in is now a plain wire for the
flow's hold cells alone.

The simulation steps in whole picoseconds. Two neighbouring counts c and c + 1 need cell delays
between 20 ns/(c + 1) and 20 ns/c. From count 141 on that interval is narrower than 1 ps, and for many
counts it holds no whole picosecond: at count 199 a cell of 100 ps puts tap 199 on the sampling edge
itself. Each replica cell therefore reads its
position from the instance name and takes the difference of the rounded arrival times at its output
and at its input, so that the edge reaches tap *i* at (*i* + 1) times the stand-in delay, rounded once.
The bench's ``CELL_DELAY`` command gives that delay in femtoseconds, and the case generator refuses a
delay that puts any tap within 2 ps of the sampling edge.

The bench's default replica cell takes 132.890 ps, so the edge passes 150 cells and reaches the 151st
66 ps after the sampling edge. Count 150 gives code 20/1 under S = 33 and B = -310, which passes 41 of
the stand-in's 50 ps buffers and leaves the data 2.05 ns after the clock, inside the window. The other
runs send their records at that code wherever they do not override it.

Calibration
-----------

The case generator reports the position over the count's range and the counts that it measures::

    output_path: S = 33, B = -310, p = 2422 to 8230 over counts 64 to 240; p < 0 at counts none, p >= 8128 at counts 237 to 240
    output_path: the lower clamp (p < 0) is out of reach, since p = 2422 at count 64 is the least
    output_path: 48 counts cover 45 codes: 64 67 71 74 78 82 86 90 94 98 102 106 109 113 117 121 125 129 133 137 140 144 148 152 156 160 164 168 171 175 179 183 187 191 195 199 202 206 210 214 218 222 226 230 234 236 237 240

and the output path run says the same::

    calibration: S 33, B -310, p from 2422 at count 64 to 8230 at count 240
    calibration: no count reaches the lower clamp (p < 0), since p is at least 2422

Counts 64 to 240 reach the 45 codes from 9/1 to 31/1, and the run measures the first count of each.
The upper clamp of the position is reached: count 236 (p = 8,098) is the last below it and count 237
(p = 8,131) the first in it. Both give 31/1, but without the clamp count 237 would wrap to code 0/0, so
the run sees the clamp act. The lower clamp (p < 0) cannot be reached, because the count is at least
64 and 64 S - B = 2,422 is positive, so its branch in ``output_link`` stays uncovered.

Both clamps of the count are reached by legal inputs. An edge that passes 32 or 63 cells reads 64, one
that passes 65 reads 65, one that passes 239 reads 239, and one that passes all 240 or would pass 300
reads 240. A saturated replica in mid-frame moves the line from the code of count 133 to that of
count 240 between records. Counts 82 and 133, the Liberty estimates of the slow and typical corners,
carry the mid-frame change of code.

Checks seen to fail
-------------------

Each was run with ``test=output_path`` on a copy under the build folder:

================================================= ==========================================================================================
Bad input                                         Result
================================================= ==========================================================================================
stand-in with a whole-picosecond delay per cell   ``BENCH FAIL DELAY_CTRL reads 00a30016, expected 00a40036 (count 164, coarse 22, fine 1)``
model without the count's lower clamp             ``BENCH FAIL DELAY_CTRL reads 00400029, expected 003f0029 (count 63, coarse 9, fine 1)``
replica cells not found by name (no delay)        ``%Error-DIDNOTCONVERGE ... Active region did not converge``
================================================= ==========================================================================================

The third stops the simulation before any check, since 240 cells without delay in one chain exceed
Verilator's limit of 100 passes, and so fails the run.

Results
-------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        18 of 18 items passed, 221 s
            note: the runs took 333 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_primitives_per_us=12.5 bench_walk_cycles_per_node=2

    PASS  coverage     3 of 3 items passed, 262 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 1546 s
            note: all: set aside by rule, without proof, and redrawn: 5, 27. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 4 (all): rtl/output_link.sv:342: u_core.u_output_link.report_count is never reset
            note: survivor 23 (all): rtl/output_fifo.sv:39: u_core.u_output_fifo.full is never reset
            note: survivor 91 (control): rtl/update_fifo.sv:59: bit 2 of 'entry[write_pointer[1:0]] <= write_data' stuck at 1 ...

================================ ============================== ==============================
Figure                           bench-09                       bench-10
================================ ============================== ==============================
bench                            18 of 18 items, 12 runs        18 of 18 items, 12 runs
lines                            99.458 % (1468 of 1476)        99.661 % (1468 of 1473)
branches                         98.925 % (736 of 744)          99.054 % (733 of 740)
mutants                          28 of 30, 19 of 20             28 of 30, 19 of 20
================================ ============================== ==============================

The upper clamp of ``output_link``, which bench-09 left open, is covered now. The lower clamp (lines
240 to 242 and their branch) stays open for the reason above. The three survivors are those of
bench-09, for which the mutant record gives the reasons. The one in ``output_link``, ``report_count``
without reset, shows the previous count instead of 0 for a few hundred nanoseconds after an output
reset, and only when the report toggle was high at the reset. The interface specification allows
both values there, so no test written from it kills the mutant.

The lock check was not applicable in this checkout, since it had no locked files to compare with.
CPU time of each run at a machine load of about 8, with the coverage check beside it, against
bench-09:

============= ============ ============
Run           bench-09 (s) bench-10 (s)
============= ============ ============
workload      28.82        36.59
walk          8.68         10.79
ecc           6.57         8.50
deferred      27.61        36.49
spi           5.87         6.20
reset_core    19.50        30.49
reset_host    16.66        18.43
reset_chip    23.04        30.54
sensor        2.22         3.91
reset_cycles  43.01        57.16
reset_start   7.53         11.78
output_path   65.01        81.94
all           254.5        332.8
============= ============ ============

The output path run requests 58 measurements, six of them for the count's clamps, and the replica has
240 waiting processes where bench-09's had 96.

Gate level
----------

The gate-level check (``scripts/gatesim.py``, the recipe of ``make check-gatesim``) ran
``test=output_path`` from seed 1 on the synthesized netlist of flow-29's build, which has the same RTL
(``--tests output_path --starts 1 --threads 4 --jobs 1 --timeout 1200``)::

    synth: build 1080 s, 49 cell and macro types
    synth start=1 test=output_path   pass     578 s, 937.9 us simulated, test_mode high 0.0 ns, scan_enable high 0.0 ns
    gatesim: PASS

The netlist keeps the 240 replica cells under their RTL names
(``\u_core.u_output_link.u_delay_line.g_replica[100].g_next.u_cell``), so the stand-in finds each
cell's position there as in the RTL, and the run passes the same 70 checks of ``DELAY_CTRL``. The build
ran at a machine load of about 18.

Not checked
-----------

- The lower clamp of the position, which no count reaches with the release's S and B.
- A bubble in the sampled taps (a high tap beyond the first low one), which the stand-ins cannot make.
- The bench's 40 s: the twelve runs take 333 s.
- The window at the pads is the stand-ins' delay and not a figure of the layout.
- The routed netlist, the other starts and the other eleven runs at gate level.
