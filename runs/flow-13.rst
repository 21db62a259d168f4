flow-13, timing-06 and signoff-05: the release build
====================================================

flow-13 is ``make signoff`` on a fresh clone of commit 3dcacd1 in ``/var/cache``, with an empty build
folder, 8 threads and an empty ``HOME``. The run was held between its flow and GDS steps (the script
stopped, no process of the flow running) while timing-06 read its routed database, and the clone was
then fast-forwarded to commit b7c29a1, which changes only ``signoff/pending`` and the integration notes.
The flow's inputs are the same at both commits, so the stage hashes of a clean build of b7c29a1 are
the same. signoff-05 is the sign-off step of that ``make signoff``, with the own checks after it.
release-01 is ``signoff run --release`` on the same build, started beside it.

Changes against flow-12
-----------------------

- The gated clock trees and shared SRAM ties of area-01b, judged at global route there, are routed here
  for the first time.
- The inverter at the root of the falling-edge tree is an ``sg13g2_inv_16`` (was ``inv_4``). The
  ``inv_4`` drove 0.3 pF of trunk wire in 0.365 ns at the slow corner and clocked ``rise_hold[10]``,
  which ends the ``out_clk`` scan chain, 1.239 ns from the mean of ``out_clk`` (signoff-04). Swapped in
  the timer alone on flow-12, the ``inv_16`` took 0.282 ns off that arrival, and the calibration still
  picked taps 4, 7 and 10.
- A gate that the kit has in one size (``o21ai``, ``a22oi``, ``a221oi``, ``nand3``, ``nand3b``,
  ``nand4``, ``mux4``, ``xor2``, ``xnor2``) and whose loads lie more than 150 um away drives them
  through an ``sg13g2_buf_4`` beside it, placed before global routing
  (``one-size gates buffered at their outputs: 255``). On flow-12's worst path such a gate, the
  ``o21ai_1`` after a node SRAM output, drove 104 fF across the node channel in 1.24 ns.

The worst ``core_clk`` path of flow-12 now reads::

    u_bank1_hi.u_macro/A_DOUT[49]                        6.849    8.714
    sram_output_buffer_192/X (sg13g2_buf_4)              0.214    8.928
    wire14351/X (sg13g2_buf_4)                           0.303    9.231
    _24695_/Y (sg13g2_nand2b_1)                          0.216    9.447
    _24696_/Y (sg13g2_o21ai_1)            5 fF          0.105    9.552
    one_size_output_buffer_54/X (sg13g2_buf_4)  39 fF   0.183    9.736
    ...
    read_word[49]/D                                              10.461   slack +0.127

Flow figures (flow's extraction, slow corner)
---------------------------------------------

============================ ============ ============
core_clk setup               flow-12      flow-13
============================ ============ ============
global route                 -0.037 ns    -0.131 ns
before the ECO               -0.126 ns    +0.115 ns
final                        -0.125 ns    +0.127 ns
============================ ============ ============

Global routing ended without overflow (11.5% of the resources used, Metal3 23.2%). The ECO stage
resized or added 3 cells and routed 3 nets again, and the antenna rounds left 0 nets. Run times: synthesis
30 s, place 269 s, clock tree 100 s, global route 687 s, detailed route 642 s, ECO 733 s, final 46 s,
GDS 111 s; the flow step of ``make signoff`` took 42 minutes.

timing-06
---------

``signoff run --only slack,clocks,electrical`` on flow-13's routed database, from a second clone, while
``make signoff`` was held. It showed that two open-item rows had nothing left under them, which the
command fails, and two new misses:

====================================== ======================== ===========================================
Item                                   signoff-04 (flow-12)     timing-06 (flow-13)
====================================== ======================== ===========================================
setup func slow                        -0.236 ns, 3 endpoints   +0.061 ns (walker context write into the
                                                                upper node SRAM's address)
hold, worst of both modes              +0.017 ns                +0.027 ns (fast, sensor ``result[9]``)
``out_clk`` scan port skew             1.239 ns (1.2 allowed)   0.942 ns
raster window (calibrated tap)         slow -0.889, typical     slow -0.965, typical -0.454 ns, fast
                                       -0.412 ns                +0.064 ns
electrical, slew at the slow corner    met                      ``A_DIN[2]`` of the output FIFO's fourth
                                                                word, 0.696 ns against 0.595 ns
clock slew at the typical corner       142.1 ps                 ``replica_sample[6]``, 154.5 ps against 150
====================================== ======================== ===========================================

The SRAM input is driven by ``load_slew16802``, an ``sg13g2_buf_1`` that the ECO stage's
``repair_design`` inserted, with 83 fF of wire to the macro. The clock pin hangs on
``falling_leaf_1_8``, which drives 219 fF: the falling-edge tree groups its 81 registers eight at a time
in order of x, and that group runs along the replica line. The two setup and skew rows were removed
from ``signoff/pending`` and the two new misses were added with these figures (commit b7c29a1), before
the sign-off step started.

signoff-05
----------

The sign-off step of ``make signoff`` (``signoff run`` with 8 cores, 6,012 s, most of it in the kit's
DRC): ``SIGNOFF OPEN``, 22 checks pass (design, size, structure, placement, equiv, crossings, antenna,
grid, coverage, bench, mutants, macros, rtl, parasitics, corners, constrained, exceptions, sdc, goals,
record, drc, lvs), and lock, frozen, rebuilt, levels and faults have nothing to judge (lock reads no
locked copy in a clone outside the project folder). Every item of the seven open checks stands in
``signoff/pending``:

============================ ========================================= =========================================
Check                        signoff-04 (flow-12)                      signoff-05 (flow-13)
============================ ========================================= =========================================
setup func slow              -0.236 ns, 3 endpoints                    +0.061 ns
raster window                slow -0.889, typical -0.412 ns            slow -0.965, typical -0.454 ns; fast
                                                                       +0.064 ns
hold, worst of both modes    +0.017 ns (fast, sensor ``result[3]``)    +0.027 ns (fast, sensor ``result[9]``)
clocks                       scan port skew of ``out_clk`` 1.239 ns    port skew 0.942 ns; one pin's slew at
                                                                       typical, 154.5 ps (150 allowed)
electrical                   met                                       one SRAM input at 0.696 ns (0.595)
gatesim, power, ir, routing  ``tool:`` rows                            ``tool:`` rows, unchanged in 1.6d
coverage, mutants            99.9% / 99.2%; 28 of 30, 19 of 20         99.9% / 99.2%; 28 of 30, 19 of 20
DRC, LVS                     pass (6,006 s), 31 of 31 (1,432 s)        pass (6,002 s), 31 of 31 (1,584 s)
placed cells, cell area      36,654, 725,878 um2                       33,464, 687,017 um2
utilization (command)        54.5%                                     53.5%
============================ ========================================= =========================================

Own checks
~~~~~~~~~~

Run by ``make signoff`` after the sign-off step, on the same build and its extraction. ``make signoff``
ends with 15 of its 18 steps passed (``signoff: 15 passed, 3 failed``, ``signoff verdict: OPEN``) in
202 minutes, the hold of about 16 minutes for timing-06 included; its step lines are in
``runs/flow-13/make_signoff.txt``.

======================== ======= =========================================================================
Check                    Result  Figures
======================== ======= =========================================================================
check-floorplan-final    fail    20 of 21 items; utilization 53.5% against 52%
check-taps               pass    replica counts 15, 25 and 37 pick taps 4, 7 and 10, as the constraints
                                 time them
check-raster-window      fail    slow taps 3 to 5 (setup -0.323, -1.013, -1.631 ns) and typical taps 6 to 8
                                 (-0.104, -0.495, -0.885 ns) miss; fast taps 9 and 10 pass, 11 misses by
                                 0.242 ns
sensor-arcs              pass    15 pins, both modes, both corners; worst hold +0.006 ns (``result[9]``,
                                 fast)
io-timing                fail    the raster window alone; host inputs +9.563 / +1.202 ns at the slow corner
scan-shift               pass    8 of 8 chains over 2,082 cycles
check-reset-x            pass    5,780 to 6,270 checks a run of 74 control signals, none X or Z
check-latency            pass    5.35 to 6.17 core cycles over 48 host clock phases, limit 12
check-ir                 pass    VDD 8.89 mV (0.82%), VSS 7.20 mV (0.67%), within 3%
power                    pass    VDD 23.6 mA (25.5 mW) at the slow corner, 26.5 mA (31.8 mW) at typical;
                                 IOVDD 14.0 mA, of which 29.6 mW in the board loads; sensor 2.0 mA
check-pad-doc            pass    the table in the specification equals the pad table
check-views              pass    every hand-off view read back by its consumer; LEF and GDS 3,361.0 x
                                 2,291.0 um with 65 pin shapes at the same places
check-gatesim            pass    96 of 96 runs: 12 bench runs on the synthesized and routed netlists
                                 from three random starts and all ones (1,204 s)
======================== ======= =========================================================================

The sign-off lines are in ``runs/flow-13/signoff_checks.txt``, the floorplan check in
``runs/flow-13/floorplan_check.txt``, the port timing summary in
``runs/flow-13/io_summary.txt`` and the sensor table of the fast corner in
``runs/flow-13/sensor_arcs_fast.txt``.

release-01
----------

``signoff run --release`` on the same build, with 6 cores, started beside signoff-05 (37 minutes):
``SIGNOFF FAIL``, 22 checks pass, DRC (2,111 s) and LVS (31 of 31) among them, and record (17 of 17
figures against the record written from this build). The release bars fail every open item, so
gatesim, routing, power, ir, slack, clocks and electrical fail on exactly the items that signoff-05
lists as open. Its lines are in ``runs/flow-13/release_checks.txt``. A run with ``--release`` and
``--record`` together is refused (``CI and releases compare figures with the record; write it in a run
of your own``), so the figures record was written first by a run of every check but DRC and LVS with
``--record`` on the same build.
