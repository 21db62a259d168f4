flow-31 and signoff-13: closing run of release 2.1's sources
=============================================================

flow-31 is the flow step and signoff-13 the sign-off step of one ``make signoff`` on a fresh clone of
commit 0b163f9 (the replica of 240 ``sg13g2_dlygate4sd1_1``, S = 35 and B = -37 fitted to flow-30). It
ran with an empty build folder and an empty HOME on 8 threads from 17:57. The flow took 2,925 s:
placement 265, clock tree 97, global route 957, route 574, eco 923 (antenna repair included) and final
52. GDS took 104 s, the hand-off views 146 s and the sign-off command 4,570 s.

Sign-off
--------

::

    SIGNOFF FAIL wre_chip (not signed off): 24 passed; failed: record; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults

Besides the four ``tool:`` rows, which stay open for their old causes, only the record check fails:
``excepted_endpoints: 3132, recorded as 2960``. ``runs/signoff.csv`` still held release 2.0's figures
(flow-27), and the 80 further sample registers of the replica, whose setup is cut from the launch
register, raise the count of excepted endpoints by 5.8%, over the 2% that the record allows. The other
16 figures lie within their bounds. The record was written again from this build afterwards
(record-31, below), so a closing run of these sources now compares with release 2.1's own figures.

signoff-13 passes DRC (4,562 s, 3 of 3) and LVS (31 of 31). Setup is +0.058 ns (release 2.0: +0.016)
and hold +0.068 ns (+0.057), cell area 717,994 um² (710,136) and synthesis 26,988 cells (26,523).
Coverage is 99.661% of lines and 99.054% of branches; mutants are 28 of 30 and 19 of 20, and the survivors
are ``report_count`` and the output FIFO's ``full``, which are never reset (``runs/mutants.rst``).

Own checks
----------

=============================== ========================================================================
Check                           flow-31
=============================== ========================================================================
``check-taps``                  fail: the layout counts 85, 134 and 202, the constraints time 86, 134
                                and 203 (the same codes, 12/0, 18/1 and 28/0); the slow position lies
                                -0.0246 ns from its balance (3,043.4), typical -0.0194, fast -0.0196
``check-raster-window``         pass at every corner, every count from 5% below less one to 5% above
                                plus one and both fine taps: slow +0.144 / +0.123 ns (setup at 12/1,
                                hold at 11/0), typical +0.352 / +0.317, fast +0.421 / +0.439
``io-timing``                   pass: every port meets its budget in every mode at every corner
``raster-codes``                codes inside the window: slow 10/1 to 13/0, typical 15/0 to 21/1, fast
                                21/1 to 31/1; counts inside the window 74 to 95, 107 to 158 and 155 to
                                240
``check-columns``               pass
``check-floorplan-final``       fail (listed): utilization 54.3%, 54.1% without the spares
``check-spares``, views         pass
``sensor-arcs``                 pass: every arc of the 15 sensor pins at both corners
``check-ir``                    pass: VDD 8.88 mV (0.82%), VSS 7.57 mV (0.70%), limit 3%
``power``                       VDD 26.1 mW (24.2 mA) at the slow corner, 32.6 mW (27.2 mA) at typical;
                                IOVDD 14.0 mA slow, 15.8 mA typical
``check-gatesim``               pass: 96 of 96 in 7,379 s; the longest run is ``output_path`` at 512 s
                                of its 1,800 s limit
``scan-shift``                  pass: 8 of 8 chains over 2,080 cycles; core_clk chains of 1,034,
                                1,036, 1,035, 1,035 and 1,035, host_clk 268, out_clk 600, spi_sclk 117
``check-reset-x``, netlists     pass on the RTL and on both netlists, 5,780 to 6,270 checks a run,
                                none X or Z
``check-latency``               pass: 5.35 to 6.17 core cycles, limit 12
=============================== ========================================================================

The driver counts 19 steps passed and 3 failed: the sign-off command (record), ``check-floorplan-final``
(utilization, listed) and ``check-taps``.

The slow corner's window rows keep +0.123 ns where release 2.0's missed by 0.003 ns. The tap check
fails twice over. The replica's counts moved by one at the slow and fast corners between flow-30 and
this build, whose flow differs from flow-30's only in the 13 offset tie cells that changed from
B = 100 to B = -37 and in the constraints' counts, and the slow balance moved from 3,027.5 to 3,043.4 (0.012 ns). The codes that the
constraints time are still those of the layout's counts, so the window rows hold.

The record was renewed from this build with ``signoff run --record`` and the checks that give its
figures (record-31, the sign-off command's run without DRC, LVS, mutants and gate-level runs).

Refits
------

The fit to flow-31 is S = 35, B = -76 (residuals +0.0059, +0.0000 and -0.0067 ns). flow-32 built it
from the source: its node SRAM read path (``u_bank1_hi`` ``A_DOUT[19]`` to the update hazard's
``read_word[19]``) misses setup by 0.037 ns on the sign-off extraction, one endpoint of 12,949, so the
candidate was set aside (flow-32).
