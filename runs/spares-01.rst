spares-01: spare cells for release 2.0
======================================

Release 1.1's RTL and flow (commit 56b7bce) built to the final stage with the spare cells of the
chip specification (Spare cells), ``THREADS=4``, and judged by ``signoff run --only
structure,equiv,electrical,clocks,slack`` and, once ``make views`` had written the GDS, ``--only lvs``.
The reference is release 1.1 as eco-02 rebuilt it, to the last digit of flow-21, with 8 threads.
Stage times at 4 threads: placement 354 s, clock tree 96 s, global route 730 s, detailed route 974 s,
antenna ECO 1,596 s, final 48 s.

First placement
---------------

The first version spread the 28 clusters by farthest-point picking over every free site of the core.
That put 12 of them where no register stands within 50 um, in empty corners and along the core's
edges (``spare_c25`` at x 380, y 1,398 um, beside the parameter SRAMs). The clock tree builder then
reached ``spare_c25_11`` 3.258 ns after the ``core_clk`` pad, 0.42 ns after the latest register of
release 1.1 (2.840 ns), and the reset's recovery at the clock tree stage fell from +0.770 to
+0.369 ns. A candidate place is now dropped unless placed cells fill 40% of the 100 um square around
it. Every cluster then has 12 to 72 registers within 50 um, and the candidates that are left lie no
more than 160 um from a cluster. The build was stopped at global route and started again from
placement.

Global route stopped
--------------------

The second build stopped in the global route stage's repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_output_link.g_ddr\[15\].u_ddr_mux/A1' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_output_link.rise_hold\[15\]

The half register ``rise_hold[15]`` drives its DDR mux, which is do-not-touch, and through the scan
chain ``replica_sample[3]`` 1.3 mm away. Its net was the same before the stage as in release 1.1,
where the repair split the long wire with a buffer. The spare cells moved the global routes, and the
repair then chose to buffer in front of all the loads, which a do-not-touch load forbids. The stage
now moves the other loads of such a net behind a buffer beside the driver, where they reach more
than 400 um, and keeps the net to the held load from the repairs. That caught two nets
(``rise_hold[15]`` and ``fall_hold[15]``, 29 um² of buffers).

Results
-------

================================================= ==================== ====================
Figure                                            release 1.1 (eco-02) spares-01
================================================= ==================== ====================
placed cells after placement                      28,696               29,221
cell area after placement (um²)                   604,152              612,447
``core_clk`` setup at placement (ns)              -0.830               -0.830
routing use at placement, overflow                10.84%, 0            10.88%, 0
latest ``core_clk`` register at the tree (ns)     2.840                2.822
worst ``core_clk`` setup at global route (ns)     -0.093               -0.047
hold at global route (ns)                         +0.072               +0.079
routing use at global route, overflow             11.54%, 0            11.59%, 0
detailed route violations                         0                    0
final stage setup, hold (ns), own extraction      +0.088, +0.090       +0.141, +0.159
sign-off setup, hold (ns)                         +0.003, +0.047       +0.025, +0.027
cell area, final (um²)                            691,932              700,843
utilization with spare cells                      53.7%                53.9%
utilization without spare cells                   53.7%                53.7%
================================================= ==================== ====================

The spare cells and their tie cells take 8,295 um² (376 spare cells, 7,214 um², and 149 tie cells,
1,081 um²), 0.20 points of utilization (``make area-report``'s table, in
``runs/spares-01/area_breakdown.txt``). The rest of the growth is the antenna diodes and repair
buffers of the new routes. The floorplan check judges the figure with the spare cells and fails as
release 1.1 did::

    FAIL: utilization 53.9% is above the planned 52% (53.7% without the 8295 um2 of spare cells and their ties)

Sign-off and own checks
-----------------------

The sign-off run (``runs/spares-01/signoff_spares.txt``) passes structure (6 of 6, with no
``[[allow]]`` entry), equiv (6 of 6, 6,025 of 6,025 registers; the spare registers drive nothing and
are no point of the comparison), electrical (19 of 19), slack (36 of 36, setup +0.025 ns and hold
+0.027 ns) and clocks (22 of 22, with 6,112 clock pins on built trees, the 68 spare registers among
them). Its LVS failed only because the GDS was not yet written, and the LVS run after ``make views``
is given below. Hold is 0.020 ns less than in release 1.1 and setup 0.022 ns more.

``make scan-shift`` on the placed database shifts all 8 chains correctly over 2,078 cycles, and its
report is the same as release 1.1's, line for line. ``make views`` writes
``wre_chip_spares.csv``: 376 spare cells, all free, with the 56 ``core_clk`` registers and the 4 of
each other clock traced to their own pads. ``make check-spares`` passes on it and fails on a list
with one cell moved by 4.8 um and one left out (3 differences), and on a copy of the database in
which one spare inverter's input was moved from its tie net to a design net
(``runs/spares-01/check_spares.txt``). The final stage's picture shows the spare cells in white
(``runs/spares-01/layout.png``). ``make check-views`` reads the hand-off set back without a message: the
netlist links with 34,652 instances (34,099 in release 1.1) and each corner's model has 77 arcs, as
before.

LVS
---

``signoff run --only lvs`` on the GDS that ``make views`` wrote passes 31 of 31 items in 1,086 s
(``runs/spares-01/signoff_lvs.txt``). The spare and tie cells are extracted from the GDS like any other
cell, and every pin lies on the net that the database gives it.

Not run
-------

DRC, antenna, routing, crossings, gatesim, power and IR were not run on this build, nor the raster
window, tap and I/O timing checks, whose slow-corner misses of release 1.1 stand in the open items.
