signoff-16: closing run of release 3.1
======================================

signoff-16 is one ``make signoff`` with ``SIGNOFF_ARGS=--record`` on flow-39's clone at commit
772cf39, with an empty HOME, on 8 threads, from 17:14. make found every stage of the flow up to date
(``flow ... -> pass (2 s)``), since flow-39 had built them with the same inputs and thread count, and
the run went on to GDS (144 s), the hand-off views (187 s), their check (46 s), the spare list and the
sign-off command.

The driver's own checks after the sign-off command run one after another. So that the run ended in
time, they ran beside the sign-off command with the driver's commands on the same build, started by
hand once the command had written its extraction: ``check-floorplan-final``, ``check-columns``,
``check-taps``, ``check-raster-window``, ``sensor-arcs``, ``io-timing`` and ``check-reset-paths`` in
one sequence, and ``raster-codes``, ``check-ir`` and ``make power`` in another. The first start of those
sequences gave make ``THREADS=4``, which is part of every stage's hash, so make began to rebuild the
layout from placement in the build folder. It was stopped in the global route stage, 15 minutes in,
after it had written new placement and clock tree databases and removed the global route stage's hash.
The sign-off command had exported the routed database at 17:20, before the rebuild wrote anything, and
the routed, final and GDS files were never touched (``6_final.odb`` and the command's ``layout/final.odb`` have the same md5,
1dd1d824...). ``make grt`` at 8 threads then rebuilt the three stages as flow-39 had them: the global
route's wire length is again 3,451,658 um, and the route stage's hash, computed from the new global
route hash, equals the one that flow-39 wrote, so every later stage stayed up to date. The own checks
ran after that, at 8 threads.

The driver's gate-level step runs 96 simulations three at a time, which would have ended long after
the rest of the run. It ran the 48 runs of the synthesized netlist and was then stopped, and a second
run of the same script took the 48 runs of the routed netlist from 18:12 (``python3 scripts/gatesim.py
--netlist final=build/wre_chip/6_final.v --work build/gatesim_final --starts 1,2,3,ones --threads 4
--jobs 3 --timeout 1800``). The driver's step therefore reads as failed, and the check's result below
is the two runs together.

Sign-off
--------

@@SIGNOFF@@

Own checks
----------

=============================== ========================================================================
Check                           signoff-16 (flow-39's build)
=============================== ========================================================================
``check-reset-paths``           pass at both corners: 12 write ports held by the gate; the read ports of
                                the parameter and output FIFO macros meet setup by +2.576 ns (slow) and
                                +6.078 ns (fast); hold +0.759 ns (slow) and +0.254 ns (fast) and better
``check-taps``                  fail (listed): the layout counts 85, 134 and 202, the constraints time
                                86, 134 and 203, at the same codes 12/0, 18/1 and 28/0; positions
                                -0.0074, -0.0080 and -0.0145 ns from their balances (limit 0.020)
``check-raster-window``         pass at every corner: slow +0.108 / +0.118 ns, typical +0.317 / +0.305,
                                fast +0.406 / +0.433
``io-timing``                   pass: every port meets its budget in every mode at every corner; raster
                                outputs +0.212 / +0.290 ns slow, +0.542 / +0.553 fast
``raster-codes``                pass (1,619 s)
``check-columns``               pass
``check-floorplan-final``       fail (listed): utilization 54.41%, 54.2% without the spares
``check-spares``, views         pass
``sensor-arcs``                 pass: every arc of the 15 sensor pins at both corners, worst hold
                                +0.152 ns (``channel``, fast)
``check-ir``                    pass: VDD 15.30 mV (1.42%), VSS 5.93 mV (0.55%), limit 3%; the worst
                                VDD terminal is a ``core_clk`` tree buffer (release 3.0: 10.40 mV)
``power``                       VDD 26.4 mW (24.4 mA) at the slow corner, 33.0 mW (27.5 mA) at typical;
                                IOVDD 14.0 mA slow, 15.8 mA typical
@@DRIVERCHECKS@@
=============================== ========================================================================
