signoff-17: the sign-off command again on release 3.1's build
=============================================================

signoff-17 is the sign-off command alone, run on flow-39's build at commit 2f8f073 from flow-39's clone,
with an empty HOME, on 8 threads, from 22:05 to 23:41 (5,752 s)::

    signoff run signoff/wre_chip.toml -j 8 --out build/signoff/signoff17

The sources, bench and flow inputs at 2f8f073 are release 3.1's (772cf39); the commits since then
change documents, run records, ``runs/signoff.csv`` (record-40) and ``signoff/pending``, which now has
a row for the mutant check's miss over all modules. The run went without ``--record``, so its record check compares it with signoff-16's figures
(record-40) in ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF OPEN wre_chip (not signed off): 24 passed; open: mutants, gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 5167 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: 25 of 30 mutants drawn over all modules are caught ...]
    OPEN  gatesim      12 of 13 items passed, 3765 s
            error final/build: the bench does not build: %Error: .../gatesim/final/flat.sv:54497:16: Wire inputs its own output, creating circular logic (wire x=x) ... [open: tool: ...]
    OPEN  power        0 of 1 items passed, 645 s
    OPEN  ir           0 of 1 items passed, 646 s
    OPEN  routing      5 of 6 items passed, 904 s
            fail top_layer: 41 nets above Metal5: alarm on TopMetal2 at 740.000 2186.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 5748 s
    PASS  lvs          31 of 31 items passed, 1758 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=27285 ... cell_area_um2=7.2278e+05 wire_length_um=2.7131e+06 period_ns=8.6806 setup_slack_ns=0.0817 hold_slack_ns=0.070366 ...

Every check that did not pass has its row in ``signoff/pending``, so the verdict is SIGNOFF OPEN where
signoff-16's was SIGNOFF FAIL on the same build, and release 3.1 is not signed off. The record check,
not applicable in signoff-16, which wrote the record, passes 17 of 17 against record-40.

Every figure is signoff-16's. Setup +0.0817 ns at the slow corner (``u_bank0_lo`` ``A_DOUT[48]`` to
``read_word[48]``), +0.542 at typical and +0.621 at fast; hold +0.070 ns (fast); scan mode setup
+1.609 ns and hold +0.070 ns; ``out_clk``'s scan port skew 0.972 ns; clock slew 113.4 ps against 150.
Equivalence proves 6,194 of 6,194 registers and 3,369 macro inputs, the RTL check 6,228 registers, and
the crossing check passes 11 of 11. Coverage is 99.67% of lines and 98.95% of branches. The bench
passes 18 of 18, with its runs taking 655 s in all (598 s in signoff-16, beside other runs).

The mutant check gives signoff-16's figure and survivors, 25 of 30 over all modules and 19 of 20 in
control logic; mutants-07 gives its lines and each survivor's cause. The four ``tool:`` rows were
tried again in signoff 1.6d with their old results: the flattened netlist's self-assignment of the
analog pad stops the gate-level build of the routed netlist and the activity run of power and IR, and
the 41 signal ports on the bond pads' TopMetal2 count against ``top_layer``.

The own checks were not run again, since the build and the flow's inputs are signoff-16's, whose own
checks stand. The reset path check, whose rule for a held port changed at e44a044, gives signoff-16's
report at both corners on this build (mutants-07).
