flow-27: reset bypass, calibration offset, routed repair
========================================================

flow-27 is ``make final THREADS=8`` in the working tree of commits 8ff08dd to f50d657, started from an
empty build, followed by ``make gds``, ``signoff run --record --only
size,slack,routing,placement,constrained,macros,grid,exceptions,sdc`` and the own checks that read its
extraction. It carries three changes against flow-26: the reset synchronizers' bypass as a kit mux, the
calibration offset B = -134, and the routed stage's setup repair without buffer removal.

Gate-level ``test=spi`` on flow-26's routed netlist
---------------------------------------------------

In flow-26 the routed netlist failed ``test=spi`` from every start in the run's closing test-mode frame
(no record within 400 us, ``credits returned 0``), while the synthesized netlist passed. The bench raises
``test_mode`` there with ``rst_n`` high and expects the chip to keep its state and send the frame.

The connectivity of the two netlists was compared driver by driver, through buffers and delay cells to the
leaf pins. Apart from scan stitching, tie fanout and pin swaps on commutative inputs, every net reaches
the same pins, ``test_mode``'s 25 loads among them. The difference lies in the buffers between them.
Synthesis made each reset synchronizer's ``test_mode ? rst_n_async : stage2`` of an ``sg13g2_o21ai_1``,
with ``A1`` on ``test_mode``, ``A2`` on the inverted ``stage2`` and ``B1`` on an ``sg13g2_nand2_1`` of
``test_mode`` and ``rst_n``. With ``rst_n`` and ``stage2`` high, a rise of ``test_mode`` that reaches
``A1`` before the nand gate's output has fallen drives the output low until it does. This is a static
hazard on the reset.

In flow-26 the ``test_mode`` tree fed ``out_por_n``'s gate (``_27101_``) from the leaf
``scan_tree_test_mode_core_0_3``. The nand gate ``_18551_`` was fed through one more ``sg13g2_buf_1``
(``fanout16513``), ``scan_tree_test_mode_core_0_2`` and ``wire16499``. In the gate-level run the line's
buffer stand-in is a process, which takes a step of its own. So the gate saw ``test_mode`` first and
pulsed the output domain's power-on reset, which cleared the output link and its credits.

To show it, a copy of flow-26's ``6_final.v`` was made with ``_18551_``'s ``B`` input moved to
``scan_tree_test_mode_core_0_3_net``, the branch of ``_27101_``'s ``A1``. It was built with
``check-gatesim``'s command and run as ``test=spi`` from start 1. The run passed (284.5 us, test mode
high 2,170 ns), as on the synthesized netlist.

In silicon the same gate would open a pulse about as long as the nand gate's delay and the branches'
skew; that follows from the gate's function, and no timing run measured it. The
RTL now makes each bypass a kit ``sg13g2_mux2_1`` (``u_bypass`` in ``rtl/reset_sync.sv``). Its inner
node is pulled up only through a low data input, so with both data inputs high its output holds while
``test_mode`` changes (kit netlist of ``sg13g2_mux2_1``). The other ``test_mode`` terms ahead of the
synchronizers were checked in flow-27's synthesized netlist: ``sg13g2_a21oi_1`` gates of the inverted
``test_mode`` and the domain reset request, or ``spi_cs_n``, with ``rst_n``. While the request is low,
their and-term stays low whatever ``test_mode`` does. The sign-off equivalence compares the netlists
only with ``test_mode`` = 0 and ``scan_enable`` = 0, so it could not see this. Design review row G1
carries it.

Releases 1.1 and 1.2 were built from the same expression. Their routed gate-level runs passed, and
their netlists were not examined for this gate form. In flow-26's synthesized netlist, which passes, the
gate and the nand gate take ``test_mode`` from one net, and zero-delay simulation then gives no pulse. A
board that raises ``test_mode`` on those releases should do so with ``rst_n`` low.

Calibration offset
------------------

B = -134 is fitted to flow-26 (``scripts/fit_calibration.py``). The RTL parameter, the output path run's
plusargs and its case (``python3 model/make_cases.py``) carry it. The position is now p = 96 c + 134.
Bench 18 of 18 and coverage pass on the RTL (``signoff run --only lock,design,bench,coverage``,
coverage 296 s).

Routed repair
-------------

The eco stage's setup repair stopped on flow-27's routed database in its first move, with a
segmentation fault in the resizer (``Resizer::stitchTrees`` under ``UnbufferMove``), at +0.041 ns and
10 endpoints under its 0.15 ns margin. With ``-skip_buffer_removal`` the stage completes. It resized or
added 8 cells, and the antenna repair left none after two rounds (52, then 1, then 0).

Results
-------

Stage times (s): synthesis 29, floorplan 6, scan 2, grid 5, placement 284, clock tree 85, global route
629, route 530, eco 607 (second start), final 40. The flow's own final report reads +0.082 ns setup and
+0.115 ns hold. Its worst setup path is the recovery from ``u_core.u_core_reset_sync.stage2`` through
the new bypass to ``u_core.temp_reading[8]``.

The sign-off command on flow-27 (``--record`` with the checks that give the figures) reads setup
+0.016 ns and hold +0.057 ns. It finds 26,523 synthesized cells, 710,136 um² of cells, 31,713 timed and
2,960 excepted endpoints, and a wire length of 2.7047 m. These figures are now in ``runs/signoff.csv``.
Routing is open on its ``tool:`` row alone.

=============================== ========================================================================
Check                           flow-27
=============================== ========================================================================
``check-taps``                  pass: counts 30, 48 and 73, codes 12/0, 18/1 and 28/0; residuals
                                -0.0027, +0.0013 and -0.0002 ns (balance positions 3,017.5, 4,739.4,
                                7,142.6)
``check-raster-window``         fail at the slow corner, on 1 of 9 rows: 5% and one count of drift,
                                count 33, code 13/0, setup -0.003 ns; hold there +0.027 ns (count 27,
                                code 10/1). The typical corner passes with +0.250 ns and the fast corner
                                with +0.344 ns.
``check-columns``               pass: 17 columns of 79 cells alike
``check-floorplan-final``       fail (listed): utilization 54.1%, 53.9% without the spares
gate-level ``test=spi``, routed pass from all four starts (``scripts/gatesim.py --tests spi``, 954 s with
                                its build)
=============================== ========================================================================

The slow corner's raster window moved with the layout. Count 33's code is 13/0 under both offsets
(p = 3,331 with B = -163 and 3,302 with B = -134). Its setup was +0.007 ns on flow-25, +0.002 ns on
flow-26 and -0.003 ns here. The steps of the coarse line at the slow corner are not even: 0.229,
0.219, 0.221 and 0.251 ns from taps 10 to 14 (``raster-budget``), against 0.197 ns at the balance.
The group multiplexers' inputs and the taps' wires differ in length, so the code that count 33 takes
lies 0.221 ns past code 12/0.

No offset moves count 33 to code 12/1 and still passes the tap check. That needs p(33) < 3,264. With
the slow residual within 26/256 of its balance, this leaves S < 91, while the fast corner's count of 73
needs S from 94 to 97.

The slow corner's budget had no room (chip specification, Output path: -0.003 ns left on flow-25). A
layout change of a few picoseconds decides the sign there. Finer fine taps or a replica of a shorter
cell would make room. Both change the RTL and the columns. They are listed in the open items.
