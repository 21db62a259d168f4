signoff-18: closing run of release 3.2
======================================

signoff-18 is one ``make signoff`` with ``SIGNOFF_ARGS=--record`` on flow-41's clone at commit
49fdbb8, with an empty HOME, on 8 threads, from 07:27::

    HOME=<empty folder> make signoff THREADS=8 SIGNOFF_ARGS=--record

make found every stage of the flow up to date (``flow ... -> pass (1 s)``), since flow-41 had built
them with the same inputs and thread count. The GDS stages ran again (70 s), since the sensor's GDS,
which the driver writes first, carries its date. The run went on to ``check-topmetal2``, the hand-off
views (107 s), their check (25 s), the spare list, the pad table and the sign-off command (4,966 s),
and then the own checks one after another; the gate-level runs and the netlist checks ran beside them
as the driver starts them.

The driver's ``check-topmetal2`` step failed on the check's own fault: KLayout writes a relative
report path below the GDS's folder, so the deck's report was not where the check read it::

    check-topmetal2: FAIL, report not read: [Errno 2] No such file or directory: 'build/wre_chip/reports/topmetal2/topmetal2.lyrdb'

Commit 92d7f26 makes the check's paths absolute and runs the deck in its default deep mode. The mended
check (``make check-topmetal2 THREADS=8``, 73 s) then passed on the same GDS, and flow-41 gives its
lines. The rest of the driver ran as written at 49fdbb8, whose flow inputs are 92d7f26's.

Sign-off
--------

::

    SIGNOFF OPEN wre_chip (not signed off): 23 passed; open: mutants, gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 4704 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    OPEN  gatesim      12 of 13 items passed, 3874 s
            error final/build: the bench does not build: %Error: .../gatesim/final/flat.sv:54497:16: Wire inputs its own output, creating circular logic (wire x=x) [open: tool: ...]
    OPEN  power        0 of 1 items passed, 315 s
    OPEN  ir           0 of 1 items passed, 317 s
    OPEN  routing      5 of 6 items passed, 556 s
            fail top_layer: 41 nets above Metal5: alarm on TopMetal2 at 740.000 2186.000 um, ... [open: tool: ...]
    PASS  lvs          31 of 31 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 4960 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=27285 ... cell_area_um2=7.2278e+05 wire_length_um=2.7131e+06 period_ns=8.6806 setup_slack_ns=0.0817 hold_slack_ns=0.070366 ...

Every check that did not pass has its row in ``signoff/pending``, so the verdict is SIGNOFF OPEN, and
release 3.2 is not signed off. The record check wrote 15 figures, and ``runs/signoff.csv`` came out
byte for byte as release 3.1's record (record-40).

Every figure that the command reports equals signoff-16's. Setup is +0.0817 ns at the slow corner
(``u_bank0_lo`` ``A_DOUT[48]`` to ``read_word[48]``); the worst setup paths of the typical and fast
reports read +0.5425 and +0.6212 ns; hold is +0.070 ns (fast); scan mode meets setup by +1.609 ns and
hold by +0.070 ns; ``out_clk``'s scan port skew is 0.972 ns (slow), 0.641 (typical) and 0.434 (fast);
the clock slew is 113.4 ps against 150. Equivalence proves 6,194 of 6,194 registers and 3,369 macro
inputs; the crossing check passes 11 of 11. Coverage is 99.67% of lines and 98.95% of branches. The
bench passes 18 of 18; its runs took 463 s in all. DRC passes 3 of 3 and LVS 31 of 31.

The mutant check gives release 3.1's figure, 25 of 30 over all modules and 19 of 20 in control logic,
with the same survivors: 0, 3, 4, 22 and 26 over all modules and 91 in control logic, whose causes
mutants-06 and mutants-07 give. The four ``tool:`` rows were tried again in signoff 1.6d with their
old results.

Own checks
----------

=========================== ======= ===============================================================
Step                        Result  Figure
=========================== ======= ===============================================================
check-sensor                pass
check-topmetal2             fail    the check's own report path (above); the mended check passes
check-views                 pass    36,704 instances, 77 arcs a corner, 41 ports as in the pad table
check-spares                pass    376 spares, all free, 0 differences
check-pad-doc               pass
check-floorplan-final       fail    listed: utilization 54.41% (54.2% without spares); 20 of 21 pass
check-columns               pass    17 columns alike
check-taps                  fail    listed: counts 85, 134 and 202 against 86, 134 and 203 at codes
                                    12/0, 18/1 and 28/0; residuals -0.0074, -0.0080, -0.0145 ns
check-raster-window         pass    5% and drift: slow +0.108 / +0.118 ns, typical +0.317 / +0.305,
                                    fast +0.406 / +0.433
raster-codes                pass    838 s
sensor-arcs                 pass    15 sensor pins at both corners, worst hold +0.152 ns (``channel``)
io-timing                   pass    raster outputs +0.212 / +0.290 ns slow, +0.542 / +0.553 fast
check-reset-paths           pass    12 write ports held by the gate; setup +2.576 ns (slow), +6.078
                                    (fast); hold +0.759 ns (slow), +0.254 (fast)
check-ir                    pass    VDD 15.30 mV (1.42%), VSS 5.92 mV (0.55%) against 32.4 mV
power                       pass    VDD 26.4 mW (24.4 mA) slow, 33.0 mW (27.5 mA) typical; IOVDD
                                    14.0 mA slow, 15.8 mA typical
check-gatesim               pass    96 of 96 runs in 9,261 s beside the rest, the longest 757 s of its
                                    1,800 s limit
scan-shift                  pass    8 of 8 chains over 2,086 cycles
check-reset-x, -netlist     pass    RTL and both netlists: 5,780 to 6,270 checks a run, none X or Z
check-latency               pass    5.35 to 6.17 core cycles over 48 phases, limit 12
check-host-crossing         pass    no update lost at 401 request times, write side 0 to 8 ns late
check-sram-reset            pass    no SRAM input changes off its clock edge
=========================== ======= ===============================================================

The driver ends ``signoff: 23 passed, 3 failed``: the two listed own checks and the topmetal2 step
above. Every figure equals signoff-16's but the VSS drop, 5.92 mV against 5.93 mV, on the changed
ring, and the longest gate-level run, 757 s against 849 s.
