flow-16 and signoff-06: clean-checkout sign-off of the current flow
===================================================================

flow-16 is the flow step and signoff-06 the sign-off step of one ``make signoff`` on a fresh clone of
commit 1af087f, with an empty build folder and an empty HOME, 8 threads, the machine's environment
otherwise. It is the first full sign-off of the flow that changed after release 1.0 (flow-15): SRAM
input buffers, the falling-edge tree grouped by area, the ECO's repair without ``sg13g2_buf_1`` and its
antenna upsizing. An earlier ``make signoff`` of the same commit stopped before its flow had finished.

Started 22:00:32 and ended 02:06:27 (4 h 6 min: the flow ran slower beside two other flows); the step lines are in ``flow-16/make_signoff.txt`` and
the sign-off command's check lines in ``flow-16/signoff_checks.txt`` (excerpts of the run's own logs).

======================== ========== ====================================================================
Step                     Time (s)   Result
======================== ========== ====================================================================
sensor views             3          pass
flow (``make final``)    5,172      pass; ran beside two other flows on the 15 cores
GDS                      125        pass
views, check-views       219, 49    pass
pad table                1          pass
sign-off command         6,658      SIGNOFF OPEN, 25 checks pass (DRC 6,647 s and LVS 2,014 s among them)
own checks               2,527      15 of 18 steps of ``make signoff`` pass; the three own checks that
                                   fail are on listed items
======================== ========== ====================================================================

The layout is flow-15d's: the sign-off figures are the same to the last digit (setup -0.902313 ns on
the raster window, hold +0.047377 ns, cell area 691,827 um², wire 2,610,240 um), as the flow is
deterministic at a fixed thread count and flow-15d's stages were rerun from the same files. The record
check, which compares the run with ``runs/signoff.csv`` (written from flow-15d), passes 17 of 17.

Sign-off command
----------------

Pass: lock, design, size, structure, equivalence, bench (18 of 18), crossings, placement, coverage
(lines 99.9%, branches 99.2%), antenna, parasitics, electrical (19 of 19), corners, grid, clocks (22 of
22), constrained, exceptions, SDC, macros, mutants (93.3% and 95%), RTL, LVS (31 of 31), DRC (the
kit's main, extra and density rules; 0 markers counted, 928 ``Pad.fR`` markers inside the kit's pads
not counted), goals, record. Not applicable: frozen, rebuilt, levels, faults.

Open, each on a row of ``signoff/pending``:

- slack: the raster window at the slow corner (-0.902 ns, ``raster_data[14]``, tap 4) and the typical
  corner (-0.416 ns, tap 7); 34 of 36 items pass. ``core_clk`` setup at the slow corner is met
  (+0.023 ns, the walker's node level into ``A_ADDR[4]`` of the upper node SRAM of bank 1), and hold
  in both modes at every corner (worst +0.047 ns at the fast corner).
- gatesim, power, ir: the command's flattened netlist makes the analog pad's two-way assignment a
  self-assignment (``Wire inputs its own output, creating circular logic``), as in signoff 1.6d
  before (``tool:`` rows).
- routing ``top_layer``: the 41 signal ports on the bond pads' TopMetal2 (``tool:`` row).

Own checks
----------

========================== ======= ===================================================================
Check                      Result  Figures
========================== ======= ===================================================================
check-floorplan-final      fail    20 of 21: utilization 53.7% against the planned 52% (listed)
check-taps                 pass    counts 15, 25, 37 pick taps 4, 7 and 10, as the constraints time
check-raster-window        fail    slow taps 3 to 5 miss (-0.257, -0.951, -1.568 ns setup); typical
                                   taps 6 to 8 miss (-0.066, -0.457, -0.847 ns setup); fast taps 9
                                   and 10 pass, 11 misses setup by 0.219 ns (listed)
sensor-arcs                pass    every arc of the 15 sensor pins in both modes at both corners,
                                   worst hold +0.026 ns (``result[4]``)
io-timing                  fail    the raster window alone (listed); every other port group met
scan-shift                 pass    8 of 8 chains over 2,082 cycles
check-reset-x              pass    5,780 to 6,270 checks a run of 74 control signals, none X or Z
check-latency              pass    5.35 to 6.17 core cycles, limit 12
check-ir                   pass    VDD 8.88 mV, VSS 8.01 mV at the slow corner, limit 32.4 mV
power                      pass    VDD 25.5 mW (23.6 mA) at the slow corner, 31.8 mW (26.5 mA) at
                                   typical, at the workload's activity
check-gatesim              pass    96 of 96 runs: the bench's 12 on the synthesized and routed
                                   netlists from three random starts and all ones (1,263 s)
========================== ======= ===================================================================

What it settles and what stays open
-----------------------------------

Against release 1.0 (signoff-05 on flow-13), the SRAM input slew and the clock pin slew are met, and
nothing fails in the command but the raster window's two slack rows and the four ``tool:`` rows. The
raster window, the routed utilization and the tool rows stay open; the attempts on the raster window
since are window-03 (calibration offset, branch ``calib``) and columns-01 (output columns, branches
``columns`` and ``columns-rel``).
