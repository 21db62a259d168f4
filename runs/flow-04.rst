flow-04: placement on the designed floorplan
=============================================

``make ci-flow`` from an empty build folder: synthesis 31 s, constraint checks 10 s, floorplan 5 s, power
grid 5 s, placement 277 to 324 s, floorplan check 36 s, about 6 minutes in all. A second placement from
the same grid database gave the same legalized wire length (1,693,332 um) and slacks.

Floorplan derivation (``build/wre_chip/reports/floorplan.txt``)::

    standard cells (synthesis, no buffers)      460,887 um2
    growth allowance (scan, tree, repair)          1.35
    SRAM macros                               1,437,346 um2
    sensor                                       50,000 um2
    core width, set by the interface edge       2,620.80 um
    core height at 52 %                         1,549.80 um (410 rows)
    die                                         3,361 x 2,291 um

The south row is 34 pads of 80 um with a 1 um filler after each core or I/O supply pad, because the
kit's rules (Cnt.b, TV2.b) fail where another pad abuts the supply pad's east edge; the die is therefore
3,361 um wide.

Placement::

    worst setup slack, slow corner, placement parasitics, ideal clocks
      core_clk     -0.081 ns
      out_clk       7.322 ns
      host_clk      2.327 ns
      spi_sclk     12.546 ns
      max_delay     1.155 ns   (crossings and asynchronous ports)
      raster_clk   -5.527 ns
    placed cells 30,509, cell area 509,855 um2, utilization 49.2 %
    global route: overflow 1 (Metal3), usage 9.9 %

The worst ``core_clk`` path is the release of the core reset into the walker's stack registers
(recovery, 6.25 ns of arrival through a buffer chain of ten stages), within the 5% of the period that
placement may lose. ``raster_clk`` is ideal before the clock tree, so its edge at the pad leaves out the
two pads and the clock path that the data carries; the figure shows only that the window cannot be judged
yet. The one overflow is at the ``result[10]`` pin of the sensor, whose Metal2 corridor through the
keep-out is one track wide.

Routability-driven placement, from the same grid database:

============= =========== ================ ========
routability   place stage core_clk slack   overflow
============= =========== ================ ========
on            324 s       -0.332 ns        2
off           243 s       -0.046 ns        1
============= =========== ================ ========

The placer did not reach its congestion target (weighted congestion 1.07) in eight rounds and went back
to its best snapshot. It stays on for the first routed run, where congestion in the channels decides.

Checks seen to fail on a bad input:

============================================ ================= ==========================================
Input                                        Check             Result
============================================ ================= ==========================================
port name ``host_bussy`` in a copy of the    check-constraints exit 2, matches nothing
SDC
``host_busy`` output delays removed          check-constraints exit 2, 1 unconstrained endpoint
string SRAM flipped to MX and moved off grid check-floorplan   exit 1: pin side, halo, overlap, off grid
onto the node block
``VDDARRAY!`` of the deferred SRAM           check-floorplan   exit 1, not on a power net
disconnected
``host_data[0]`` and ``[1]`` swapped in a    check-floorplan   exit 1, pad not at its place
copy of the pad table
============================================ ================= ==========================================

Not done in this run: hold, the fast and typical corners, static IR drop (by hand about 4 mV of mesh drop
at 80 mW against 32.4 mV), DRC of the chip. The output pads at 10 pF still exceed their Liberty slew and
capacitance limits after repair_design, and ``test_mode`` has a 1.35 ns slew.
