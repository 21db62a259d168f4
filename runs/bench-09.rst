bench-09: the buffer line
=========================

bench-09 is ``signoff run signoff/wre_chip.toml -j 4 --only lock,design,bench`` and then
``--only coverage,mutants`` on the release 2.0 RTL whose delay line is built from ``sg13g2_buf_1``: 62
buffers a bit in the coarse stage, coarse tap *t* after 2\ *t* of them, and one buffer in the fine stage,
so code (*t*, *f*) passes 2\ *t* + *f* buffers (interface specification, Delay calibration). The RTL
holds S = 80 and B = -388. The RTL is unchanged; the stand-ins, the bench, the cases and the design
file's output path run follow it.

Stand-ins
---------

The line's buffers are the ``g_cell`` chain and ``u_fine_cell`` under ``u_delay_line``, and the buffer
stand-in finds them by instance name, in the RTL and in both netlists
(``\u_core.u_output_link.u_delay_line.g_bit[3].g_cell[5].u_cell``). Each of them takes the stand-in buffer delay of 50 ps, so a
coarse step is 100 ps and the fine step 50 ps, as in bench-08. Every other ``sg13g2_buf_1`` of a
netlist passes its input straight through.

The ``sg13g2_dlygate4sd1_1`` stand-in is gone. The sign-off command's ``[sim]`` models and
``scripts/gatesim.py`` both put a stand-in in place of every cell of its name, in the RTL and in the
netlists, and take the kit's model for the rest, so the flow's hold cells of that kind now get the
kit's model. The same holds for ``sg13g2_dlygate4sd3_1``, which the flow also inserts for hold (597 of
them in the routed netlist of the gate-level runs, beside the 96 replica cells). Its stand-in had
delayed every one by 252 ps; it now delays only the ``g_replica`` cells and passes the others straight through.

Calibration
-----------

With S = 80 and B = -388 the position runs from 388 at count 0 to 7,988 at count 95::

    output_path: S = 80, B = -388, p = 388 to 7988 over counts 0 to 95; p < 0 at counts none, p >= 8128 at counts none
    output_path: no count reaches either clamp; counts 0 and 95 and the saturated replica come closest

Neither clamp of the calibration can be reached. Code (31, 1) needs p of 8,128 or more, and p < 0
needs a negative count. Counts 0 to 95 give half steps 3 to 62, so the calibrated code runs from
(1, 1) to (31, 0), and (0, 0) and (31, 1) are sent only by override. The output path run keeps
counts 0 and 95 and the saturated replica (count 95 in mid-frame), the nearest legal inputs, and
coverage leaves both clamp branches of ``output_link`` open (lines 233 and 236).

The release's constants came later, fitted to flow-25: with S = 96 and B = -163 the position runs from
163 to 9,283, counts 83 to 95 reach the upper clamp, and the bench passes 18 of 18 items with the
regenerated output path case (commit 9114a9e). The lower clamp stays out of reach.

The bench's replica count stays 79, which now gives code (26, 0), 52 buffers and 2.6 ns at the pads
(2.7 ns in bench-08).

Bench time
----------

The first form of the stand-in kept bench-08's buffer, a process that writes a delayed copy and a
continuous assignment that chooses between that copy and the input. On 1,071 line buffers the bench
passed 18 of 18 items, but the runs took 781 s in all. Such an assignment costs time at every time
step of the simulation, whether the line moves or not: the sensor run, which sends no record, took
6.9 s, against 0.47 s with the line's buffers as plain wires. A process that writes the cell's output itself brought
the twelve runs to 246 s.

Each form was built on its own and timed on ``test=sensor`` (idle line), ``test=workload`` and
``test=output_path``, CPU seconds, at a machine load of 7 to 16:

================================================== ======== ======== ============
Form of the line buffer's stand-in                 sensor   workload output_path
================================================== ======== ======== ============
buffers as plain wires (no delay, fails)           0.47     n/a      n/a
process and choosing assignment (first form)       6.87     80.7     203.7
process writes the output (this run)               2.22     28.8     65.0
level-sensitive ``always`` with the delay inside   2.26     27.3     n/a
intra-assignment delay (``<= #``)                  7.33     91.2     n/a
process only in line cells, choosing assignment    4.56     56.3     n/a
one shared launch event, forked delay per cell     2.34     39.9     101.0
100 ps on even buffers, none on odd ones           2.15     23.9     n/a
================================================== ======== ======== ============

A coarser delay would not cut the time steps, because every delayed cell makes a time step of its own
at each edge, whatever its delay. Only fewer delayed cells do. A delay of two buffers on the even
positions and none on the odd ones halves them (31 steps a bit and edge instead of 62) and separates
all 64 codes, but it gained 16% on the workload run and leaves a tap moved to the next odd buffer
unseen, so it was not taken. The cost that remains is in the number of waiting processes (1,071 line
buffers and 96 replica cells), which the idle sensor run shows.

CPU time of each run, three side by side at a load of about 10, against bench-08:

============= ============ ================ ================
Run           bench-08 (s) first form (s)   bench-09 (s)
============= ============ ================ ================
workload      6.74         80.67            28.82
walk          2.69         28.22            8.68
ecc           2.06         21.39            6.57
deferred      6.81         88.11            27.61
spi           1.91         15.97            5.87
reset_core    4.99         64.70            19.50
reset_host    4.00         45.52            16.66
reset_chip    6.22         79.81            23.04
sensor        0.80         6.87             2.22
reset_cycles  11.43        132.01           43.01
reset_start   2.89         24.20            7.53
output_path   17.16        203.65           65.01
all           67.7         791.1            254.5
============= ============ ================ ================

The sign-off command counts 246 s to 310 s for the twelve runs, depending on the machine's load (76 s
in bench-08), still over the 40 s of the design file, so mutants took 1,733 s (481 s in bench-08).

The gate-level build of the netlists puts every cell's process into C++ coroutines. A stand-in with
two process loops a cell (one with the delay and one without) had not finished compiling the
synthesized netlist after 25 minutes, so each cell now runs one loop and takes the delay only when its
instance name marks it as a line or replica cell.

Checks seen to fail
-------------------

Each was run with ``test=output_path`` on a copy of the stand-ins under the build folder:

========================================= ============================================================================
Bad input                                 Result
========================================= ============================================================================
fine buffer not found by name             ``output delay 1.400 ns does not match coarse 14, fine 1 at 189940000 ps``
line buffers 1 and 3 without delay        ``output delay 0.000 ns does not match coarse 0, fine 0 at 203900000 ps``
========================================= ============================================================================

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        18 of 18 items passed, 208 s
            note: the runs took 310 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_primitives_per_us=12.5 bench_walk_cycles_per_node=2
    PASS  coverage     3 of 3 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 1733 s
            note: survivor 4 (all): rtl/output_link.sv:335: u_core.u_output_link.report_count is never reset
            note: survivor 23 (all): rtl/output_fifo.sv:39: u_core.u_output_fifo.full is never reset
            note: survivor 91 (control): rtl/update_fifo.sv:59: bit 2 of 'entry[write_pointer[1:0]] <= write_data' stuck at 1 ...

================================ ============================== ==============================
Figure                           bench-08                       bench-09
================================ ============================== ==============================
bench                            18 of 18 items, 12 runs        18 of 18 items, 12 runs
lines                            99.661 % (1471 of 1476)        99.458 % (1468 of 1476)
branches                         99.059 % (737 of 744)          98.925 % (736 of 744)
mutants                          28 of 30, 19 of 20             28 of 30, 19 of 20
================================ ============================== ==============================

The three lines and the branch that coverage lost are the upper clamp of ``output_link`` (the branch at
line 236 and its assignments), which no count reaches now. The survivors are those of bench-08, for
which the mutant record gives the reasons. Coverage and mutants ran on the stand-ins of the two-loop form, which delay the same
cells by the same amounts.

Gate level
----------

The gate-level check (``scripts/gatesim.py``, the recipe of ``make check-gatesim``) ran
``test=output_path`` and ``test=reset_cycles`` from seeds 1, 2 and 3 and from all ones, with the run
limit of 900 s, on the release 2.0 build's synthesized netlist and then on its routed netlist, each
netlist in its own call so that the synthesized one could start before routing had finished
(``--threads 6 --jobs 4 --timeout 900``)::

    gatesim: synth start=ones: 2 of 2 runs pass
    gatesim: 8 of 8 runs pass in 1439 s
    gatesim: PASS
    gatesim: final start=ones: 2 of 2 runs pass
    gatesim: 8 of 8 runs pass in 1965 s
    gatesim: PASS

Both netlists carry the 1,054 line buffers and 17 fine buffers under their RTL names, so the
stand-in delays them, and the hold cells of the routed netlist pass straight through.

========================= ================ ================== ===============
Run and netlist           seed 1, 2, 3 (s) all ones (s)       simulated (us)
========================= ================ ================== ===============
reset_cycles, synthesized 267, 267, 279    274                631.3
output_path, synthesized  397, 394, 401    399                840.9
reset_cycles, routed      395, 400, 366    385                631.3
output_path, routed       580, 577, 544    531                840.9
========================= ================ ================== ===============

The builds took 645 s (synthesized) and 856 s (routed) at a machine load of 10 to 16, against the
script's build limit of 1,800 s. Every run stays under the 900 s that ``make signoff`` allows, and the
slowest, the routed output path run from seed 1, takes 580 s. The other ten runs of the bench were not
run at gate level.

Not checked
-----------

- The clamps of the calibration, which no count reaches with the release's slope and offset.
- The bench's 40 s: the twelve runs take 246 s to 310 s, so coverage and mutants take about four times
  as long as in bench-08.
- The other ten runs of the bench at gate level.
- The window at the pads is the stand-ins' delay and not a figure of the layout.
