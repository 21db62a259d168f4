flow-41: layout of release 3.2, the core ring's rails 5 um apart
================================================================

flow-41 is ``make gds THREADS=8`` on a clone of f4b980d with the ring's spacing of commit 542f8bd,
beside flow-40 on the same machine, each on 8 threads, from 06:47 to 07:27, with the machine's HOME.
Its build folder began as a copy of flow-40's after the scan stage, so synthesis, floorplan and scan are
flow-40's; the pdn stage and every later one ran again on the changed input.

================ ======= ==========================================================================
Stage            Time    Result
================ ======= ==========================================================================
pdn              5 s     ``check_power_grid`` passes for VDD and VSS
place            172 s   flow-40's placed cell area, 630,537 um2, and 31,098 cells
cts              69 s    flow-40's reports
grt              776 s   3,451,658 um of wire; flow-40's slack reports
route            527 s
eco              595 s
skew_eco         261 s
final            36 s    setup +0.143 ns, hold +0.081 ns; the final setup, hold and electrical
                         reports equal flow-40's
stream, fill     64 s    GDS with seal ring and fill
================ ======= ==========================================================================

The change
----------

``add_pdn_ring`` now takes a spacing of 5.0 um in place of 4.0 um. The inner rail (VSS) stays 4 um
outside the core, so the outer rail (VDD) moves 1 um out: from y = 341.44 to 351.44 um on the south
side and 1,939.24 to 1,949.24 um on the north side, and 1 um further from the core on the TopMetal1
sides. It stays 21 um inside the pads' inner edge at 320 um.

The final DEF places the same components as flow-40's, line for line. Its special nets differ in the
ring, and the routed nets in 4 of 36,406 (``_14306_``, ``clknet_leaf_74_core_clk_core_regs``,
``gated_leaf_3_15_x`` and ``u_core.u_update_hazard.read_word[8]``), in a few short Metal2 and Metal3
segments of their detailed routes; the flow's setup, hold and electrical reports are flow-40's.

TopMetal2
---------

``check-topmetal2`` (commit 92d7f26) on flow-41's GDS, 73 s::

    check-topmetal2: .../6_final.gds, top wre_chip, rules TM2.a, TM2.b, TM2.bR (recommended rules on), and TM2.bR by its statement
    check-topmetal2: PASS, no marker

``check-topmetal2-grid`` on flow-41's pdn and placed databases passes too. The build is the one that
signoff-18 judges.
