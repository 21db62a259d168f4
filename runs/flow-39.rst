flow-39: layout of release 3.1, with the SRAM enable gate and two more ECO rules
================================================================================

flow-39 is ``make final`` on 8 threads, with an empty HOME, on a clone of the project that was moved
forward commit by commit as the stages below asked: d6abb84 (the SRAM enable gate of the core reset
synchronizer, ``g_macro_enable.u_gate``), then 74c87b5 and 772cf39, which change only
``flow/skew_eco.tcl``. The stages up to the eco stage ran once, on d6abb84's inputs, and make found
them up to date at the two later commits, whose inputs differ only in the skew ECO's script. Two
earlier starts were stopped before routing. The first, on 9c2bcac, had the gate in ``wre_core`` fed by
a new output of ``reset_sync``, and synthesis named the second synchronizer stage after that net
(``core_reset_synced_n$_DFF_P_``), where the reset path check finds the stages by their names; the gate
moved into ``reset_sync`` behind a parameter. The second, on 767a456, was stopped to take a corrected
comment in the constraints, which are an input of every stage from the floorplan on.

Synthesis gives 27,322 cells by the flow's count (flow-37: 27,169 with the same tools). Scan replaces
6,193 flops (89,893 um2) and keeps the SPI target's ``armed`` register; the ``core_clk`` chains are
1,037, 1,035, 1,039, 1,037 and 1,037 long, the others 271 (``host_clk``), 620 (``out_clk``) and 118
(``spi_sclk``).

================ ======= ============================================================
Stage            Time    Result
================ ======= ============================================================
synth            33 s    27,322 cells
place            272 s   52.1% utilization
cts              100 s   the reset recovery group reads -7.168 ns on placement wires, as in flow-37
grt              935 s   no overflow on any layer; 3,451,658 um of wire; setup repaired to 0.000
route            744 s   0 violations
eco              895 s   setup -0.047 to +0.004 ns by sizing (10 cells), the repair stops short of
                         its 0.15 ns margin on ``u_bank1_hi`` ``A_MEN``
skew_eco         489 s   third revision below: one register clocked later, nine buffers resized,
                         one clock leaf removed and its trunk buffer resized
final            60 s    setup +0.143 ns, hold +0.081 ns on the flow's extraction
================ ======= ============================================================

Sign-off timing, first revision of the skew ECO
-----------------------------------------------

With the skew ECO as in release 3.0 (one ``read_word`` register clocked one buffer later), the final
report reads setup +0.037 ns. The sign-off command's timing checks on that build
(``signoff run --only timing``, 8 threads, 186 s) fail two items::

    FAIL  slack        35 of 36 items passed, 93 s
        fail setup/func/slow_1p08V_125C: -0.098159 ns (at least 0), u_core.u_tree_walker.context_write_data[50]$_DFF_PN0_/Q to u_core.u_node_memory.u_bank1_hi.u_macro/A_MEN; 1 of 13023 endpoints miss, by 0.09816 ns in all
    FAIL  clocks       21 of 22 items passed, 184 s
        fail port_skew/scan/slow_1p08V_125C/out_clk: 1.2657 ns (at most 1.2), u_core.u_output_link.rise_hold[16]$_DFF_NN0_/CLK at 3.768, mean 2.502; 1 of 1 port registers over

The enable path into ``u_bank1_hi`` now ends in the gate's ``nor2`` pair, and it crosses the node
channel on a chain of four ``sg13g2_buf_4`` (``wire14959`` to ``wire14956``, 1.25 ns, one of them
driving 142 fF) that the eco stage's sizing left alone. The other three node macros' enables keep more
than 0.2 ns. A timer session on the sign-off extraction with those four buffers and ``wire14981`` as
``sg13g2_buf_8`` took the endpoint out of the worst 0.2 ns. ``rise_hold[16]``, the tail of
``out_clk``'s scan chain, was the only register of its falling-edge leaf (``falling_leaf_1_0``, 0.249
ns), whose trunk buffer drove 329 fF; release 3.0 read 1.1015 ns on the same item.

Second and third revisions
--------------------------

The skew ECO now also resizes every ``sg13g2_buf_2`` and ``sg13g2_buf_4`` on the worst path into an
SRAM input below its 0.12 ns margin to ``sg13g2_buf_8``, where the macro's fast-corner hold slack is
at least 0.2 ns, and it removes a falling-edge leaf that drives one register, clocking the register from
the trunk. On this build that is nine buffers into ``u_bank1_hi`` ``A_MEN`` (hold 0.928 ns) and
``falling_leaf_1_0``. The sign-off timing checks then passed slack (setup +0.0817 ns) and port skew,
and failed one item::

    fail slew/func/typ_1p20V_25C: 163.61 ps (at most 150), u_core.u_output_link.rise_hold[16]$_DFF_NN0_/CLK; 1 of 6262 pins over

On the trunk's wire alone the register's clock slew was too slow. A timer session gave 109 ps with the
trunk buffer as ``sg13g2_buf_16``, and the third revision resizes the trunk buffer of every removed
leaf. Its sign-off timing checks pass every item (``--only timing``, 179 s)::

    PASS  slack        36 of 36 items passed, 94 s
    PASS  clocks       22 of 22 items passed, 179 s
    figures: period_ns=8.6806 setup_slack_ns=0.0817 hold_slack_ns=0.070366 timed_endpoints=32137 exceptions=31 excepted_endpoints=3138 max_delays_ns=8 multicycles=0

with the clock slew at 113.43 ps and the ``out_clk`` port skew in scan mode at 0.972 ns (slow), 0.641
ns (typical) and 0.434 ns (fast).

=========================== ============= ============== ==============
Sign-off timing item        first         second         third
=========================== ============= ============== ==============
setup, slow corner          -0.098 ns     +0.082 ns      +0.082 ns
hold                        +0.070 ns     +0.070 ns      +0.070 ns
``out_clk`` port skew, scan 1.266 ns      1.049 ns       0.972 ns
clock slew, typical         pass          163.6 ps       113.4 ps
=========================== ============= ============== ==============

The build of the third revision is the one that signoff-16 judges.

Reset path check
----------------

``check-reset-paths`` now times hold at the edge that starts a reset on every SRAM input with the gate
free, then holds the gate's output low and times setup at the next edge on the ports whose enable is
not then constant; it fails on a write port that the gate leaves free. ``check-reset-paths-netlist``
judges the gate, its source and the held ports on the synthesized netlist, where the reset nets have
no trees yet, so its slacks are printed and not judged. On release 3.0's routed database and
extraction (flow-38) the check fails as it should, on the missing gate, on all 12 write ports and on
the node macros' setup::

    FAIL: u_core.u_core_reset_sync.g_macro_enable.u_gate: no or2 cell that gates the SRAM enables
    FAIL: u_core.u_node_memory.u_bank1_hi.u_macro port A: the gate leaves its enable free
    FAIL: u_core.u_node_memory.u_bank1_hi.u_macro/A_ADDR[1] setup: slack -2.459 ns

and the netlist form fails the same way on release 3.0's synthesized netlist. On flow-39's
synthesized netlist it passes (``12 macros, 12 write ports disabled by the gate, slacks not judged``),
and on its routed database the closing run's figures are in signoff-16.
