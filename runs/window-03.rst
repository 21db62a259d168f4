window-03: calibration offset from the routed layout's balance
===============================================================

The delay calibration chooses its tap from the replica count c as (35c + 64) / 128, which aims at
2.75 ns of line delay (chip specification, Raster window budget). window-01 found on flow-10 that this
picks a tap 1.3 to 1.8 taps above the balance of the raster window's setup and hold at every corner,
while the formula's slope matches the balance's. window-03 repeats the budget on flow-15d, the layout of
commit 1af087f, sets the offset from it on branch ``calib`` (commit 7ff6408), and judges the change
by a clean-checkout ``make signoff`` of that commit (flow-17, signoff-07). The change is not on main:
see the last section.

Runs
----

On flow-15d's routed database with the sign-off command's extraction of its record run, one corner
per OpenROAD session, at 4 threads::

    make -o final raster-budget BUILD=build/wre_chip_i SIGNOFF_OUT=build/signoff/rec15
    make -o final check-taps    BUILD=build/wre_chip_i SIGNOFF_OUT=build/signoff/rec15

``raster-budget`` (``scripts/raster_budget.tcl``) sweeps all sixteen taps with the worst setup and hold
slack to the raster ports, in ns; ``check-taps`` (``scripts/calibrated_taps.tcl``) gives the replica
count. The sweep, from the three reports:

===== ================ ================ ================
Tap   slow setup/hold  typ. setup/hold  fast setup/hold
===== ================ ================ ================
2     +0.372 / -0.458  +1.562 / -0.897  +2.234 / -1.122
3     -0.257 / +0.116  +1.166 / -0.529  +1.963 / -0.872
4     -0.951 / +0.660  +0.733 / -0.170  +1.673 / -0.633
5     -1.568 / +1.217  +0.343 / +0.198  +1.407 / -0.384
6     -2.221 / +1.798  -0.066 / +0.571  +1.129 / -0.131
7     -2.840 / +2.363  -0.457 / +0.940  +0.861 / +0.120
8     -3.456 / +2.924  -0.847 / +1.297  +0.594 / +0.363
9     -4.092 / +3.474  -1.239 / +1.663  +0.326 / +0.610
10    -4.762 / +4.058  -1.641 / +2.043  +0.052 / +0.863
11    -5.426 / +4.622  -2.036 / +2.420  -0.219 / +1.111
===== ================ ================ ================

============================================== =============== =============== ===============
Figure                                         slow            typical         fast
============================================== =============== =============== ===============
replica count                                  15              25              37
balance of setup and hold: tap, slack each     2.69, -0.062    5.19, +0.267    8.45, +0.474
tap of (35c + 64) / 128 (position)             4 (4.60)        7 (7.34)        10 (10.62)
worst slack at that tap                        -0.951 setup    -0.457 setup    +0.052 setup
tap of (35c - 124) / 128 (position)            3 (3.13)        5 (5.87)        9 (9.15)
worst slack at that tap                        -0.257 setup    +0.198 hold     +0.326 setup
============================================== =============== =============== ===============

The old formula's position lies 1.91, 2.15 and 2.17 taps above the balance. The taps that meet the
window are 5 at the typical corner and 7 to 10 at the fast corner; at the slow corner none does, and
tap 3, the one nearest the balance, misses setup by 0.257 ns where tap 2 misses hold by 0.458 ns.

Choice of the offset
--------------------

With the tap floor((35c - K) / 128), tap 3 at count 15 needs K from 14 to 141, tap 5 at count 25 needs
108 to 235, and tap 8 or 9 at count 37 needs 16 to 271 (tap 8 alone, the nearest to the fast balance,
144 to 271, which no K shares with the slow corner's range: the balance rises by 0.262 taps a count
from slow to fast, the formula by 0.273). K = 124 is the middle of the shared range 108 to 141, so
the position lies 0.46 to 0.49 counts inside the tap at the slow and typical corners: a count of 16
(slow) or 24 (typical) keeps the tap, a count of 14 (slow) gives tap 2 and one of 26 (typical) gives
tap 6. The fast corner then lies on tap 9, 0.55 taps above its balance, met by +0.326 ns.

On the branch, the RTL (``output_link``), the reference formula of ``scripts/calibrated_taps.tcl`` and the
constraints' table of calibrated taps (slow 3, typical 5, fast 9) change together; 35c below 124 gives
tap 0 instead of wrapping. ``test=reset_output`` reads the tap at counts 58 (tap 14), 60 (15, the
saturation), 3 (0, below the offset), 4 (0) and 40 (9), and the calibration case moves its second
count from 38 to 36 so that the tap changes between measurements (9, 8, 9).

Checks seen to fail: with the offset at 64 in the RTL alone, ``test=reset_output`` fails
(``BENCH FAIL register 0e reads 003a000f, expected 003a000e``, count 58); with the clamp taken out, it
fails at count 3 (``reads 0003000f, expected 00030000``). With both in place the bench passes 18 of 18
(``signoff run --only design,bench``, 65 s).

What it leaves
--------------

The sign-off command times each corner at its calibrated tap alone, so by this budget its raster rows
pass at the typical and fast corners and miss setup by about 0.26 ns at the slow corner, against
-0.951 and -0.457 ns before (the budget script reads about 0.05 ns below the sign-off command: tap 4 at
the slow corner of flow-15d, -0.951 against -0.902 ns). ``make check-raster-window`` also times the taps either side, for drift
between measurements: at the typical corner tap 4 misses hold by 0.170 ns and tap 6 setup by 0.066 ns,
so it still fails there and at the slow corner. The new layout of the closing run moves these figures;
its own run gives them. Closing the drift taps needs a finer step (chip specification, Planned output
path), and the slow corner needs the spread between bits cut as well.

Clean-checkout run of the change
--------------------------------

``make signoff`` on a fresh clone of 7ff6408 with an empty build folder and an empty HOME, 8 threads
(flow-17 for the layout, signoff-07 for the sign-off step; log kept with the run's build). The new
netlist gives a new layout. Its replica reads 15, 25 and 37 again, so the constraints' taps 3, 5 and 9
are the calibrated ones (``scripts/calibrated_taps.tcl`` on signoff-07's extraction: ``ok`` at every
corner). The sign-off command's timing, func mode:

============================================ =============== =============== ===============
Figure (ns)                                  slow            typical         fast
============================================ =============== =============== ===============
raster setup, worst bit                      -0.092 ([14])   met             met
raster hold, worst bit                       +0.023 ([8])    met             met
worst setup, all endpoints                   -0.115          +0.484          +0.401
worst hold, all endpoints                    +0.023          +0.062          +0.017
============================================ =============== =============== ===============

The raster window is met at the typical and fast corners, and at the slow corner tap 3 misses setup by
0.092 ns (flow-15d at tap 4: -0.902 ns). But the slow corner's ``core_clk`` setup, met in flow-15d,
misses by 0.115 ns on 9 endpoints, all ``u_update_hazard.read_word`` bits from the node SRAMs'
``A_DOUT`` (``u_bank1_hi`` and ``u_bank0_lo``), the read path that flow-12 to flow-15 closed with
buffers beside the macros. Nothing in the change touches it: the new netlist moved the placement, and that path had little
margin. The budget on flow-17 (same scripts) puts the balance at taps 2.91, 5.44 and 8.60, with -0.089,
+0.260 and +0.468 ns each side.

The whole run: the sign-off command gives SIGNOFF FAIL, 24 checks passed, DRC (6,422 s) and LVS
(1,923 s) among them; failed are slack (the read path above) and record (its figures differ from
``runs/signoff.csv``, which holds flow-15d's); gatesim, routing, power and ir are open on their
``tool:`` rows. Of the own checks, 13 pass and 5 fail: check-floorplan-final (53.6%), check-raster-window
(slow taps 2 to 4 miss; typical tap 4 misses hold by 0.271 ns while taps 5 and 6 pass, +0.440 / +0.094
and +0.030 / +0.472 ns; fast taps 8 to 10 pass), io-timing (the raster window alone), and
sensor-arcs, where ``result[5]`` misses hold by 0.007 ns with both sensor views, a second arc that this
layout moved and that flow-15d meets (+0.026 ns in signoff-06).

The change stays on branch ``calib`` until a flow closes that read path and the sensor arc with margin;
main keeps the release's calibration, whose clean-checkout run is signoff-06. columns-01 shows that
with output columns the balance moves back up to where the release's formula aims, so the offset has
to be set again from the layout that carries the columns.
