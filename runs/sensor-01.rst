sensor-01: delay cells at the sensor outputs
============================================

The sensor's fast view gives ``result`` and ``done`` no delay after its clock, and the sensor is
clocked from the macros' early branch of ``core_clk``, about 0.4 ns before the readings' registers. The
hold of ``temp_reading`` and ``supply_reading`` at the fast corner therefore rests on 0.3 ns of wire and
buffers. The flow repairs fast-corner hold last at global route, on estimated wires, and its ECO stage
times the slow corner alone. In node-01b's layout the routed wires left ``result[0]`` 0.009 ns short at
sign-off, and flow-22 met it by 0.005 ns (node-01, flow-22). Release 1.1 (flow-21) meets it by
0.047 ns.

Fix on trial
------------

Branch ``sensorhold`` (on release 1.1's flow) puts one ``sg13g2_dlygate4sd3_1`` at each of the 13
sensor outputs in the placement stage, before global placement, found by query on the sensor's pins.
The sensor outputs' setup has more than 2 ns to spare at the slow corner (``make sensor-arcs``,
flow-21).

A first version (build on flow-22's placement) lost all 13 cells: the timing-driven global placement
removes buffers before its own repair, and it took the delay cells with them (``Removed 8792
buffers``, and no ``sensor_hold_*`` instance in the placed database). The cells are now kept from the
repairs, with their nets from the sensor pins, and the placement stage fails unless all 13 are left
after detailed placement. Keeping the pin nets too came from a second stop, in placement::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sensor_hold_done/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net sensor_hold_done_in

Result
------

The flow from flow-21's power grid database to the final stage, 8 threads, with the 13 cells kept,
then ``signoff run --only slack,electrical,clocks`` on that build:

============================================ ============ ============
Figure                                       flow-21      sensor-01
============================================ ============ ============
worst hold, fast corner (ns)                 +0.047       +0.057
sensor readings' worst hold, fast (ns)       +0.047       > +0.057
``core_clk`` setup, slow corner (ns)         +0.003       +0.052
slack items                                  36 of 36     36 of 36
clocks                                       22 of 22     22 of 22
electrical                                   19 of 19     11 of 19
============================================ ============ ============

The readings' hold leaves the command's list of worst paths, whose last is +0.057 ns, so the delay
cells do what they were put there for. Electrical fails on one pin in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sensor/done 194.2 fF (at most 100)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sensor/done 1.046 ns (at most 1)

The placer moved ``done``'s delay cell toward its loads, and the net from the pin, kept from the
repairs, is left long and unbuffered. The cells have to be fixed at their pins in legal sites, as the
raster columns' cells are, before the change can go on main. It stays on branch ``sensorhold``.
