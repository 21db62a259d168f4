flow-26 and signoff-10: closing run of release 2.0
==================================================

flow-26 is the flow step and signoff-10 the sign-off step of one ``make signoff`` on a fresh clone of
commit 9114a9e, with an empty build folder and an empty HOME, 8 threads, started at 05:07. The flow
took 2,981 s (placement 323, clock tree 89, global route 826 with no overflow, route 599, antenna
repair 1,046, final 49), GDS 111 s and the hand-off views 142 s. ``signoff run --release`` ran once on
the same build beside it at 4 threads (release-04, 72 min). The own checks that read the sign-off
extraction ran beside the driver's own steps with the same commands and their reports in a folder of
their own, and the IR and power checks ran again with the workload's activity built with the line's
buffer stand-in (commit after 9114a9e), which the driver's copy of ``scripts/ir_activity.py`` left
out. The driver's own IR and power steps failed on that activity run::

    ir_activity: FAIL, the workload run did not pass or left no SAIF

Sign-off
--------

signoff-10 passes 25 checks, DRC (4,858 s) and LVS (31 of 31) among them, and leaves the four
``tool:`` rows open::

    SIGNOFF FAIL wre_chip (not signed off): 25 passed; failed: record; open: gatesim, routing, power, ir

The one failure is the record. ``runs/signoff.csv`` held flow-25's figures, recorded before S and B
changed, and one of them moved with the tie cells::

    fail excepted_endpoints: 2956, recorded as 2958 (within 0.02)

The other 16 figures are within their bounds: setup +0.018 ns, hold +0.040 ns, cell area 709,660 um²,
35,830 instances. The figures of flow-26 are now recorded (``signoff run --record`` with the checks
that give them). release-04 gives the same items with the tool rows counted as failures::

    SIGNOFF FAIL wre_chip (not signed off): 25 passed; failed: gatesim, routing, power, ir, record

Coverage is 99.661% of lines and 99.059% of branches; mutants 28 of 30 and 19 of 20. Each ``tool:`` row
was tried again in signoff 1.6d and failed as before: the flattened netlist's self-assignment of the
analog pad (``wire x=x``) stops the gate-level, power and IR runs, and the 41 signal ports sit on the
bond pads' TopMetal2.

Own checks
----------

=============================== ========================================================================
Check                           flow-26
=============================== ========================================================================
``check-raster-window``         pass at every corner: every count from 5% below less one to 5% above
                                plus one and both fine taps of the calibrated coarse tap; worst slow
                                +0.002 ns setup (count 33, code 13/0), +0.136 ns hold (count 27)
``io-timing``                   pass: every port meets its budget in both modes at every corner
``check-taps``                  fail: slow residual +0.0203 ns against 0.020 ns; typical +0.0131,
                                fast +0.0124 ns
``check-columns``               pass: 17 columns alike
``check-floorplan-final``       fail (listed): utilization 54.1%, 53.9% without the spares
``check-spares``, views         pass: 376 spares listed; 35,830 instances, 77 arcs a corner
``sensor-arcs``                 pass: worst hold +0.174 ns (``channel``), outputs +0.250 ns (``done``)
``scan-shift``                  pass: 8 of 8 chains over 2,078 cycles
``check-reset-x``, netlists     pass on the RTL and on both netlists (reset-x-02)
``check-latency``               pass: 5.35 to 6.17 core cycles
``check-ir``                    pass: VDD 9.24 mV (0.86%), VSS 7.46 mV (0.69%), limit 3%
``power``                       VDD 26.0 mW (24.1 mA) slow, 32.5 mW (27.1 mA) typical; IOVDD 15.8 mA
``check-gatesim``               fail: see below
=============================== ========================================================================

The tap check misses by 0.3 ps at the slow corner. The rebuild with S = 96 and B = -163 in the tie
cells moved the slow corner's balance position from 3,040.3 (flow-25) to 3,017.2, 23/256 of a coarse
step; the counts stayed 30, 48 and 73. Fitted again to flow-26, S = 96 and B = -134 leave 0.0027 ns,
which a further build would carry. The window itself, which the residual stands for, is met at every
corner.

Gate-level runs (7,506 s): 92 of 96 pass. The synthesized netlist passes all 48 runs, the routed
netlist 44 of 48: ``test=spi`` fails
from every start, in the test-mode frame at its end, where the chip sends no record within 400 us::

    final start=1 test=spi           FAIL     81 s, test_mode high 400160.0 ns, scan_enable high 0.0 ns
    BENCH FAIL no FRAME_END within 400 us at 677237000 ps

The same run passes on the synthesized netlist (test mode high 2,170 ns) and passed on release 1.1's
and 1.2's routed netlists, so a change of the release 2.0 flow (trees, spares, sensor cells or the
columns) breaks the functional frame in test mode on the routed netlist. Its cause was not found in
this run; ``make scan-shift`` shifts all eight chains, so scan itself is intact. ``output_path`` and
``reset_cycles`` took up to 590 s a run on the routed netlist, within the 1,800 s limit.
