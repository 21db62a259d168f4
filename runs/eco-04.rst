eco-04: the general ECO stages end to end
=========================================

eco-04 repeats eco-03 with the two faults that stopped or weakened it fixed in the patch stages. The
base is flow-26's routed build (commit 9114a9e). The change is the synthesized netlist of release 2.0's
sources: the reset synchronizers' bypass as a kit mux (design review, row G1) and the calibration
offset B = -134 in place of -163. Command, 4 threads::

    make eco-change-final ECO_BASE=<flow-26 build>/wre_chip ECO_BUILD=build/wre_chip_change THREADS=4

Fixes
-----

``eco/netlist_patch.py``:

* A cell that the RTL names and whose master changes kind, not only drive strength, is added anew
  under its RTL name. The patch renames the base's cell (``patch_renamed``), which keeps its loads
  until their cones are swept. Here that is four of the offset's tie cells, ``sg13g2_tielo`` to
  ``sg13g2_tiehi`` and back. The new cell takes its predecessor's place and its mark against
  repairs, since the constraints read S and B from the tie cells by name.
* Where every load of a buffer tree of the routed netlist changes to the same new net, the tree
  stays and only its root net's loads move to the new driver. A gate inside the tree (logic that
  reads a reset as data) may stay there only if everything that it reaches is rebuilt by the patch,
  so that its cone dies and the sweep removes it. Otherwise the loads are joined pin by pin as before.

``eco/apply_patch.tcl``: an object that the sweep destroys leaves the list of marks that the stage
restores at its end. Before, a destroyed tie cell's handle still answered, and setting its mark wrote
into the freed entry of the database's table: the route stage's first buffer insertion then crashed
(segmentation fault in ``dbTable<_dbNet>::create``), as did any net created in a session on the
patched database. The unpatched base created nets without fault.

Patch
-----

``reports/change_patch_summary.txt`` (change_netlist, 10 s)::

    endpoints changed: 6038
    gates created: 1159
    pins reconnected: 226
    named cells that change master, renamed and added anew: 4
    buffer trees that keep their buffers and take a new driver: 5, 5822 loads
      tree u_core.core_por_n: 208 loads, 1 on the root net, 0 gates left to the sweep
      tree _17592_: 4834 loads, 1 on the root net, 2 gates left to the sweep
      tree u_core.host_rst_n: 266 loads, 1 on the root net, 0 gates left to the sweep
      tree u_core.out_por_n: 16 loads, 6 on the root net, 0 gates left to the sweep
      tree u_core.out_rst_n: 498 loads, 1 on the root net, 0 gates left to the sweep

eco-03 reconnected 6,038 pins; eco-04 reconnects 226, of them 10 on the five reset trees' root nets.
The patch stage (104 s) adds 1,168 cells (the 1,159 gates, the five bypass muxes and the four tie
cells), removes 1,032 dead cells (the replaced calibration cone, the old bypass gates and the four old
tie cells among them) and moves no cell of the base.

Route, repair and final stages
------------------------------

=========================== ================================================================
Stage                       eco-04
=========================== ================================================================
change_route (1,652 s)      99 buffers in 77 patched nets; 1,262 cells added or changed;
                            1,956 nets routed again; 0 routing and 0 antenna violations
change_repair (708 s)       20 nets of the base drawn longer by the router and made anew; ten
                            drive buffers beside base cells over 2.0 ns; 50 nets routed again;
                            0 violations
change_final (58 s)         the stage's own timing: setup +0.118 ns, hold +0.070 ns
=========================== ================================================================

Sign-off
--------

The ECO build was judged by the release's configuration with the checks that need no GDS (4 threads
for the flow, 8 for the command)::

    signoff run signoff/wre_chip.toml -D build=build/wre_chip_change -j 8 --only size,equiv,rtl,structure,\
        crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,\
        constrained,exceptions --out build/signoff/eco04

    SIGNOFF FAIL wre_chip (not signed off): 16 passed; failed: slack; open: routing

Equivalence of the release's RTL with the ECO's routed netlist passes (6 of 6, with test_mode and
scan_enable low), as do structure, crossings, clocks, electrical, antenna, placement and the
constraints checks. ``routing`` is open on its ``tool:`` row alone (the 41 signal ports on the bond
pads' TopMetal2). DRC, LVS, the bench, frozen placement and the record were not run: eco-04 tests
the stages, and no ECO release is made from it.

Worst hold is +0.040 ns, as in flow-26. ``slack`` fails on two endpoints at the slow corner, -0.043 ns on
the worst and -0.044 ns in all::

    fail setup/func/slow_1p08V_125C: -0.042907 ns, u_core.u_tree_walker.node_level[0]$_DFFE_PN0P_/Q
        to u_core.u_node_memory.u_bank1_hi.u_macro/A_ADDR[1]; 2 of 12863 endpoints miss

flow-26's sign-off run (signoff-10) gave this path +0.018 ns, with the same data path to the
picosecond. The launch clock arrives 0.037 ns later: the detailed router drew the ``core_clk`` trunk
nets on its way longer (``clknet_1_0_1`` 33.1 to 39.6 fF, ``clknet_2_1_0`` 36.1 to 45.6 fF and
``clknet_2_1_1`` 47.1 to 53.8 fF). The router rips up and redraws wires of the base near its
violations, clock nets among them. On the sign-off extraction 64 clock nets of the base grew by more
than 2 fF, by up to 26 fF (``clknet_4_6_0_out_clk_core_regs``, 88.5 to 114.6 fF), 1,882 to 2,111 fF in
all.

Two remedies were tried on copies of eco-04's databases, by scripts that are not committed. The first
is judged by the flow's own extraction of every net (``eco/net_caps.tcl`` with the kit's rules)
against the same extraction of flow-26's final database, over the 752 clock nets that both hold:

================================================= ============== ============== ==============
Database                                          sum over base  largest growth nets over 2 fF
================================================= ============== ============== ==============
eco-04 as built                                   +274.4 fF      +26.1 fF       55
eco-04 with the 64 grown clock nets made anew and +342.4 fF      +66.4 fF       44
routed again (global and detailed route, 0
violations)
================================================= ============== ============== ==============

* Routing the grown clock nets again does not bring them back: the patch's wires now hold their
  tracks, and the router draws them longer still.
* Holding every clock net of the base as fixed wiring while the patch is routed is the remedy that
  the tool notes give (``signoff help closing``, ECOs: the held nets made special, with their shapes
  as special wires). It was tried twice, by a Python driver that copied each routed clock net's shapes
  into special wiring (2,739 nets, about 53,000 shapes) and marked the net special:

  - in a session of its own on the route stage's globally routed database, the detailed router
    stopped on guides not connected to their pins (``DRT-0218``);
  - inside the stage's own session, after the incremental global route, with the held nets' guides
    set aside, and 30 nets of the patch routed again as a short case: the first iteration left 2,694
    violations and the second 2,442, Metal2 and Metal3 spacing between the held clock shapes and
    wires of the base that had met the rules beside the same clock wires before. The router applies
    other spacing to special wiring. The run then crashed while writing the access points
    (segmentation fault in ``dbITerm::setAccessPoint``).

  The notes' own way, a session read from the DEF whose routed nets are spliced back into the
  database, was not tried. Neither way is taken into the stages. The ECO stages keep routing with the clock nets free, and
  their clock growth and its setup cost stay an open item.

By the same extraction, 151 signal nets of the base came out over 20 fF and half again longer than in
flow-26 (the repair stage, which compares with flow-26's own final extraction, made 20 of them anew).

Own checks
----------

The raster window on the ECO build with the sign-off extraction (``scripts/raster_window.tcl`` at the
three corners, as ``make check-raster-window`` runs it): every row passes at every corner; the slow
corner's 5% and drift rows give +0.002 ns of setup at count 33 (code 13/0) and +0.032 ns of hold at
count 27 (code 10/1). The base's layout moved by no cell in the columns, so this is flow-26's layout
read at release 2.0's codes.
