flow-22 and signoff-09: read word registers and reset trees
===========================================================

flow-22 is the flow step and signoff-09 the sign-off step of one ``make signoff`` on a fresh clone of
commit f26721a, with an empty build folder and an empty HOME, 8 threads. f26721a adds to release 1.1's
flow the read word registers fixed at the middle of their node SRAM pins (node-01b), the half register
nets kept from the repairs, the reset trees by location and the smaller leaves of the scan enable and
test mode trees (area-02). Its global route database is byte-identical to area-02's. The run started at
06:09; the flow took 3,444 s. ``signoff run --release`` ran once on the same build beside it.

Result
------

The sign-off command (``--release``, 2,316 s with DRC and LVS) passes 23 checks, DRC and LVS among
them, and fails on:

- electrical: one output FIFO macro input's slew at the slow corner, in both modes::

      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_output_fifo.u_word2.u_macro/A_DIN[26] 0.6293 ns (at most 0.5952)

- clocks: two replica sample registers' clock pin slew at the typical corner, in both modes::

      fail slew/func/typ_1p20V_25C: 204.37 ps (at most 150), u_core.u_output_link.replica_sample[5]$_DFF_NN0_/CLK; 2 of 6025 pins over

- record, since ``runs/signoff.csv`` then held flow-15d's figures, and the four ``tool:`` rows
  (gatesim, power, IR, routing ``top_layer``), which ``--release`` counts as failures.

Slack passes 36 of 36 items. The sign-off step of ``make signoff`` (signoff-09) gives the same
verdict with the ``tool:`` rows open, and ``make signoff`` ends with 13 of its 18 steps passed: besides
the sign-off step and the listed floorplan (53.5%), raster window and port timing checks (the same
drift taps as flow-21), ``make sensor-arcs`` fails on the sensor's hold at the fast corner, which it
times with both sensor views::

    FAIL: result[0] hold: slack -0.014 ns
    FAIL: result[1] hold: slack -0.011 ns
    FAIL: result[5] hold: slack -0.017 ns

The run ended at 09:22 (3 h 13 min). Both failures are placement fallout that release 1.1's layout (flow-21)
meets and flow-15 had closed once: the FIFO's write data net and the falling-edge ``out_clk`` leaf of
the replica moved with the new placement. They need a flow change and a new clean-checkout run, which
did not fit in the working day, so main went back to the flow files of release 1.1 and the change
stays in main's history (merge f26721a, revert efaaa21).

================================================ ============ ============
Figure                                           flow-21      flow-22
================================================ ============ ============
worst ``core_clk`` setup, slow corner (ns)       +0.003       +0.025
node SRAM read into the read word (ns)           +0.003       +0.087
walker into a node SRAM's address (ns)           +0.114       +0.121
worst hold, fast corner (ns)                     +0.047       +0.005
worst recovery of the core reset (ns)            +1.671       +3.878
cell area, final (um²)                           691,932      683,882
utilization, final                               53.7%        53.5%
electrical, clocks                               pass         fail (above)
``make sensor-arcs``, worst hold (ns)            +0.025       -0.017
================================================ ============ ============

The slack figures are ``make node-paths`` and ``make path-excerpts`` on each run's sign-off extraction;
the area is ``make area-report``. The worst hold of flow-22 is the sensor's ``result[5]`` into
``supply_reading[5]`` (+0.005 ns), the path that node-01b's layout missed by 0.009 ns (node-01).
