flow-37: first layout of release 3.0's sources, and the skew ECO
==================================================================

flow-37 is ``make final`` on 8 threads on a clone of commit df8c73f, the first commit with the mended
RTL of release 3.0 (interface specification, Domain resets and Clocks and resets). Synthesis gives
27,091 cells (24,138 without buffers and ties) and 6,194 flip-flops, against 26,947 for release 2.1's
RTL with the same tools. Scan replaces 6,193 flops and keeps the SPI target's ``armed`` register, a
kit scan flop in the RTL (``scan cells of RTL 1``). The chains are 5 x 1,037 (``core_clk``), 271
(``host_clk``), 620 (``out_clk``) and 118 (``spi_sclk``). Placement reaches 52.1% utilization.

================ ======= ============================================================
Stage            Time    Result
================ ======= ============================================================
place            403 s   52.1% utilization
cts              119 s   node SRAM read into ``read_word``: -0.314 ns (placement wires)
grt              854 s   no overflow on any layer; 3,463,308 um of wire
route            943 s   0 violations
eco              1,400 s setup 0.000 to +0.051 ns by sizing (22 cells), antennas clean
final            52 s    setup +0.024 ns, hold +0.138 ns on the flow's extraction
================ ======= ============================================================

Sign-off on the layout
----------------------

The sign-off command's timing checks on flow-37's build (``--only parasitics, corners, slack, clocks,
electrical, sdc, constrained, exceptions``, 4 threads) pass every item but one::

    FAIL  slack        35 of 36 items passed, 160 s
        fail setup/func/slow_1p08V_125C: -0.050677 ns (at least 0), u_core.u_node_memory.u_bank1_hi.u_macro/A_DOUT[10] to u_core.u_update_hazard.read_word[10]$_DFFE_PN0P_/D; 1 of 13021 endpoints miss, by 0.05068 ns in all

Hold is +0.053 ns. The path is the one that decided three of the six layouts of release 2.1 (flow-31 to
flow-36): 6.86 ns of SRAM clock to output, then about 1.75 ns of buffers and the read word's merge
logic across the node channel. The flow's final report reads it 0.075 ns better than sign-off, which
takes the slow corner's wire capacitance at 1.12 times the extraction rules' nominal value, and the eco
stage's sizing had already ended on it (``Unable to repair all setup violations``, 22 cells resized).

Skew ECO
--------

The read word registers are already clocked one leaf buffer later than their neighbours (chip
specification, Clock trees), and their hold slack at the fast corner is 0.31 to 0.39 ns, because the
SRAM's output is slow at every corner. A new scripted stage, ``skew_eco`` (``flow/skew_eco.tcl``),
runs on the eco stage's routed database. On the flow's own extraction, at both corners, it takes every
register endpoint whose setup slack is below 0.12 ns and places one ``sg13g2_buf_2`` in front of its
clock pin for each 0.1 ns it lacks, where its fast-corner hold slack exceeds 0.10 ns plus 0.05 ns a
buffer. Only the new buffers are legalized and only the clock nets that they split are routed again.
The first try of the script found no endpoint (a slack bound in seconds where the command takes ns),
and the second crashed (a second path search inside the loop over the first one's paths), so the stage
now lists the endpoints before it reads their hold. The third left the buffers' output nets without
wires, because the incremental global route began after the nets were made. The closing run's check of
the hand-off views found them (``net skew_eco_0_out (driver skew_eco_0/X) has no parasitics``), and the
run was stopped before its sign-off step. The stage now starts the incremental route before its first
change and stops on any clock net that it touched and left without a wire.

On flow-37's eco database it clocks six ``read_word`` registers one buffer later::

    skew eco: u_core.u_update_hazard.read_word[10]$_DFFE_PN0P_ setup 0.024 ns, hold 0.311 ns, 1 buffers
    skew eco: u_core.u_update_hazard.read_word[60]$_DFFE_PN0P_ setup 0.084 ns, hold 0.387 ns, 1 buffers
    skew eco: u_core.u_update_hazard.read_word[55]$_DFFE_PN0P_ setup 0.098 ns, hold 0.317 ns, 1 buffers
    skew eco: u_core.u_update_hazard.read_word[62]$_DFFE_PN0P_ setup 0.107 ns, hold 0.359 ns, 1 buffers
    skew eco: u_core.u_update_hazard.read_word[56]$_DFFE_PN0P_ setup 0.115 ns, hold 0.311 ns, 1 buffers
    skew eco: u_core.u_update_hazard.read_word[40]$_DFFE_PN0P_ setup 0.119 ns, hold 0.361 ns, 1 buffers

In the closing run (flow-38, signoff-15), which ran the stage and everything after it on flow-37's
stages up to eco, whose inputs it shares, the detailed router ended with 0 violations, the final report
reads setup +0.115 ns (``read_word[10]``) and hold +0.138 ns, and sign-off reads setup +0.042 ns on the
same path.
