eco-03: the general ECO stages on release 2.0's first closing build
====================================================================

The general ECO stages (``make eco-change``) had not run end to end since they lost the fine stage's
specifics. eco-03 runs them with a real change. The base is flow-26's routed build (commit 9114a9e).
The change is the synthesized netlist of flow-27's sources: the reset synchronizers' bypass as a kit
mux (design review, row G1) and the calibration offset B = -134 in place of -163. Command, 4 threads::

    make eco-change-final ECO_BASE=<flow-26 build>/wre_chip ECO_BUILD=build/wre_chip_change THREADS=4

Result
------

Synthesis (51 s) and the netlist difference (``change_netlist``, 15 s) complete. The difference finds
6,038 changed endpoints and adds the five muxes. It creates 1,159 gates and reconnects 6,038 pins
(``reports/change_patch_summary.txt``). The patch stage then stops::

    change patch: 586 cells had no loads before the patch
    Error: apply_patch.tcl, 154 eco: u_core.u_output_link.u_calibration_setting.g_offset\[5\].g_tie.u_tie has no pin L_HI

Two weaknesses of the ECO stages show here. Both are listed as open items.

* A cell that keeps its RTL name and changes master is taken as the same cell. Here that is offset bit
  5's tie, ``sg13g2_tielo`` in the base and ``sg13g2_tiehi`` in the change. The new cones then name the
  new master's pin on the base's instance. Swapping the master in place would also change the old cones
  that still read the tie, so the old cell has to be renamed and kept until its cones are swept, and a new
  cell has to take the RTL name, which the constraints read.
* A changed driver of a large net is not put on the base's net. The five reset nets' drivers changed,
  so every register input behind them counts as changed. The patch would join those inputs to the new
  driver directly, past the base's reset trees, and leave the repair round to buffer them again.

No patch, route or repair stage ran, so eco-03 gives no layout.
