flow-21 and signoff-08: release 1.1
===================================

flow-21 is the flow step and signoff-08 the sign-off step of one ``make signoff`` on a fresh clone of
commit 1145456, with an empty build folder and an empty HOME, 8 threads. 1145456 merges the output
columns (columns-01) into the design of release 1.0's RTL, constraints and checks. It is the closing
run of release 1.1. The run started at 05:02 and ended at 08:25 (3 h 23 min), beside other flows; the
step lines are in ``flow-21/make_signoff.txt``, the sign-off command's check lines in
``flow-21/signoff_checks.txt`` and the worst setup and hold path of every mode and corner in
``flow-21/paths/`` (``make path-excerpts``).

======================== ========== ====================================================================
Step                     Time (s)   Result
======================== ========== ====================================================================
sensor views             2          pass
flow (``make final``)    3,664      pass
GDS                      116        pass
views, check-views       161, 48    pass
pad table                1          pass
sign-off command         6,361      SIGNOFF FAIL on ``record`` alone (below); 25 checks pass, DRC
                                    (6,351 s) and LVS (1,720 s) among them
own checks               1,794      14 of 18 steps of ``make signoff`` pass; the own checks that fail are
                                    the listed ones
======================== ========== ====================================================================

The layout is flow-20's, to the last digit (setup +0.002903 ns, hold +0.047051 ns), since the flow is
deterministic at a fixed thread count.

Sign-off command
----------------

Pass: lock, design, size, structure, bench (18 of 18), equivalence, crossings, parasitics, electrical
(19 of 19), slack (36 of 36), corners, antenna, coverage, placement, constrained, clocks (22 of 22),
SDC, exceptions, grid, macros, RTL, mutants (28 of 30 and 19 of 20), LVS (31 of 31), DRC (the kit's
main, extra and density rules; 928 ``Pad.fR`` markers inside the kit's pads not counted), goals. Not
applicable: frozen, rebuilt, levels, faults.

Open, each on a ``tool:`` row of ``signoff/pending``: gatesim, power and IR (the command's flattened
netlist makes the analog pad's two-way assignment a self-assignment, as in every run since signoff-02)
and routing ``top_layer`` (the 41 signal ports on the bond pads' TopMetal2).

Failed: ``record``, 16 of 17 figures, because ``runs/signoff.csv`` still held flow-15d's figures::

    fail setup_slack_ns: 0.002903, recorded as -0.90231 (within 0.174)

The raster window is met at every corner, so the worst setup slack is no longer the raster port's
-0.902 ns but the node read path's +0.003 ns. ``signoff run --record`` on flow-21's build (every check
but DRC and LVS) wrote ``runs/signoff.csv`` again, and a run of ``lock``, ``bench``, ``size``,
``placement``, ``routing``, ``slack``, ``exceptions`` and ``record`` then passes the record, 15 of 15
figures. With the figures record written from this build, the verdict of the command on
flow-21 is SIGNOFF OPEN, open only on the four ``tool:`` rows.

``signoff run --release`` on the same build (release-02), which fails any open item, gives SIGNOFF FAIL
with 25 checks passed, DRC (1,898 s) and LVS (1,957 s) among them, and five failed: the four
``tool:`` rows (gatesim, routing, power, IR) and the record, since it started from the clone's old
figures record before the new one was written. Nothing else fails.

Own checks
----------

========================== ======= ===================================================================
Check                      Result  Figures
========================== ======= ===================================================================
check-floorplan-final      fail    20 of 21: utilization 53.7% against the planned 52% (listed)
check-taps                 pass    counts 15, 25, 37 pick taps 4, 7 and 10, as the constraints time
check-raster-window        fail    every corner meets at its calibrated tap (slow tap 4 +0.402 /
                                   +0.322 ns, typical tap 7 +0.301 / +0.774, fast tap 10 +0.474 /
                                   +0.769); one tap of drift misses at the slow corner (tap 3 hold
                                   -0.209, tap 5 setup -0.259) and the typical corner (tap 8 setup
                                   -0.110); fast taps 9 to 11 pass (listed)
sensor-arcs                pass    every arc of the 15 sensor pins in both modes at both corners,
                                   worst hold +0.025 ns (``result[8]``, fast corner)
io-timing                  fail    the raster window's drift taps alone (listed); host inputs +9.726 /
                                   +1.169 ns at the slow corner, every other group met
scan-shift                 pass    8 of 8 chains over 2,078 cycles
check-reset-x              pass    5,780 to 6,270 checks a run of 74 control signals, none X or Z
check-latency              pass    5.35 to 6.17 core cycles, limit 12
check-ir                   pass    VDD 8.31 mV, VSS 6.80 mV at the slow corner, limit 32.4 mV
power                      pass    VDD 25.3 mW (23.5 mA) at the slow corner, 31.6 mW (26.4 mA) at
                                   typical, at the workload's activity
check-gatesim              pass    96 of 96 runs (850 s)
========================== ======= ===================================================================

Node read path and clock
------------------------

``make node-paths`` on flow-21 with signoff-08's extraction: the read word +0.003 ns
(``read_word[61]`` from the upper east macro), the walker into a node SRAM's address +0.114 ns,
recovery of the core reset +1.671 ns. ``core_clk`` reaches the SRAMs 1.657 ns and its registers up to
2.861 ns after its port.

Layout
------

.. image:: flow-21/layout.png

The picture (``make layout-picture``, also ``doc/layout.png``) shows the routed chip: node SRAMs
along the north edge with the lower row split to open the node channel to the south, parameter SRAMs
on the west edge, the output FIFO behind the raster pads on the south (interface) edge and the sensor
with its keep-out in the north-west corner.
