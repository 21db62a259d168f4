flow-36, signoff-14 and release-06: closing run of release 2.1
==============================================================

flow-36 is the flow step and signoff-14 the sign-off step of one ``make signoff`` on a fresh clone of
commit e6a54e2, whose flow inputs are those of 0b163f9 (flow-31). It ran with an empty build folder and
an empty HOME on 8 threads from 21:38 to 01:10. Two candidate flows (flow-34, flow-35) ran beside it
for its first hour, so its times are longer than flow-31's: the flow took 2,727 s, GDS 95 s, the
hand-off views 132 s and the sign-off command 6,285 s. The driver counts 20 steps passed and 2 failed,
both listed misses (below).

flow-36's ``6_final.v`` and ``6_final.def`` are byte for byte those of flow-31 (md5 0845da91... and
b01784c7...), so every figure below equals flow-31's, and signoff-14's record check compares with
flow-31's own figures (record-31).

Sign-off
--------

::

    SIGNOFF OPEN wre_chip (not signed off): 25 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults

Only the four ``tool:`` rows are open. Each was tried again in signoff 1.6d and stays open for its old
cause: the flattened netlist's self-assignment of the analog pad (``wire x=x``) stops the gate-level
build of the routed netlist and the power and IR runs, and the 41 signal ports sit on the bond pads'
TopMetal2. The record check finds all 17 figures within their bounds. DRC passes (3 of 3, 6,276 s) and
LVS 31 of 31. Setup is +0.058 ns (``u_bank1_hi`` ``A_DOUT[17]`` to ``read_word[17]``) and hold
+0.068 ns, cell area 717,994 um², synthesis 26,988 cells and utilization 54.3%. Coverage is 99.661% of
lines and 99.054% of branches; mutants are 28 of 30 and 19 of 20, with the survivors of
``runs/mutants.rst``. The lock check is not applicable in a clone outside the project's workspace.

``signoff run --release`` ran once on flow-36's build, at 4 threads from the working tree of e6a54e2,
from 23:00 to 00:25 (release-06). It compares the lock (2 of 2) and counts the four ``tool:`` rows as
failures::

    SIGNOFF FAIL wre_chip (not signed off): 26 passed; failed: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

=============================== ========================================================================
Check                           flow-36
=============================== ========================================================================
``check-taps``                  fail (listed): the layout counts 85, 134 and 202, the constraints time
                                86, 134 and 203 (the same codes, 12/0, 18/1 and 28/0); the slow
                                position lies -0.0246 ns from its balance (3,043.4), typical -0.0194,
                                fast -0.0196
``check-raster-window``         pass at every corner: slow +0.144 / +0.123 ns, typical +0.352 / +0.317,
                                fast +0.421 / +0.439
``io-timing``                   pass: every port meets its budget in every mode at every corner; raster
                                outputs +0.246 / +0.291 ns slow, +0.558 / +0.559 fast at the calibrated
                                codes
``raster-codes``                pass (1,152 s)
``check-columns``               pass
``check-floorplan-final``       fail (listed): utilization 54.30%, 54.1% without the spares
``check-spares``, views         pass: 36,264 instances, 77 arcs a corner
``sensor-arcs``                 pass: every arc of the 15 sensor pins at both corners, worst hold
                                +0.172 ns (``channel``)
``check-ir``                    pass: VDD 8.88 mV (0.82%), VSS 7.57 mV (0.70%), limit 3%
``power``                       VDD 26.1 mW (24.2 mA) at the slow corner, 32.6 mW (27.2 mA) at typical;
                                IOVDD 14.0 mA slow, 15.8 mA typical
``check-gatesim``               pass: 96 of 96 in 7,659 s; the longest run is ``output_path`` on the
                                routed netlist at 592 s of its 1,800 s limit
``scan-shift``                  pass: 8 of 8 chains over 2,080 cycles, ``out_clk``'s chain of 600
``check-reset-x``, netlists     pass: 5,780 to 6,270 checks a run of 74, 62 and 61 control signals,
                                none X or Z
``check-latency``               pass: 5.35 to 6.17 core cycles, limit 12
=============================== ========================================================================

Release 2.1 is cut from this run: it meets the raster window at every corner, where release 2.0 missed
the slow corner by 0.003 ns, and keeps setup and hold above release 2.0's +0.016 and +0.057 ns. The tap
check, which release 2.0 passed, is listed with the four refits that were built to pass it
(flow-32 to flow-35).
