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

@SIGNOFF02@
