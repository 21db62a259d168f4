flow-32: refit of the calibration offset to flow-31
====================================================

flow-32 built release 2.1's sources with S = 35 and B = -76, the fit to flow-31's counts (85, 134 and
202) and balances (3,043.4, 4,765.9 and 7,166.3), whose residuals there were +0.0059, +0.0000 and
-0.0067 ns, and with the constraints timing those counts. Synthesis differs from flow-31's in six tie
cells of the offset alone. It ran on 8 threads beside the gate-level runs of signoff-13.

The sign-off command, run without DRC, LVS, mutants and gate-level runs (``--only size, structure,
placement, equiv, parasitics, electrical, slack, corners, crossings, antenna, routing, constrained,
clocks, sdc, exceptions, grid, bench, goals``), failed on setup::

    fail setup/func/slow_1p08V_125C: -0.037296 ns (at least 0), u_core.u_node_memory.u_bank1_hi.u_macro/A_DOUT[19] to u_core.u_update_hazard.read_word[19]$_DFFE_PN0P_/D; 1 of 12949 endpoints miss, by 0.0373 ns in all

Hold is +0.054 ns and the cell area 716,650 um². The node SRAM read path is the chip's tightest: it
keeps +0.058 ns on flow-31 and kept +0.016 ns in release 2.0, and the new placement that the six tie
cells set off took 0.095 ns from it. This candidate was set aside, and its figures were not recorded.

``check-taps`` on its extraction (4 threads) fails too, on the counts alone:

=============================== ================= ================= =================
Figure                          slow              typical           fast
=============================== ================= ================= =================
replica count (constraints)     85 (85)           133 (134)         201 (202)
balance position                3,041.0           4,764.8           7,167.9
residual at S = 35, B = -76     +0.0078           -0.0169           -0.0194
=============================== ================= ================= =================

The counts came out one lower at two corners again (flow-30: 86, 134 and 203; flow-31: 85, 134 and
202), while the codes stay those that the constraints time. A count sits within a fraction of a cell of
the sampling edge, so a placement change of a few picoseconds along the 20 ns path moves it, and the
tap check's equality of the constraints' count with the layout's is met only by chance after a refit.
