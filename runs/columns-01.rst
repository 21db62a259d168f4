columns-01: raster output columns at the pads (flow-18, flow-19)
================================================================

window-01 and window-03 found that the largest item of the raster window is the spread between bits:
the placer put the upper data bits' delay lines and tap select muxes up to 320 um west of their pads,
and their DDR muxes and half registers above the lower output FIFO macros, about 200 um north of the
lines. The chip specification's planned output path gives every raster pad a column of its own. This
run builds that column from the cells the chip has today, by placement alone, with no change to the
RTL.

Change
------

The placement stage (``flow/place.tcl``, branch ``columns``) traces each raster pad's cells back from
its driver through kit muxes and delay cells and fixes them in the pad's own 80 um, in the same order
for every pad: row 0 the test-mode mux beside the pad driver (one mux width away, as the repairs may
size it up), row 1 the five tap select muxes, row 2 the DDR mux and the 15 delay cells, row 3 the two
half registers; the forwarded clock's column holds its three muxes in row 1. The stage fails unless it
finds 22 cells (24 with the half registers) for each of the 17 data columns and 4 for the clock's.

Two first trials are recorded because they failed. A placement region and group for each column
made the global placer diverge (``GPL-0304``, ``Target density 0.6000 is too low for the available
free area``, every column's bins at a density of -0.0000). With the half registers left to the placer,
the global route stage stopped on ``rise_hold[16]``: the DDR mux is kept from buffering, so the
repair could not buffer its 200 um input net (``RSZ-3006``). Both are fixed in the stage above.

Runs
----

- flow-18: branch ``columns`` (10291e3) on the netlist of branch ``calib`` (7ff6408, calibrated taps
  3, 5 and 9), from that netlist's clean-checkout pdn stage, 8 threads, to the final stage.
- flow-19: branch ``columns-rel`` (a5fcf61), the same placement on the release netlist and calibration
  (1af087f), from flow-16's pdn stage, 8 threads, to the final stage.

Each was judged with ``signoff run --only slack,clocks,electrical,antenna`` on its own build and with
``scripts/raster_budget.tcl`` and ``scripts/calibrated_taps.tcl`` on that run's extraction, one corner a
session.

flow-18
-------

The sign-off command: antenna, electrical (19 of 19) and clocks (22 of 22) pass; slack fails on
``setup/func/slow`` (-0.047 ns, 4 endpoints, the node SRAM read into ``u_update_hazard.read_word``) and
``output_hold/func/slow`` (-0.154 ns at tap 3, 17 of 19 raster endpoints), and reports the pending row
for the raster setup stale (``nothing fails under the pending row ... remove the row``): raster setup is
met at every corner.

The budget, setup and hold slack of the worst bits at each tap (ns), and where they balance:

===== ================ ================ ================
Tap   slow setup/hold  typ. setup/hold  fast setup/hold
===== ================ ================ ================
3     +0.938 / -0.203  +1.843 / -0.691  +2.352 / -0.960
4     +0.343 / +0.329  +1.468 / -0.341  +2.094 / -0.724
5     -0.316 / +0.883  +1.076 / +0.027  +1.825 / -0.477
6     -0.999 / +1.464  +0.666 / +0.404  +1.547 / -0.225
7     -1.663 / +2.022  +0.271 / +0.775  +1.277 / +0.025
8     -2.337 / +2.619  -0.143 / +1.151  +0.997 / +0.275
9     -2.987 / +3.166  -0.529 / +1.516  +0.732 / +0.520
10    -3.663 / +3.746  -0.935 / +1.893  +0.456 / +0.772
11    -4.329 / +4.301  -1.331 / +2.265  +0.185 / +1.022
===== ================ ================ ================

=========================================== =============== =============== ===============
Figure                                      slow            typical         fast
=========================================== =============== =============== ===============
replica count                               16              25              37
balance: tap, slack each side (flow-18)     4.01, +0.336    6.34, +0.531    9.40, +0.621
balance: tap, slack each side (flow-15d)    2.69, -0.062    5.19, +0.267    8.45, +0.474
other stages, bits and edges (flow-18)      0.315           0.018           0.056
other stages, bits and edges (flow-15d)     1.299           0.492           0.327
release calibration, (35c + 64) / 128       4               7               10
worst slack at that tap                     +0.329 hold     +0.271 setup    +0.456 setup
=========================================== =============== =============== ===============

The columns cut the spread between bits from 1.30 to 0.32 ns at the slow corner, and the slow corner's
balance moves from -0.062 to +0.336 ns each side: for the first time a tap meets the window at the
slow corner. The balance also moves up by 1.1 to 1.3 taps, back to where the release's calibration
aims, so the offset of window-03 no longer fits: with the columns the release's formula picks taps 4, 7
and 10, and each meets the window. With a tap of drift either side, the fast corner meets (taps 9 to
11), the typical corner misses setup at tap 8 by 0.143 ns, and the slow corner misses at taps 3 and 5.

Cell area at placement 605,765 um², utilization 51.5%, as without the columns.

flow-19
-------

The same columns on the release's netlist and calibration (branch ``columns-rel``, a5fcf61, from
flow-16's pdn stage). The sign-off command: antenna, electrical (19 of 19) and clocks (22 of 22) pass;
slack passes 35 of 37 items and fails on ``setup/func/slow`` (-0.010 ns, one endpoint,
``A_DOUT[63]`` of the upper node SRAM of bank 1 into ``u_update_hazard.read_word[63]``) and on the
pending row for the raster setup, under which nothing fails any more (``remove the row``). Every raster
setup and hold row is met at every corner; worst hold +0.047 ns in func at the fast corner.

============================================ =============== =============== ===============
Figure                                       slow            typical         fast
============================================ =============== =============== ===============
replica count; calibrated tap (check-taps)   15; 4 (``ok``)  25; 7 (``ok``)  37; 10 (``ok``)
setup / hold at the calibrated tap (ns)      +0.402 / +0.322 +0.301 / +0.774 +0.474 / +0.769
tap below: setup / hold                      +0.998 / -0.209 +0.697 / +0.400 +0.751 / +0.517
tap above: setup / hold                      -0.259 / +0.872 -0.110 / +1.149 +0.205 / +1.017
balance: tap, slack each side                4.07, +0.358    6.39, +0.544    9.44, +0.628
balance in flow-16 (signoff-06's layout)     2.69, -0.062    5.19, +0.267    8.45, +0.474
============================================ =============== =============== ===============

So the columns alone meet the raster window at the calibrated tap of every corner, on the release's RTL
and constraints, where signoff-06 misses by 0.902 and 0.416 ns. With a tap of drift either side
(``check-raster-window``), the fast corner meets, while the typical corner misses setup at tap 8 by
0.110 ns and the slow corner misses at taps 3 and 5: the coarse step is still wider than the window
leaves for drift, which the fine stage of the planned output path addresses.

Still to do before the columns can land: the node SRAM read into the update hazard has too little
margin to survive a new placement (-0.010 ns here, -0.047 ns in flow-18, -0.115 ns in flow-17, +0.023
ns in flow-16), so it needs margin at its cause before a full run; then the pending row of the raster
setup comes out, and ``make signoff`` judges the whole chip.

flow-20
-------

The ECO stage's setup repair of branch ``columns-rel`` now aims 0.15 ns above zero
(``repair_timing -setup_margin 0.15``, commit 41a393a), since flow-19's own final report read
+0.076 ns where the sign-off extraction read -0.010 ns. flow-20 reruns the ECO and final stages from
flow-19's routed database (the earlier stages' hashes unchanged): the repair resized 4 cells and
routed no net again. The sign-off command on flow-20: antenna, electrical (19 of 19), clocks (22 of 22)
pass, and slack fails only on the pending row for the raster setup, under which nothing fails; with
that row taken out on the branch, ``signoff run --only slack`` passes 36 of 36 items (setup +0.003 ns,
the node SRAM read path; hold +0.047 ns). The margin is thin: the repair met the path but did not reach
its 0.15 ns aim, so the next full run on the branch has to show it holds.

Branch ``columns-rel`` (41a393a) is therefore the candidate for the next clean-checkout ``make
signoff``; none has run on it yet, so DRC, LVS, the own checks and the drift taps of
``check-raster-window`` (slow taps 3 and 5, typical tap 8 in flow-19) are still to be seen there.
