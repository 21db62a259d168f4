fine-01: fine delay stage in the output columns
=========================================================

With the output columns, flow-19 met the raster window at every corner's calibrated tap, but
``check-raster-window`` failed one tap either side: slow tap 3 hold -0.209 ns and tap 5 setup
-0.259 ns, typical tap 8 setup -0.110 ns (columns-01). One coarse step (0.62, 0.38 and 0.26 ns) is
wider than the window leaves for a count of drift. fine-01 builds the fine stage of the chip
specification's planned output path in that layout and times the codes of counts c - 1, c and c + 1
(design review, row W5).

Cause and fix
-------------

The RTL of the fine line, the 96-cell full-period replica and ``DELAY_CTRL``'s fine tap come from
branch ``outpath`` (outpath-01), and the bench run ``test=output_path`` from branch ``outpath-tb``
(bench-07). The two disagreed on the calibration's B: 253 in the RTL, from the stand-in of design review
row W4, and 457 in the bench, from window-01's balance before the columns. Neither fits the columns.
Fitted to flow-19's balance taps (4.07, 6.39, 9.44) at the full-period counts that flow-19's replica
gives when continued past its 64 cells (31, 50, 74), slope 35/256 needs B of 43, 114 and 173, and
slope 32/256 needs -50, -36 and -49. The branch takes p = 32c + 45 in the RTL, the reference model,
the bench and the constraints (chip specification, Output path). The bench also took p mod 256
for a negative p where the RTL gives fine tap 0; it now gives 0 as the specification says.

The placement stage's columns now hold each pad's fine line in a row of its own between the test-mode
mux and the coarse selects (mux2, seven ``sg13g2_buf_1`` in line order, mux4; the clock's two fine
muxes), found from the pad driver by query. A buffer joins a column only as a ``g_fine_cell``, so no
repair or scan buffer is taken in. The column check now expects 33 cells in each data column and 6
in the clock's (567 in all), and the floorplan stage 17 x 15 + 96 delay cells. The constraints give
each corner a replica count (``calibrated_counts``) and hold the four coarse and three fine code
registers at the formula's code. The tap check counts the full-period replica and compares counts. The
replica's cut is setup only, so its hold is timed (row W6).

Three faults were met on the way:

- Placement stopped in repair_design::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_output_link.u_delay_line.g_bit\[0\].u_fine_group/S' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_output_link.fine_tap_active\[0\]

  The fine mux2 now stays free of do-not-touch, as the coarse selects always were.
- The ECO stage's setup repair crashed (``Signal 11 received``, in ``rsz::Resizer::stitchTrees`` under
  ``UnbufferMove``). It now runs with ``-skip_buffer_removal`` and reached +0.152 ns at its own
  estimate.
- The bench did not catch a mutant that held ``line[4]`` of bit 7 at its coarse select (27 of 30
  caught). ``test=reset_output`` now sends a frame at each of the 16 coarse taps by override, each
  with another fine tap, and catches it (28 of 30).

Runs
----

- Bench: ``signoff run signoff/wre_chip.toml -j 4 --only design,bench``: design 14 of 14, bench 18 of 18
  (56 s on a loaded machine).
- ``make output-path-bench`` (B = -45): 7 of 7
  items, ``BENCH PASS`` after 528 records.
- ``--only coverage,mutants``: lines 99.66%, branches 99.06%,
  mutants 28 of 30 (2 set aside) and 19 of 20 in control logic.
- Flow fine-01: ``make grt`` then ``make final BUILD=build/wre_chip_f1 THREADS=8`` from synthesis, commit
  08f8786 with the ECO fix of the next commit. Global route: no overflow, ``core_clk`` -0.037 ns
  (node SRAM read into ``u_update_hazard.read_word[9]``), 1,341 s. Final report: setup +0.035 ns,
  hold +0.138 ns.
- ``signoff run signoff/wre_chip.toml -D build=build/wre_chip_f1 -j 8 --only slack``,
  then ``make -o final check-taps``, ``check-raster-window`` and
  ``raster-budget`` on that run's extraction.

The flow was built with the constraints' first counts, 31, 50 and 74 (slow code 4/0 in the flow). Its
own extraction gave counts of 29, 48 and 73, so the constraints were set to them before the sign-off
run, which changes no cell of the layout. The tap check confirms them on the sign-off extraction::

    ok: slow_1p08V_125C is timed at the calibrated count 29, code 3/4
    ok: typ_1p20V_25C is timed at the calibrated count 48, code 6/1
    ok: fast_1p32V_m40C is timed at the calibrated count 73, code 9/1

``check-raster-window`` passes at every corner::

    count code     setup_ns    hold_ns
    28    3/3         0.541      0.041
    29    3/4         0.411      0.162
    30    3/4         0.411      0.162
    ok: every code meets the raster window

The sign-off command's slack check passes 35 of 36 items, with raster output setup +0.481, +0.649 and
+0.721 ns and output hold +0.234, +0.553 and +0.625 ns at the slow, typical and fast corners. It fails
on::

    fail setup/func/slow_1p08V_125C: -0.059335 ns (at least 0), u_core.u_node_memory.u_bank1_lo.u_macro/A_DOUT[29] to u_core.u_update_hazard.read_word[29]$_DFFE_PN0P_/D; 8 of 12874 endpoints miss, by 0.2705 ns in all

Worst hold is +0.057 ns (func, fast corner).

``--only clocks,electrical,sdc,constrained,exceptions,antenna`` on
the same build passes every item: clocks 22 of 22, electrical 19 of 19, sdc 25 of 25, constrained 19 of
19, exceptions 3 of 3, antenna 1 of 1. The constrained check notes the 97 replica sample inputs as
timed in no mode by exceptions, although their hold is now timed in the func mode.

Before and after
----------------

Raster window slack (ns, setup / hold). Before is flow-19 (columns-01), with the coarse line alone and
taps one either side of the calibrated tap. After is fine-01's layout, at the codes of counts c - 1, c and c + 1.
The balance rows give the coarse tap (at fine tap 0) where setup and hold slack meet, and that slack,
from ``raster-budget``.

=============== ====================== ====================== ======================
Figure          slow                   typical                fast
=============== ====================== ====================== ======================
before, below   tap 3: +0.998 / -0.209 tap 6: +0.697 / +0.400 tap 9: +0.751 / +0.517
before, at      tap 4: +0.402 / +0.322 tap 7: +0.301 / +0.774 tap 10: +0.474 / +0.769
before, above   tap 5: -0.259 / +0.872 tap 8: -0.110 / +1.149 tap 11: +0.205 / +1.017
after, c - 1    28, 3/3: +0.541 /      47, 6/0: +0.652 /      72, 9/1: +0.675 /
                +0.041                 +0.444                 +0.577
after, c        29, 3/4: +0.411 /      48, 6/1: +0.592 /      73, 9/1: +0.675 /
                +0.162                 +0.500                 +0.577
after, c + 1    30, 3/4: +0.411 /      49, 6/1: +0.592 /      74, 9/2: +0.627 /
                +0.162                 +0.500                 +0.623
balance before  4.07, +0.358           6.39, +0.544           9.44, +0.628
balance after   3.97, +0.274           6.27, +0.545           9.34, +0.625
=============== ====================== ====================== ======================

========================================= ============ ============
Figure                                    flow-19      fine-01
========================================= ============ ============
``core_clk`` setup, sign-off (ns)         -0.010       -0.059
worst hold, sign-off (ns)                 +0.047       +0.057
global route overflow                     0            0
cells placed                              28,696       29,163
cell area at placement (um²)              604,152      604,322
========================================= ============ ============

The fine stage cost the slow corner 0.084 ns of balance slack each side (the plan estimated 0.060).
The replica counts came out 2, 2 and 1 below the figures that the calibration was fitted to, because
the 96 cells are placed by the placer with longer wires than the 64 of flow-19. At slope 32/256 this
layout needs B of -88, -69 and -55, so B = -45 puts the slow code about 0.17 coarse taps below the
balance, which is why hold at count 28 keeps only 0.041 ns. A B of about -72 would leave each corner
within 17/256 of a coarse tap. That needs a new synthesis and layout, and is not made here.

What failed or was not checked
------------------------------

- ``setup/func/slow_1p08V_125C`` fails at -0.059 ns (8 endpoints, the node SRAM read into
  ``u_update_hazard.read_word``), the path that columns-01 already named as too thin to survive a new
  placement.
- Survivors in the mutant check: ``report_count`` never reset (its stale value would show for at most
  four ``out_clk`` cycles after an output reset, before its first refresh, and no test reaches it yet),
  ``u_output_fifo.full`` never reset and a stuck condition in ``u_update_fifo``, both older. The bench's
  twelve runs take about 32 s of simulation and 56 s in the check on a loaded machine.
- The branch ``if (position[12])`` of ``output_link`` is never reached, since p = 32c + 45 is never
  negative.
- ``test=output_path`` stays outside design.json's runs, so coverage, mutants and the gate-level runs
  do not include it.
- Not run on fine-01's layout: GDS, DRC, LVS, IR, power, crossings, equivalence, gate-level runs, the floorplan
  and scan checks, io-timing and ``make signoff``. The integration notes still describe
  release 1.0's coarse line.
- The branch is not on main: its layout misses core_clk setup and its B needs a second fit, so
  the drift taps stay listed for the design of record.
- Design review rows W1 (window at counts 5% either side), W2 (select tree), W3 (fine ratio 75 against
  the measured 5.4 to 5.6, fine tap never above 5) and W7 are not addressed.
