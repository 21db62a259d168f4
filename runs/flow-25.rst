flow-25: the buffer line with the flow fixes and spare cells
============================================================

flow-25 is ``make final`` at 8 threads on the merged sources of commit 315f80d: the output line built
from ``sg13g2_buf_1`` in pairs (62 a bit, a tap after every second one, the fine stage one buffer), the
flow of flow-23 (read word registers fixed at their node SRAM pins, sensor hold cells fixed at their
pins, reset trees by location, leaf groups split at 300 um), the spare cells of spares-01 and the fine
code net freed for electrical repair. The calibration held the estimate S = 80, B = -388.
``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` judged the
build, and the project's raster, floorplan, node path, sensor arc and path excerpt checks ran on its
extraction. The stages took 228 s (placement), 98 s (clock tree), 952 s (global route, no overflow),
654 s (route), 848 s (antenna repair) and 51 s (final).

Result
------

Sign-off's eight checks pass: setup +0.051 ns (the node SRAM read into ``read_word[48]``, slow corner),
hold +0.072 ns (fast corner), electrical 19 of 19, clocks 22 of 22. ``check-columns`` finds the 17
columns alike (79 cells each), ``make sensor-arcs`` passes (worst hold +0.127 ns), and utilization is
54.1%, 53.9% without the spares' 8,295 um².

===================================== =============== =============== ===============
Figure                                slow            typical         fast
===================================== =============== =============== ===============
replica count                         30              48              73
balance position, slack each side     3,040, +0.263   4,775, +0.452   7,172, +0.551
coarse step at the balance (ns)       0.208           0.126           0.087
fine step, share of a coarse step     0.102, 0.42     0.060, 0.43     0.043, 0.48
codes inside the window               10/1 to 13/0    15/0 to 21/1    21/1 to 31/1
===================================== =============== =============== ===============

The balance slack at the slow corner rose from +0.207 ns (flow-24, short delay cells) to +0.263 ns
with the buffers. The estimate S = 80, B = -388 put every corner's code about one coarse step early
(``check-taps``: -0.205, -0.270 and -0.319 ns), and the window check missed one row, count 27 at code
10/0, hold -0.085 ns. ``scripts/fit_calibration.py`` on these reports gives S = 96 and B = -163::

    fitted: S = 96, B = -163
      slow_1p08V_125C       30   3040.3     3043  12/0      +2.7  +0.0022   0.2081
      typ_1p20V_25C         48   4775.4     4771  18/1      -4.4  -0.0022   0.1263
      fast_1p32V_m40C       73   7172.0     7171  28/0      -1.0  -0.0003   0.0866

``make raster-codes`` times all 64 codes at each corner. At the codes that S = 96 and B = -163 give
for counts 27 to 33 at the slow corner (11/0 to 13/0), the worst row is count 33, code 13/0, with
+0.007 ns of setup; count 27, code 11/0, keeps +0.110 ns of hold. The typical corner's counts 44 to
52 (17/0 to 20/0) and the fast corner's 68 to 78 (26/0 to 30/0) lie well inside their windows.
``scripts/calibration_scan.py``, which interpolates codes from the steps, estimates -0.007 ns for the
slow corner's worst case and finds no S and B that meet it within the tap check's residual; the timed
codes give the +0.007 ns above.

S = 96 and B = -163 went into the RTL and the output path run (commit 9114a9e), where the tie cells
change masters and nothing else, and the closing run builds that commit.

Worst path of each mode, sign-off's reports (``make path-excerpts``):

====== =============== ================================================= ============================
Mode   Corner          Worst setup                                       Worst hold
====== =============== ================================================= ============================
func   slow            +0.051, node SRAM into ``read_word[48]``          +0.174
func   typical         +0.854, ``raster_data[6]``                        +0.104
func   fast            +0.966, ``raster_data[12]``                       +0.072
scan   slow            +1.556, ``next_record[77]``                       +0.174
scan   typical         +4.266, ``next_record[77]``                       +0.104
scan   fast            +5.651, ``next_record[77]``                       +0.072
====== =============== ================================================= ============================

The read word keeps +0.051 ns against +0.003 ns in release 1.1 and +0.094 ns in flow-23; the walker's
address into a node SRAM, which flow-23 missed by 0.035 ns, has +0.078 ns (``make node-paths``).
