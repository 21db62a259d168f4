area-02: reset and enable trees
===============================

flow-16 routed at 53.7% against the 52% that the floorplan check allows. area-01 tried gated clock
trees, shared SRAM ties and a longer wire rule. area-02 takes the next causes that area-01's breakdown
names: the buffers on the reset nets and the scan enable and test mode trees.

Fanout limit
------------

The kit's standard-cell Liberty sets ``default_max_fanout : 8`` for every cell, and the sign-off
command holds every net to the Liberty's fanout limit, clock nets included (``signoff help timing``,
electrical). The SDC's ``set_max_fanout 8`` restates that limit for the flow's repairs, so a limit set
from slew and capacitance alone would still fail sign-off on any net of more than eight loads. The
count of buffers that the limit needs stays. What area-02 changes is how those buffers are built and
sized. The SDC now gives the reason.

Cause
-----

- Timing-driven global placement buffers the reset nets for the fanout limit and keeps the buffers.
  On ``core_rst_n`` (4,833 ``RESET_B`` pins) they form chains. In the release build's final report
  the release reaches ``u_gen_label.glyph_bytes`` through ten ``sg13g2_buf_1`` in series (arrival
  9.1 ns), and recovery is met only because the clock reaches those registers 2.5 ns after its pad.
- The scan enable and test mode trees use ``sg13g2_buf_8`` at every level, 875 cells and 20,639 um2,
  though a leaf drives eight neighbouring pins and shift runs at 25 MHz.

Fix
---

- The placement stage removes the placement's buffers on each reset net (the nets whose loads, through
  buffers, reach more than 64 ``RESET_B`` pins, five in this netlist) and builds a tree by location,
  eight loads a buffer, with the builder that makes the scan enable trees.
- Tree leaves are ``sg13g2_buf_2``, the levels above ``sg13g2_buf_8``, for the reset trees and the scan
  enable and test mode trees alike.

Judged at global route
----------------------

Both from flow-19's power grid database with the node read registers of node-01b, 8 threads, global
route stage's own figures (``make area-report AREA_LAST=grt``).

=============================================== ============== ==============
Figure                                          node-01b       area-02
=============================================== ============== ==============
reset trees: buffers, um2                       none           839, 9,165
placement buffers ``place*``: count, um2        3,606, 30,012  2,659, 23,103
scan enable and test mode trees, um2            20,639         9,535
hold cells ``hold*``: count, um2                521, 8,508     513, 8,377
all cells, um2                                  691,640        683,604
utilization                                     53.65%         53.45%
core_clk setup (ns)                             0.000          -0.018
hold (ns)                                       +0.057         +0.080
worst recovery (ns)                             +1.924         +3.707
overflow                                        0              0
=============================================== ============== ==============

The trees save 8,036 um2, 0.20 points of utilization, and turn the reset's chains into a tree
(recovery margin +1.8 ns). The worst ``core_clk`` path at global route moves to the walker's context
write into the upper east node macro (-0.018 ns), within what the later stages recover. Builds:
node-01b ``build/wre_chip_r``, area-02 ``build/wre_chip_s``.

Still over 52%
--------------

The rest of the growth over the synthesized netlist is structural. Scan replacement adds 87,454 um2,
the long-wire repair at global route about 30,000 um2, the clock trees about 30,000 um2 and the
placement's timing buffers 23,103 um2. To reach 52% the routed cells would have to lose about
60,000 um2 more, a tenth of their area.

Outcome
-------

flow-22, the clean-checkout run of the trees with node-01b, routed at 53.5% (683,882 um2 of cells)
against flow-21's 53.7%, with recovery of the core reset at +3.878 ns against +1.671 ns. Its new
placement broke one SRAM input's slew and two clock pins' slew, which flow-21 meets, so the trees are
not in release 1.1 (flow-22).
