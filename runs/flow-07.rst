flow-07 and signoff-01: first routed chip
==========================================

flow-07 (``make views THREADS=8`` from an empty build folder, about 50 minutes) was the first run to
GDS: scan insertion 2 s, placement 275 to 650 s, clock trees 160 s, global route with antenna repair and
repair at global-route parasitics 326 s, detailed routing 687 s (0 violations after 4 rounds, 2.81 m
of wire), stream, seal ring and fill 2 min 40 s, views 2 min. signoff-01 ran every check but those of
the function group and the decks on it (``--only`` the physical and timing checks, 6 threads).

=========================== ================= ==================== ==================
Figure                      slow              typical              fast
=========================== ================= ==================== ==================
setup, func                 -2.701 ns         -0.349 ns            +0.114 ns
hold, func                  +0.083 ns         +0.027 ns            -0.031 ns
setup, scan                 -23.330 ns        -7.405 ns            +0.413 ns
hold, scan                  -0.934 ns         -0.596 ns            -0.421 ns
=========================== ================= ==================== ==================

Utilization 53.6%, 34,756 placed cells, 691,141 um2 of cells, clock latency 2.63 ns at the slow corner,
no router violation. The findings and what followed:

- **Setup at the slow corner.** 598 of 12,758 endpoints missed, the worst through the node loop::

      u_core.u_tree_walker.node_high[3]$_DFF_PN0_/Q  fanout 4  450.98 fF  slew 2.834 ns
      _26589_/Y (sg13g2_xnor2_1)                     fanout 1  294.61 fF  slew 3.755 ns

  These nets cross the node SRAM block. The global-route estimate that the clock tree and global route
  stages repaired against saw 9 capacitance violations where extraction finds 85 (and 93 slew
  violations), so the repair never reached them. The flow's own final report extracted the wires but
  did not read the result back (``read_spef``), so it timed without wire parasitics and showed no miss;
  it now reads them. The new ECO stage (``flow/eco.tcl``) extracts the routed wires,
  repairs slew, capacitance, setup and hold with margins for the sign-off extraction's 12% higher RC,
  repairs antennas and routes the touched nets again.
- **Raster window.** ``out_clk`` to ``raster_data[14]`` missed setup by 0.743 ns at the slow corner and
  0.349 ns at the typical corner at the calibrated taps (4 and 7); the fast corner passed. See flow-06
  for the tap step against the window.
- **Scan mode.** The replica's sample paths and the functional crossings were timed as shift paths
  (-23.3 ns, and 156 hold misses between domains); the scan constraints now carry the func mode's
  replica, half-register and crossing exceptions. The tester ports were given at the mean register
  arrival, while the limits time them at the pin (sdc ``input_delay/scan``); they are now against the
  pin.
- **Crossings.** 4,333 crossings had no entry; the configuration now lists them by scheme. The false
  path from ``host_data`` to the chain heads' scan inputs left those crossings without a bound
  (constrained ``crossings/func``); the scan inputs of the heads are now disabled in the func mode.
- **Power and IR drop** did not run: the sensor's supply pads had RTL ports, which the final netlist
  has as supply nets. The pads now have no port, as the other supply pads, and the layout joins them to
  ``sensor_vdda`` and ``sensor_vssa``.
- **Antennas.** 11 nets broke the rule on Metal4 after detailed routing (ratio up to 722); the ECO stage
  repairs them.
- **Routing layers.** 41 nets are on TopMetal2: the joins between the pads and their bond pads, which
  ``place_bondpad`` makes on the bond pads' own metal. The signal routing is on Metal2 to Metal5.
- **Clocks.** 16 falling-edge registers of the output link see 291 ps of clock slew at the typical
  corner (150 ps allowed), at the leaves of the inverted ``out_clk`` tree.

Passed: placement, parasitics, corners, grid, macros, exceptions, size, structure.
