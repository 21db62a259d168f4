bench-01 and bench-02: first integration of RTL and bench
==========================================================

``signoff run signoff/wre_chip.toml --only lock,design,bench`` on the first integrated RTL: design passed,
bench passed 8 of 17 items. Every run that checks frames failed the same way::

    fail run/test=workload: BENCH FAIL frame differs from the model ... frame of 1 records, expected 405
    fail run/test=walk: BENCH FAIL WALK_VISITS is 8, expected 1024

No node was ever written: the receiver paired each ``host_strobe`` with the data of the following edge,
so byte 0 of every update was lost and the rest misframed. In the chip build the byte-accept term, which
was combinational from the pad input, was evaluated only after the ``host_clk`` edge. The receiver now
registers ``host_data``, ``host_strobe`` and the ``host_busy`` value that the host saw at the same edge,
and decides from those registers. That is the usual input register at a source-synchronous port, and it
costs one host cycle of the 12-cycle update budget (worst case now 7 core cycles).

With that change one run still failed::

    fail run/test=reset_host: BENCH FAIL frame differs from the model ... first difference at record 190

A host reset whose request came right after byte 0 of an update lost that update: the receiver reported
itself between updates while byte 0 was still in the new input register. The between-updates flag now
uses the byte count after the cycle's byte is taken. bench-02 then passed 16 of 16 items::

    PASS  bench        16 of 16 items passed, 25 s
    figures: bench_primitives_per_us=12.5 bench_walk_cycles_per_node=2

The runs took 42 s in all, over the 40 s that keeps gate-level and mutant runs short.
