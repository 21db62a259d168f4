flow-28 and signoff-11: closing run of release 2.0
==================================================

flow-28 is the flow step and signoff-11 the sign-off step of one ``make signoff`` on a fresh clone of
commit 934378c. It ran with an empty build folder and an empty HOME on 8 threads, from 09:35 to 12:33
(2 h 58 min); the driver's own count is 19 steps passed and 3 failed, the three listed misses below. The flow
took 2,594 s: placement 305, clock tree 99, global route 882, route 593, eco 627 (antenna repair
included) and final 42. GDS took 92 s, the hand-off views 131 s and the sign-off command 4,475 s.
``signoff run --release`` ran once on flow-27's build, at 4 threads (release-05, 4,151 s until its
mutants ended). flow-28's netlist and DEF are byte for byte those of flow-27, which was built from the
same sources in the working tree (md5 of ``6_final.v`` and ``6_final.def``), so release-05 and
signoff-11 judge the same layout.

Sign-off
--------

::

    SIGNOFF OPEN wre_chip (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

signoff-11 passes 26 checks, DRC (4,467 s, 3 of 3) and LVS (31 of 31) among them. The record check
finds all 17 figures within their bounds of flow-27's record. Setup is +0.016 ns, hold +0.057 ns, cell
area 710,136 um² and synthesis 26,523 cells. Coverage is 99.661% of lines and 99.057% of branches.
Mutants are 28 of 30 and 19 of 20, with the same survivors as in signoff-10 (``runs/mutants.rst``).

Each ``tool:`` row was tried again in signoff 1.6d and stays open, for the same causes. The flattened
netlist's self-assignment of the analog pad (``wire x=x``) stops the gate-level build of the routed
netlist and the power and IR runs; the command's gate-level runs of the synthesized netlist pass, 12 of
13 items. The 41 signal ports sit on the bond pads' TopMetal2.

release-05 gives the same items, with the four ``tool:`` rows counted as failures::

    SIGNOFF FAIL wre_chip (not signed off): 26 passed; failed: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

The driver ran each own check on flow-28's build. Scan shift, the four-state reset checks and the
update latency ran beside it after the gate-level runs.

=============================== ========================================================================
Check                           flow-28
=============================== ========================================================================
``check-gatesim``               pass: 96 of 96 in 7,816 s; ``test=spi`` passes on the routed netlist
                                from every start (design review, row G1); the longest run is
                                ``output_path`` at 654 s of its 1,800 s limit
``check-taps``                  pass: residuals -0.0027, +0.0013 and -0.0002 ns (codes 12/0, 18/1,
                                28/0)
``check-raster-window``         fail (listed): the slow corner's count 33 at code 13/0 (5% and one
                                count of drift), setup -0.003 ns; typical +0.250 ns, fast +0.344 ns
``io-timing``                   fail (listed) on the same raster row alone; every port group meets its
                                budget in both modes at every corner
``raster-codes``                codes inside the window: slow 10/1 to 12/1, typical 15/0 to 21/1, fast
                                21/1 to 31/1
``check-columns``               pass: 17 columns of 79 cells alike
``check-floorplan-final``       fail (listed): utilization 54.1%, 53.9% without the spares
``check-spares``, views         pass: 376 spares; 35,913 instances, 77 arcs a corner
``sensor-arcs``                 pass: every arc of the 15 pins at both corners; worst hold +0.139 ns
                                (``channel``)
``check-ir``                    pass: VDD 8.47 mV (0.78%), VSS 5.76 mV (0.53%), limit 3%
``power``                       VDD 25.8 mW (23.9 mA) at the slow corner, 32.2 mW (26.9 mA) at
                                typical; IOVDD 14.0 mA slow, 15.8 mA typical
``scan-shift``                  pass: 8 of 8 chains over 2,080 cycles; core_clk chains of 1,034,
                                1,034, 1,036, 1,035 and 1,035, host_clk 268, out_clk 518, spi_sclk 117
``check-reset-x``, netlists     pass on the RTL and on both netlists, 5,780 to 6,270 checks a run,
                                none X or Z
``check-latency``               pass: 5.35 to 6.17 core cycles, limit 12
=============================== ========================================================================

The raster window's one miss is that of flow-27 (see there): the same code, 13/0, gave +0.007 ns on
flow-25 and +0.002 ns on flow-26, and no offset that passes the tap check moves count 33 off it.
