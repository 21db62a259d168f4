eco-02: release 1.2's closing run
=================================

eco-02 is one ``make signoff`` on a fresh clone of commit 4afd069, with an empty build folder and an
empty HOME. It rebuilds release 1.1 at 8 threads, applies the fine delay stage ECO to its routed
database at 8 threads beside release 1.1's sign-off, and runs the sign-off command and the own checks
on both configurations. The run started at 21:45 and ended at 01:37 (3 h 52 min). Its step lines are
in ``eco-02/make_signoff.txt``, and the sign-off command's check lines in
``eco-02/signoff_wre_chip.txt`` and ``eco-02/signoff_wre_chip_eco1.txt``.

========================== ========== ==================================================================
Step                       Time (s)   Result
========================== ========== ==================================================================
sensor views               2          pass
flow (``make final``)      2,628      pass; ``6_final.def`` and ``6_final.v`` equal flow-21's byte for
                                      byte
GDS, views, check-views    107, 133,  pass
                           39
release 1.1 sign-off       4,188      SIGNOFF OPEN, 26 checks pass, DRC (4,181 s) and LVS (1,250 s)
                                      among them; open on the four ``tool:`` rows; record 17 of 17
release 1.1 own checks     1,597      8 of 11 pass; ``check-floorplan-final``, ``check-raster-window``
                                      and ``io-timing`` fail on their listed items, as in flow-21
ECO (``make eco1``)        2,337      pass; ``6_final.def`` equals eco14's byte for byte; the frozen
                                      table that the build gives equals the committed one
ECO sign-off               4,459      SIGNOFF OPEN, 27 checks pass, DRC (4,450 s) and LVS (1,341 s)
                                      among them; open on the four ``tool:`` rows; record 17 of 17
ECO own checks             4,473      3 of 7 pass; ``check-raster-window``, ``io-timing`` and
                                      ``check-floorplan-final`` fail on their listed items, and
                                      ``check-gatesim`` on 7 runs that hit their 300 s limit (below)
========================== ========== ==================================================================

The two flows are deterministic at a fixed thread count: release 1.1's database is flow-21's and the
ECO's is eco14's, to the last digit, and the record check finds all 17 figures of each configuration
within 2% of ``runs/signoff.csv`` (setup +0.002959 ns and hold +0.055089 ns for the ECO, as recorded
from eco14).

ECO sign-off
------------

Pass: lock, design, size, structure, crossings, frozen (6 of 6 against release 1.1's database),
equivalence (6 of 6, the patched RTL against the ECO's netlist), placement, antenna, bench (18 of 18),
parasitics, electrical (19 of 19), slack (36 of 36: setup +0.003 ns, hold +0.055 ns), corners,
constrained, clocks (22 of 22), SDC, exceptions, coverage, grid, LVS (31 of 31), RTL, DRC (the kit's
main, extra and density rules), macros, mutants, goals (5 of 5: 65 cells moved against 129 allowed,
2,342 nets routed again against 2,500) and record. Not applicable: rebuilt, levels, faults.

Open, each on a ``tool:`` row of ``signoff/pending``, tried again in signoff 1.6d: gatesim (the final
netlist's build stops on the analog pad model's self-assignment, ``wire x=x``; the synthesized
netlist's 12 runs pass), power and IR (the activity run stops on the same line), routing
``top_layer`` (the 41 signal ports on the bond pads' TopMetal2).

Coverage on the patched RTL is 99.458% of lines (1,468 of 1,476) and 98.925% of branches (736 of 744).
The ECO adds the two clamps of the calibration's position to the uncovered list (``output_link.sv``
lines 235 to 240): with the release's S = 32 and B = -87 the position runs from 87 to 3,127 over the
counts 0 to 95, so neither a negative position nor one of 4,096 or more is reachable by any input. The
other uncovered lines and branches are release 1.1's (the saturation of the CSR counters and of the
record count, and the walker's ``parent_end`` branch). Mutants: 28 of 30 and 19 of 20 caught
(93.3% and 95%), with the same three survivors as release 1.1 (``report_count`` and the output FIFO's
``full`` never reset, and one bit of the update FIFO's write condition).

``signoff run --release`` on the same ECO build (release-03, 4 threads beside the run, 43 min) gives
SIGNOFF FAIL with 27 checks passed, DRC (1,889 s) and LVS (1,661 s) among them, and fails the four
``tool:`` rows alone, since the release bars fail any open item. Its lines are in
``eco-02/release03_checks.txt``.

Own checks of the ECO
---------------------

Every own check gives the figures of eco14 (eco-01), to the last digit of its reports:

- ``check-taps`` (404 s): pass, replica counts 29, 47 and 72 give codes 3/6, 6/1 and 9/2, as the
  constraints time them; residuals +0.0197, -0.0104 and +0.0076 ns against 0.020 allowed.
- ``check-raster-window`` (161 s): fail, listed. Typical and fast corners meet every case (worst
  +0.156 ns, typical fine tap 6/7 setup); at the slow corner count 32 (code 4/2, 5% and drift) misses
  setup by 0.012 ns, and fine taps 3/0, 3/1 and 3/2 miss hold by 0.234, 0.143 and 0.043 ns.
- ``io-timing`` (163 s): fail on the same four slow-corner raster rows alone.
- ``check-floorplan-final`` (104 s): fail on 1 of 21, utilization 54.0% against the planned 52%;
  35,146 routed signal nets stay on Metal1 to Metal5.
- ``scan-shift`` (115 s): pass, 8 of 8 chains over 2,088 cycles (out_clk chain 524 long).
- four-state reset check (3 s): pass, 5,780 to 6,270 checks of 74 control signals a run, none X or Z.
- ``check-gatesim`` (3,523 s): fail, 89 of 96 runs. All 48 runs on the synthesized netlist pass, and
  41 of 48 on the routed netlist; the other 7 stopped at the check's limit of 300 s a run:
  ``output_path`` from every start and ``reset_cycles`` from starts 1, 3 and all ones
  (``reset_cycles`` from start 2 passed in 278 s). No run reported a mismatch.

gatesim-02 runs those two tests on eco-02's routed netlist from the four starts again, eight side by
side with a limit of 1,200 s a run (``scripts/gatesim.py --tests output_path,reset_cycles --timeout
1200``): 8 of 8 pass, ``reset_cycles`` in 334 to 370 s and ``output_path`` in 395 to 423 s. The ECO's
``output_path`` simulates 664 us, the longest run of the bench. ``make signoff`` now gives the ECO's
gate-level check a limit of 900 s a run; eco-02's 7 time-outs stay its recorded result.

The ECO's hand-off views, written by ``make eco1`` into ``build/wre_chip_eco1/views/``, read back
without a message (views-03, ``make check-views`` in the ECO's copy on eco-02's build): the netlist
links with 35,129 instances and the 41 ports of the pad table at every corner, each corner's timing
model has 77 arcs and every port timed but the two mode inputs, and LEF and GDS agree on the outline
(3,361 x 2,291 um) and all 65 pin shapes.

The steps below ran on eco-02's build as separate steps after the run, with the commands that ``make signoff`` now runs for the
ECO (``scripts/run_signoff.sh`` after 4afd069):

- ``make sensor-arcs``: every arc of the 15 sensor pins met in both modes at both corners, worst hold
  +0.040 ns (``result[3]``), against +0.025 ns in release 1.1.
- ``make check-latency`` on the patched RTL: 5.35 to 6.17 core cycles over 48 clock phases, limit 12.
- ``make check-ir``: VDD 8.45 mV (0.78%), VSS 6.89 mV (0.64%) at the slow corner, limit 3%. The first
  try failed with ``limit '' ... is not a number``, because the ECO's copy has no ``signoff/`` folder to
  read the limit from; the step now passes the limit in.
- ``make power``: VDD 24.0 mA (25.9 mW) at the slow corner and 27.0 mA (32.4 mW) at typical; IOVDD
  14.0 and 15.8 mA; release 1.1 drew 23.5 and 26.4 mA on VDD.

Slope and offset
----------------

``eco/calibration_scan.py`` reads the ECO's window and tap reports and tries every slope from 24 to 40
with every offset from -400 to 400. The counts and the balance positions do not depend on S and B, so
one build answers for all. On eco-02's reports:

.. code-block:: text

    slow_1p08V_125C: count 29, counts timed 26 to 32, balance 1006.2, coarse step 0.617 ns
    typ_1p20V_25C: count 47, counts timed 43 to 51, balance 1597.9, coarse step 0.399 ns
    fast_1p32V_m40C: count 72, counts timed 67 to 77, balance 2383.6, coarse step 0.276 ns
    best window slack with residual <= 0.020 ns: -0.012 ns (S 32, B -86, residual 0.0188 ns)
    smallest residual with the window met: 0.0439 ns (S 33, B -31, window +0.047 ns)
    S and B that meet both: 0

No slope and offset meet both the raster window with 5% and one count of drift and the tap check's
residual of 0.020 ns. A code's slack outside the codes that the window check times is estimated from
the nearest timed code and the line delays, so the figures away from S = 32 are estimates within the
fine line's error (0.060 ns at most). The script was seen to fail on a report with its coarse step
line removed.
