eco-01: fine delay stage as an ECO on release 1.1's routed database
=====================================================================

Release 1.2 adds the fine delay stage to release 1.1 as a functional ECO (chip specification, Fine
delay stage as an ECO). Every ECO build below starts from flow-21's routed database, the clean-checkout
build of release 1.1, and was made by ``make eco1-final`` (``make eco1`` for GDS and views) from the
committed files of its day with ``BUILD`` at that build and 8 threads (eco7 used 4). The builds were
judged by the sign-off command on the ECO configuration, ``signoff/wre_chip_eco1.toml``, and each
miss became the fix of the next build. eco12b and eco14 ran their repair round again on their own
build's routed stage (``make -o eco1_route``), after a change to the round alone. None is a
clean-checkout run.

The stages
----------

``eco/netlist_patch.py`` compares the synthesized netlists of release 1.1 and of the patched RTL.
Registers, macros, pads and the cells that the RTL instantiates end the cones. Each net gets a
signature from simulating its cone on 16,384 random patterns, the same at each cone input in both
netlists. An endpoint whose signature differs, or whose cone reads a register that release 1.1 lacks,
is patched. Its cone is rebuilt from the new netlist, reusing an old gate wherever one gives the same
signature from the same cone inputs and the routed netlist still holds it. On the netlist of
``fcbb056``::

    endpoints changed: 52
    registers added: 60, other cells added with them: 205
    clock pins changed: 64
    gates created: 881
    pins reconnected: 52

The patch stage (``eco/apply_patch.tcl``) makes these changes in the routed database. It removes what
has no loads left (319 cells, the samples' seven falling-edge leaves among them), places each column's
fine line in the lowest free row above its half registers, moves the replica and its samples into the
strip among the columns, and places the calibration logic among its neighbours. It hangs the replica's
registers on 13 leaves under two trunks, joins the other new registers to leaves with room, and
stitches them into the scan chains (out_clk chain 471 to 524 long, core chain 1 from 1,033 to
1,040). The route stage (``eco/route_patch.tcl``) locks every other cell, repairs the patched nets
alone, legalizes, reroutes the touched nets (1,743) with antenna repair, and places fill. The release's
own stages then write the final database, GDS and views.

Builds
------

======= =============================================== ===============================================
Build   Sign-off findings                               Fix in the next build
======= =============================================== ===============================================
eco2    equivalence: DELAY_CTRL read bits 6, 15 and 22  a cone that reads a new register is patched;
        differ; 7 old cells moved by antenna repair;    16,384 patterns; old cells locked to the end
        slew up to 7.7 ns on nets held from repair;     of the stage; repairs on every net of a moved
        fine code nets unbuffered (held constant)       or added cell; fine code registers released
eco4    equivalence: bit 15 joined to the old read net; reuse only on equal cone inputs; repairs with
        hold -0.075 ns (next_record to pending, scan);  60% margins; data and scan inputs of registers
        slew 6.0 ns on a nor4_1 whose estimate met;     on touched leaves freed for hold repair; new
        ``report_tap[4]`` clock pin 197 ps              registers beside their clock leaf
eco6    repeater insertion crashed under limits set in  margins in place of SDC limits
        the SDC; sized-up drivers overlapped neighbours
eco7    router at 257 violations after 14 passes        sized-up drivers of release 1.1 back to their
                                                        own masters
eco8    router at 275 violations after 12 passes        incremental global route started before the
                                                        repairs again, as in eco4
eco9    see below                                       touched nets made anew; replica trunks one
                                                        level higher; ``replica_sampled`` placed
eco11   see below                                       new cells out of macros and narrow channels;
                                                        repair round on the routed extraction
eco12   see below                                       a buffer beside each release 1.1 driver over
                                                        2.0 ns (eco12b, repair round only)
eco12b  replica counts 28 and 71 against the            ``replica_sampled`` after ``replica_launch`` in
        constraints' 27 and 70                          the chain; drivers over 240 fF buffered too
eco13   counts 29, 47 and 72; two buf_1 outputs at 304  calibration refitted (S = 32, B = -87) and the
        and 309 fF                                      constraints' counts set to 29, 47 and 72
eco14   see below                                       (open)
======= =============================================== ===============================================

Between eco7 and eco8 the repairs did not change, but the router did not converge (eco4: 2,820
violations, 4 passes to 0; eco8: 9,218, still 275 after 12). Starting the incremental global route
after the repairs, which had been moved there for the crash of eco6, was the cause. Started before
them (eco9), 5,451 violations fell to 0 in 4 passes. The crash itself came from ``set_max_transition``
and ``set_max_capacitance`` in the repair session; margins on Liberty's limits repair the same nets.

eco9
----

``signoff run signoff/wre_chip_eco1.toml -D build=... -D base=<flow-21 build> -j 6``, every check but
DRC and LVS (their run was stopped when the opens below were found)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 224 of 35110 loaded nets have no or partial parasitics
    FAIL  slack        30 of 36 items passed
            fail hold/func/slow_1p08V_125C: -0.36512 ns, u_core.u_output_link.replica_count[6]$_DFFE_PN0P_/Q
            to u_core.u_output_link.replica_sampled$_DFF_PN0_/SCD

=================================== ====================== ===========================================
Check                               eco9                   Note
=================================== ====================== ===========================================
lock, design, size, structure,      pass
crossings, corners, sdc,
constrained, exceptions, macros,
grid, placement, antenna
equiv                               pass, 6 of 6           the ECO netlist against the patched RTL's
                                                           synthesized netlist
rtl                                 pass, 6 of 6
frozen                              pass, 6 of 6           against flow-21: pins, pin order, outline,
                                                           placement and clock tree, with the listed
                                                           cells
goals                               pass                   cells_moved 65, nets_rerouted 2,298
bench, coverage, mutants            pass                   18 of 18; 93.3% and 95% of mutants
setup, slow corner                  +0.003 ns              the node SRAM read, as release 1.1
hold                                -0.365 ns (slow)       paths into the replica's registers, clocked
                                                           1.7 ns late one level below the leaves'
                                                           parents
routing, parasitics                 224 nets open          nets that the patch stage made, which the
                                                           incremental global route did not route
clocks                              213 ps (typical)       ``replica_sampled`` left where placement put
                                                           it, far from its leaf
electrical                          74 pins over slew      new nets' routed wires far longer than the
                                    (slow), 24 over cap    estimate that the repairs used (5.8 ns on
                                                           ``eco1_cell_867/B1``)
gatesim                             synthesized netlist's  the fine line's buffer stand-in took every
                                    runs fail              ``sg13g2_buf_1`` of the netlist; it now
                                                           delays only the fine line
cell area                           704,994 um2            flow-21: 691,932
=================================== ====================== ===========================================

``make scan-shift`` on eco9's database: 8 of 8 chains shift over 2,088 cycles. The four-state reset
check on the patched RTL passes (6,270 checks of 74 control signals, none X or Z).
``check-floorplan-final`` fails only on utilization, 54.0% (design review W7). ``check-taps`` measured
counts of 27, 46 and 70 at the three corners, which the constraints time, and code 3/6 at the slow
corner lies +13.0/256 of a coarse tap (0.029 ns) from the calibration's position, where the check
allows 0.020 ns.

eco11
-----

eco11 makes every touched net anew before the incremental route, hangs the replica's trunks one level
higher and places ``replica_sampled`` beside ``replica_launch``. The router reached 0 violations in 5
passes and every antenna round ended clean. The sign-off command, with ``--only`` the logic, layout and
timing checks (result lines in ``runs/eco-01/signoff_eco11.txt``, picture in ``runs/eco-01/layout.png``)::

    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  frozen       6 of 6 items passed
    PASS  clocks       22 of 22 items passed
    OPEN  routing      5 of 6 items passed
    FAIL  slack        29 of 36 items passed
            fail hold/func/fast_1p32V_m40C: -0.13345 ns, u_core.output_fifo_write_data[92]$_DFFE_PP_/Q
            to u_core.output_fifo_write_data[31]$_DFFE_PP_/SCD; 9 of 12884 endpoints miss
            fail setup/func/slow_1p08V_125C: -0.000385 ns, u_core.u_node_memory.u_bank1_hi.u_macro/A_DOUT[61]
            to u_core.u_update_hazard.read_word[61]$_DFFE_PN0P_/D
    FAIL  electrical   9 of 19 items passed
            fail slew/func/slow_1p08V_125C: 78 pins over; worst eco1_cell_874/B1 5.878 ns (at most 2.507)
    FAIL  goals        nets_rerouted 2531 (at most 2500)

======================================= =================== =================== ===================
Figure                                  flow-21 (release)   eco9                eco11
======================================= =================== =================== ===================
setup, slow corner (ns)                 +0.003              +0.003              -0.0004
hold, worst corner (ns)                 +0.047              -0.365              -0.133
open nets                               0                   224                 0
clock pins over slew                    0                   1                   0
pins over slew, slow corner             0                   74                  78
cells moved, removed, added             n/a                 65, 383, 1,273      65, 383, 1,273
nets routed again                       n/a                 2,298               2,531
cell area (um2)                         691,932             704,994             704,983
======================================= =================== =================== ===================

The routing check's remaining item is the ports on the bond pads' TopMetal2, a ``tool:`` row as in
release 1.1. The hold misses lie on scan and data paths of release 1.1's core registers whose clock
leaves gained sinks or wires. The setup miss is the node SRAM read, 0.0034 ns below release 1.1's.

eco12 and eco12b
----------------

eco11's misses had two causes in the layout. The placement by query had put 221 new cells in the
channel between the output FIFO's SRAMs, whose wires can leave only by the channel's ends: a two-pin
net of 0.32 mm came out at 407 fF (``eco1_net_880``, 5.9 ns of slew). The router then drew 118 of
release 1.1's nets more than 20 fF longer, among them the clock net ``clknet_6_32_0_core_clk_core_regs``
(159 to 353 fF), whose two leaves came 0.31 ns late; that is the hold miss. And the route stage's
repairs rely on the placement estimate. eco12 keeps new cells out of the macros and of the channels
under 80 um between them (none in the channel, from 221), and adds a repair round
(``eco/repair_patch.tcl``) that extracts the routed database, repairs the patched nets and hold on it,
and routes release 1.1's nets that were drawn more than 20 fF and half again longer anew (20 nets, from
150 in a trial on eco11). The first trial of the round stopped the incremental router with a
segmentation fault: nets made anew after the repairs had been marked for routing under their old
objects; they are now made anew before the repairs, and the changed nets only lose their wires.

eco12, ``signoff run --only`` the logic, layout and timing checks: slack passes at every corner
(setup +0.003 ns, hold +0.063 ns), so do equivalence, frozen, clocks, parasitics and placement;
2,389 nets were routed again (goal 2,500). Two pins stayed over slew: ``_26407_``, a nor4_1 of release
1.1 that keeps its size, drove a buffer that the repair had put at the far end of its new net, at
3.57 ns, because the nets that the repairs make carry no extraction in that session (an estimate
beside the extraction is refused, EST-0104). eco12b, the repair round again with a buffer beside each
release 1.1 driver over 2.0 ns, passes electrical too, and its full sign-off run passes LVS, bench,
coverage, mutants, RTL and the synthesized netlist's gate-level runs (``tool:`` rows aside). Its
replica counted 28 and 71 at the slow and fast corners, where the constraints time 27 and 70: the
launch register's net, which release 1.1 had chained to a scan register 0.8 mm away, came out 180 fF
in eco12b and 214 fF in eco12, and its delay decides the count.

eco13
-----

``replica_sampled`` now follows ``replica_launch`` in the scan chain, so the launch register drives
only the replica's first cell and the register beside it. The counts rose to 29, 47 and 72, and the
balance positions stayed within 2.5/256 of a coarse tap of eco12's (1,009, 1,600 and 2,386). Slack
passes (setup +0.003 ns, hold +0.062 ns); two buf_1 outputs of release 1.1 were at 304 and 309 fF
against 300, so the round now buffers a driver over 240 fF as well. ``eco/fit_calibration.py`` on
eco13's reports gives S = 32, B = -87, within 8.5/256 of a coarse tap of all three balances (0.014 ns
at the slow corner), and the constraints' counts became 29, 47 and 72 for eco14.

eco14
-----

eco14 is made from the committed files with S = 32, B = -87 and counts 29, 47 and 72 in the
constraints, ``BUILD`` at flow-21's build and 8 threads; its repair round left out of the hold repair
the endpoints other than register inputs and the nets that it had just made anew, after two crashes
of the hold repair's buffer insertion in its first tries (an SRAM enable's net, made anew, was being
buffered). ``signoff run`` with every check but coverage, mutants, RTL, gate level, power, IR, DRC, LVS
and record (result lines in ``runs/eco-01/signoff_eco14.txt``, picture in ``runs/eco-01/layout.png``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  bench        18 of 18 items passed
    PASS  goals        5 of 5 items passed
    OPEN  routing      5 of 6 items passed     (the tool: row of release 1.1's bond pad ports)
    SIGNOFF PARTIAL wre_chip_eco1: 21 passed; open: routing

``check-taps`` on eco14 passes: counts 29, 47 and 72, as eco13 gave and the constraints time, and
the calibration lies +0.0197, -0.0104 and +0.0076 ns from the balance at the slow, typical and fast
corners (0.020 ns allowed). The other own checks on eco14: ``scan-shift`` shifts 8 of 8 chains
over 2,088 cycles (out_clk chain 524 long), the four-state reset check passes (6,270 checks),
``io-timing`` fails on the raster window's slow-corner rows alone (below), and
``check-floorplan-final`` gives the utilization as 54.0% against the planned 52%.

======================================= =========== =========== =========== =========== ===========
Figure                                  flow-21     eco11       eco12b      eco13       eco14
======================================= =========== =========== =========== =========== ===========
setup, slow corner (ns)                 +0.003      -0.0004     +0.003      +0.003      +0.003
hold, worst corner (ns)                 +0.047      -0.133      +0.063      +0.062      +0.055
pins over slew, capacitance             0           78, 27      0           0, 2        0
cells moved, removed, added             n/a         65, 383,    65, 383,    65, 383,    65, 383,
                                                    1,273       1,309       1,308       1,309
nets routed again (goal 2,500)          n/a         2,531       2,400       2,364       2,342
replica counts, slow/typ/fast           27/46/70    n/a         28/46/71    29/47/72    29/47/72
cell area (um2)                         691,932     704,983     705,856     n/a         705,745
DRC, LVS                                pass        pass        pass        not run     not run
======================================= =========== =========== =========== =========== ===========

eco11's DRC (5,349 s) and LVS (1,520 s, 31 of 31) ran after its record was written, and eco12b's
full run passed both (5,127 s and 1,362 s; ``runs/eco-01/signoff_eco12b.txt``), with bench 18 of 18,
coverage, mutants (2 of 2 items) and RTL passing and gate level open only on its ``tool:`` row.
eco12b's run still carried eco11's open-item rows for slack, electrical and nets_rerouted, which
named no miss any more, so the command failed them until they were removed.

What failed or was not checked
------------------------------

- ``check-raster-window`` on eco14 misses at the slow corner only. Counts c - 1 to c + 1 (28 to 30)
  leave +0.105 ns setup and +0.263 ns hold, and 5% of the count (27 to 31) +0.105 and +0.169 ns, but
  5% with one count of drift (26 to 32) misses setup by 0.012 ns, as the specification's budget of the
  ECO foresaw (-0.010 ns). Fine taps 0 to 2 at coarse tap 3 miss hold (-0.234, -0.143 and -0.043 ns);
  at that corner the fine line runs slower than a sixth of the coarse step (fine tap 5 0.060 ns behind
  the ratio constant), so the ratio of 96 that the fast corner measures does not hold there. The
  typical and fast corners meet every case.
- Not run on eco14: DRC, LVS, coverage, mutants, RTL and the command's gate-level, power and IR runs.
  The same RTL passed coverage, mutants and RTL on eco12b, whose layout passed DRC and LVS; eco14
  differs from it in the scan order of two registers, the tie cells of B and the repair round.
- ``make signoff`` on a clean checkout, ``signoff run --release`` and ``--record`` on the ECO
  configuration were not run; the command's record check fails until ``--record`` writes the ECO's
  row.
- The own gate-level check ran every output path test at gate level without the fine line's buffer
  stand-in until eco14 (output_path failed in all 8 runs on eco9 and eco12b); ``eco/fine_stage_gatesim.patch``
  adds it.

The clean-checkout run of release 1.2, eco-02, made eco14's layout again to the last digit and ran
every check that is not run here: DRC, LVS, coverage, mutants, RTL, the command's gate-level, power and
IR runs (open only on their ``tool:`` rows), ``signoff run --release`` (release-03) and the record check
against eco14's figures (17 of 17).
