own-01: the project's own checks on flow-08
===========================================

The checks that the sign-off command leaves to the project ran on flow-08 and on signoff-02's
extraction. Each was also run once on a bad input, to see it fail.

====================== ======= ============================================== ==============================================
Check                  Result  Figure                                         Seen to fail on
====================== ======= ============================================== ==============================================
check-reset-x          pass    74 control signals, 5,780 to 6,270 checks a    a copy of the RTL without the reset of
                               run, no X or Z                                 ``spi_miso`` (``--drop``): X in all checks
check-latency          pass    5.35 to 6.17 core cycles over 48 phases        ``--limit 6``
scan-shift             pass    8 of 8 chains over 2,076 cycles                a chain list with a swapped pair, and one
                                                                              with a wrong length
check-taps             pass    replica counts 16, 25 and 38, taps 4, 7, 10    a constraints copy that times the slow corner
                                                                              at tap 5: ``FAIL: slow_1p08V_125C is timed at
                                                                              tap 5, the calibration picks 4``
check-raster-window    fail    see flow-08                                    (fails on the design itself)
check-floorplan-final  fail    routed utilization 53.7% (52% allowed); the    (fails on the design itself); the placed
                               other 20 checks pass                           database's sensor position failed it once
                                                                              before the check allowed the routing-cell
                                                                              move
====================== ======= ============================================== ==============================================

The floorplan check's test of signal wires over the sensor keep-out first took each net's bounding box
and failed on nets that pass round the keep-out; it now tests each wire segment.
