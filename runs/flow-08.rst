flow-08 and signoff-02: routed chip after the signoff-01 fixes
===============================================================

flow-08 (``make views THREADS=8``) rebuilt the chip from synthesis with the fixes that signoff-01 called
for (flow-07): the sensor's supply pads without ports, the chain heads' scan inputs disabled in the func
mode, the scan constraints at the pins with the func mode's exceptions, the crossing list, and the
flow's final report on its own extraction. Placement 31,389 cells at 52.0%, global route without
overflow, antenna repair to 0 at global route, detailed routing 0 violations.

ECO stage
---------

The new ECO stage (``flow/eco.tcl``) extracts the routed wires at both corners and repairs on them. Its
repair did what was asked::

    [INFO RSZ-0034] Found 61 slew violations.
    [INFO RSZ-0036] Found 88 capacitance violations.
    [INFO RSZ-0038] Inserted 6 buffers in 121 nets.
    [INFO RSZ-0051] Resized 416 instances: 416 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 716 hold buffers.

but its incremental detailed route stopped three times:

- ``DRT-0310 Unsupported net wiring NONE for net _07390_`` after ``repair_antennas`` on the incremental
  global route (twice, the second time with every signal net typed ``ROUTED``);
- ``DRT-1010 Unsupported non-orthogonal wire ... layer Metal2 on net net13976`` (68 nets) once antenna
  repair was left out: nets whose loads the repair moved kept old wires that no longer end on a pin.

The stage stays in the flow as ``make eco`` but not in the chain: ``final`` takes the routed database
of ``route``. The next step is to destroy every signal wire and route again from the kept guides,
which the sign-off notes found to take about twice a plain detailed route.

Setup repair also stopped early on the chain heads: after repair buffered the ``host_data`` pad nets,
the constraints' query for the heads' scan inputs (the pins on ``host_data_core[*]``) no longer found
them, so their crossing bound of 8 ns stood against an input delay of 9 ns (-2.907 ns on
``u_core.output_fifo_write_data[94]$_DFFE_PP_/SCD``). The query must follow the pad nets through buffers.

signoff-02
----------

signoff-02 ran every check but the decks on flow-08 (``--only`` all others, 8 threads, 7 minutes for
all but mutants, 10.5 minutes in all); LVS ran beside it on its own. Verdict ``SIGNOFF FAIL``, 18
checks passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, placement, macros,
grid, parasitics, corners, constrained, exceptions, sdc, goals.

=========================== ================= ==================== ==================
Figure                      slow              typical              fast
=========================== ================= ==================== ==================
setup, func                 -3.114 ns         -2.226 ns            -1.803 ns
hold, func                  +0.067 ns         +0.019 ns            -0.017 ns
raster window (setup)       -0.722 ns         -0.336 ns            met
setup, scan                 -20.521 ns        -13.390 ns           -9.757 ns
hold, scan                  -2.068 ns         -1.312 ns            -0.896 ns
=========================== ================= ==================== ==================

Against signoff-01, the sdc, constrained and equiv checks now pass, and the crossings pass once the SPI
target's direct reset is listed (a crossings run after signoff-02, 9 of 9 items). The slow-corner setup
miss moved from the resolver (-2.701 ns) to the bank 1 address (-3.114 ns) with the new placement; its
cause is unchanged. The typical and fast setup misses are the chain heads' scan inputs (see above). The
scan mode now times the tester ports at the pins, which exposes ``rst_n`` recovery against its 10 ns
input delay (-10.573 ns on all 5,897 reset pins) and the raster outputs through the whole delay line
(-20.521 ns). The gate-level, power and IR runs stop where the command flattens the kit's
``sg13g2_IOPadAnalog`` model (``assign pad = padres; assign padres = pad``) into a self-assignment::

    %Error: .../gatesim/final/flat.sv:44790:16: Wire inputs its own output, creating circular logic (wire x=x)
    assign n_so128 = n_so128;  // u_pad_sensor_vdda

These stand in ``signoff/pending`` as ``tool:`` rows.

Own checks on flow-08 (own-01): ``check-reset-x``, ``check-latency``, ``scan-shift`` and ``check-taps``
pass; ``check-raster-window`` fails at the slow and typical corners and at fast tap 11:

==== =========== ========== =========== ========== ========== ==========
Tap  slow setup  slow hold  typ. setup  typ. hold  fast setup fast hold
==== =========== ========== =========== ========== ========== ==========
-1   -0.170      +0.086     +0.030      +0.561     +0.357     +0.605
cal. -0.772      +0.624     -0.379      +0.931     +0.080     +0.855
+1   -1.384      +1.183     -0.794      +1.296     -0.188     +1.104
==== =========== ========== =========== ========== ========== ==========

The calibrated taps are 4, 7 and 10; the table's first row is one tap below. At the slow corner no tap
meets the window, and the formula's target of 2.75 ns sits a tap above the window's middle.

LVS, run beside signoff-02 on its own (``--only lvs``, 2 threads), passed on flow-08's layout: 31 of 31
items in 1,328 s, with the SRAMs, pads and the sensor as black boxes. The kit's DRC was not run on
flow-08's layout. On flow-07's GDS the decks ran for over 80 minutes on 4 threads without ending, while
LVS passed there as well (31 of 31 items, 2,355 s).

