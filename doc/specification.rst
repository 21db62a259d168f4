Chip specification
==================

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer. Once per
frame of the 1024 x 768, 60 Hz display it walks a tree of up to 1,024 widgets in layer order and sends
the raster and tile-binning chip one 128-bit record for every primitive that the tree draws, each with its
resolved scissor rectangle. It replaces its predecessor on the same board, so the interface edge of the
die keeps the predecessor's pad order. The chip is built in the IHP SG13G2 process: about 31,000
standard cells, twelve SRAM macros, a temperature and supply sensor from another team, and 65 pads.
Everything seen at the ports and registers is specified in the interface specification; this document
gives the architecture, clocking, memories, floorplan and the budgets behind them.

Units
-----

=========================== ================================================= ============ ==============================
Unit                        Modules                                           Clock        Function
=========================== ================================================= ============ ==============================
host update receiver        ``host_receiver``, ``update_fifo``,               host, core   byte capture, six-byte updates,
                            ``update_hazard``, ``deferred_memory``                         apply or defer, drain
tree walker                 ``tree_walker``, ``walk_stack``,                  core         one node every two cycles
                            ``secded_decode``, ``node_memory``
clip and transform resolver ``clip_resolver``, ``widget_queue``               core         origins, scissors, culling
parameter and string fetch  ``param_fetch``, ``param_memory``,                core         widget parameter and string words
                            ``string_memory``
primitive generator         ``prim_generator``, ``gen_panel``,                core         records per widget type
                            ``gen_label``, ``gen_polyline``, ``gen_bar``,
                            ``gen_dial``, ``sine_table``
output packer and link      ``output_packer``, ``output_fifo``,               core, out    128-bit records, DDR link,
                            ``output_link``, ``delay_line``                                credits, delay calibration
control                     ``csr``, ``spi_target``, ``spi_bridge``,          core, SPI    registers, resets, sensor, alarm
                            ``sensor_control``, ``frame_control``,
                            ``reset_controller``
=========================== ================================================= ============ ==============================

``wre_chip`` holds the pad ring, the sensor ``u_sensor`` and ``wre_core`` (``u_core``). SRAMs, clock gates
(``clock_gate``, cell ``sg13g2_slgcp_1``), synchronizers (``sync_2ff``, ``reset_sync``) and pads appear
only inside wrappers or in ``wre_chip``.

Size
----

The stack depth sets the size, and throughput does not depend on it. ``STACK_DEPTH`` is 24, the value in
the accepted range of 12 to 24 that comes nearest to the requirements' estimate of about 31,000 cells.
The planned size is the one measured there: 25,429 cells after synthesis, 23,281 without buffers and
ties, and 6,025 flip-flops (signoff-03). Scan, the clock trees and timing repair bring the placed and
routed chip to about 36,000 cells. Because the requirements give cell counts as estimates, the sign-off
limit on cells is a ceiling with margin, and the sign-off configuration holds the synthesized netlist to
1.5 times the requirements' estimate.

Node loop
~~~~~~~~~

A visit takes two core cycles. In the first the four node SRAMs are read and the bank multiplexer feeds
the node word register. In the second the low half of that register is corrected and the link select
drives the next address straight into the SRAM address pins. The select has three inputs (first child,
next sibling, stack continuation), because each stack entry stores the continuation that follows its
subtree, inherited from the parent when a node has no next sibling; a return over any number of levels
therefore costs no cycle. The resolver works one visit behind the walker. When it finds a node culled by
its clip, an uncorrectable high half, or a full stack, it sends the walker to that node's continuation
and the speculatively read child is dropped. The node SRAM is idle in the second cycle of every visit,
and node updates use that cycle for their read-modify-write.

Budget at the slow corner (8.68 ns period, 0.26 ns setup uncertainty, 5% derate):

============================================ ===========
First cycle                                  ns
============================================ ===========
SRAM clock to data, realistic slew and load  6.50
derate 5%                                    0.33
bank multiplexer and wire                    0.50
register setup                               0.15
total                                        7.48
============================================ ===========

============================================ ===========
Second cycle                                 ns
============================================ ===========
register clock to output                     0.40
syndrome                                     1.80
correction                                   0.80
link select                                  0.60
wire to four macros                          0.80
hold padding on the address                  0.65
total before derate                          5.05
============================================ ===========

The address setup of the macro is negative (about -0.73 ns), so the second cycle closes with margin.
The SRAM inputs need 0.85 to 1.38 ns of hold at the slow corner and 0.34 to 0.64 ns at the fast corner,
which is why every SRAM input is driven from a register and budgeted with hold padding. Both cycles
close only if the node word register and the link select sit in the channel beside the data pins.

The update hazard's read word register takes the same SRAM outputs when an update reads a node record,
through the bank multiplexer and the half select, so each of its bits is fed by one pin on each of the
four node macros. Because the upper east macro is offset from the lower one to open the node channel,
the four pins of one bit lie up to 1,436 um apart along the channel. Each of the 64 registers is placed
and fixed in the node channel at the middle of its four pins, so its longest wire is half their spread
(718 um) whatever the placement of the rest of the core. Left to the placer, the registers sat together
in the channel's middle and their setup margin ranged from -0.115 to +0.038 ns in five layouts (flow-16
to flow-20, node-01), +0.003 ns in release 1.1 (flow-21). Fixed, they held +0.052, +0.087 and +0.094 ns
(node-01, flow-22, flow-23), and -0.059 ns in a layout with the fine delay stage (fine-01). The path is
6.9 ns of SRAM clock to data and about 1.5 ns of multiplexer and wire in the 8.68 ns period, so its
margin stays within about 0.1 ns of zero and remains an open item. A register stage at the macro outputs
would remove the cause.

Update path
~~~~~~~~~~~

An update is six bytes at the pad and 48 bits in the deferred queue. Its latency from the host clock edge
that takes the last byte to the parameter SRAM, without contention:

=========================================== ==============
Step                                        core cycles
=========================================== ==============
capture and FIFO write (38 ns)              4.4
Gray pointer synchronizer                   3
hazard decision                             1
SRAM write                                  1
total                                       9.4 of 12
=========================================== ==============

Layer change is a request and grant between the walker and the hazard checker, about four cycles at each
of eight layer changes, 1.6% of a 1,024-node walk.

Output
~~~~~~

A record is eight 16-bit transfers on both edges of the 50 MHz forwarded clock, 80 ns a record, so the
link carries 12.5 million records per second. The core must supply a record every 9.2 core cycles on
average; the eight-entry widget queue keeps the walker running while a long label is generated, and the
256-record output FIFO absorbs the rest.

Memories
--------

====================== =================================== ===== ============ =================
Contents               Macro                               Count Clocks       Size (um)
====================== =================================== ===== ============ =================
node records           RM_IHPSG13_1P_512x64_c2_bm_bist     4     core         784.48 x 191.34
dynamic parameters     RM_IHPSG13_2P_512x32_c2_bm_bist     2     core, core   685.49 x 219.77
strings                RM_IHPSG13_1P_512x32_c2_bm_bist     1     core         416.64 x 191.34
deferred updates       RM_IHPSG13_1P_256x48_c2_bm_bist     1     core         596.48 x 118.78
output FIFO            RM_IHPSG13_2P_256x32_c2_bm_bist     4     core, out    702.83 x 136.97
====================== =================================== ===== ============ =================

The twelve macros cover 1.437 mm². Node bank 0 holds records 0 to 511 and bank 1 records 512 to 1,023.
``A_DLY`` and ``B_DLY`` are tied high and the BIST ports are tied inactive.

Clocking and resets
-------------------

============== ========== ========================================================================
Clock          Period     Contents
============== ========== ========================================================================
``core_clk``   8.6806 ns  all six units, every SRAM port but the FIFO read port, the sensor
``out_clk``    20 ns      FIFO read port, serializer, credit counter, delay calibration
``raster_clk`` 20 ns      forwarded copy of ``out_clk``
``host_clk``   20 ns      byte capture and update assembly
``spi_sclk``   >= 50 ns   SPI shift register and bit counter
============== ========== ========================================================================

The source clocks are mutually asynchronous. Every crossing uses a two-flop synchronizer, on a Gray
pointer of an asynchronous FIFO or on a toggle that qualifies held data, and every crossing and
asynchronous input is bounded by a maximum delay of 8.0 ns with the hold check cut. Each domain has a
reset synchronizer; a reset controller in the core domain sequences the resets of single domains as the
interface specification describes. In scan mode all four clocks come from their pads at 25 MHz, the
reset synchronizers are bypassed and clock gates are held open by ``scan_enable``. Chains never mix clock
domains; there are at most eight, from ``host_data[7:0]`` to ``raster_data[7:0]``.

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5% on-chip variation.

Clock and reset trees
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` reaches its registers 2.9 ns after its pad's input at the slow corner, through 14 levels
of ``sg13g2_buf_8`` below the pad, and the SRAM macros 1.2 ns earlier on a branch of their own
(flow-21, on the sign-off extraction). The depth follows from the core's size and the kit. Every net,
the tree's included, may drive at most eight loads, so the 6,000 registers need a root, six levels of
branching and a leaf level. Branches are buffered every 100 um, which adds five repeaters on the long
branches of the first three levels. The macros' earlier clock leaves the node read path more of the
period after their 6.9 ns clock to data, and the read word registers are clocked one leaf buffer
later than the rest of their leaves.

Every net whose loads reach more than 64 ``RESET_B`` pins (the core, output, host and power-on resets
among them, five nets in this netlist) gets a tree of buffers built by location in the placement stage,
eight loads a buffer, after the buffers that timing-driven placement put on it are removed. Those
buffers had formed chains of up to ten ``sg13g2_buf_1`` on the core reset (4,833 ``RESET_B`` pins), and
recovery was met with 1.7 ns to spare at the slow corner (flow-21) only because those registers are
clocked late. The ``scan_enable`` and ``test_mode`` trees are built the same way after scan stitching.
The leaves of all these trees are ``sg13g2_buf_2`` and the levels above ``sg13g2_buf_8``, and together
with the smaller leaves the trees save 8,000 um² of cells (area-02). In flow-23 the reset trees have 839
buffers and the enable trees 875, every load meets its slew limit at sign-off, and recovery of the core
reset is met with 4.0 ns to spare at the slow corner.

Reset tests
~~~~~~~~~~~

The table names the bench runs that test each reset. A domain reset always holds its domain for the 16
core cycles of the controller's sequence, which is its minimum length, and ``rst_n`` is low for exactly
200 ns at the start of every run and at each chip reset. ``test=reset_cycles`` runs with
``+verilator+rand+reset+2 +verilator+seed+5`` and ``test=reset_start`` with
``+verilator+rand+reset+2 +verilator+seed+7``, so every register and memory starts at a random value.
In a sweep the reset, or the register write that requests it, moves in steps of 4 to 7 ns across a
transfer between clocks, and the bench fails when its points leave out a core cycle of the window.

.. list-table::
   :header-rows: 1
   :widths: 9 13 13 15 10 14 12 14

   * - Reset
     - Alone
     - In mid-traffic
     - Access in the first cycle after it
     - At minimum length
     - Together with others
     - From a random start
     - In each cycle of a transfer
   * - core
     - ``test=reset_core`` (SPI accesses at an idle chip)
     - ``test=reset_core`` (a frame on the link and an update stream)
     - ``test=reset_cycles`` (an update whose byte 0 waits for ``host_busy``; SPI writes and reads at
       the end of the hold)
     - ``test=reset_core``, ``test=reset_cycles``
     - ``test=reset_cycles`` (``RESET_REQ`` 3, 5 and 7), ``test=reset_chip`` (``rst_n`` during the
       sequence)
     - ``test=reset_cycles``
     - ``test=reset_cycles`` (an update's crossing, SPI requests at both edges of the hold, the first
       records' crossing)
   * - host
     - ``test=reset_host`` (after repeated writes of one parameter)
     - ``test=reset_host`` (requests over an update stream, the host paused at each byte)
     - ``test=reset_cycles`` (an update whose byte 0 waits for ``host_busy``), ``test=reset_host``
     - ``test=reset_host``, ``test=reset_cycles``
     - ``test=reset_cycles`` (``RESET_REQ`` 5, 6 and 7, and an output request during a host
       sequence), ``test=reset_chip``
     - ``test=reset_cycles``
     - ``test=reset_cycles`` (an update's crossing)
   * - output
     - ``test=reset_output`` (calibration after a reset with no frame)
     - ``test=reset_output`` (a frame on the link)
     - ``test=reset_output``, ``test=reset_cycles`` (records held by the packer leave after the
       calibration)
     - ``test=reset_output``, ``test=reset_cycles``
     - ``test=reset_cycles`` (``RESET_REQ`` 3, 6 and 7), ``test=reset_chip``
     - ``test=reset_cycles``
     - ``test=reset_cycles`` (the first records' crossing)
   * - SPI
     - ``test=sensor`` (``rst_n`` with no transaction)
     - ``test=reset_start`` (writes and reads cut by ``rst_n``)
     - ``test=sensor``, ``test=reset_start`` (a read that starts as ``rst_n`` rises)
     - ``test=reset_start``
     - every ``rst_n``, because only ``rst_n`` resets the SPI domain
     - ``test=reset_start``
     - ``test=reset_start`` (a write's request and a read's reply)
   * - ``rst_n``
     - ``test=sensor``, ``test=spi`` (also in test mode)
     - ``test=reset_chip`` (a frame on the link and an update stream)
     - ``test=reset_start`` (an update whose byte 0 waits for ``host_busy``, an SPI read)
     - every run
     - ``test=reset_chip`` (during core, output and host sequences)
     - ``test=reset_start``, and the start of ``test=reset_cycles``
     - ``test=reset_start`` (an update's crossing in half core cycles; the first record's write into the
       output FIFO and its read, six positions each)

The sweeps check outcomes that the interface specification allows, and no more. An update cut by
``rst_n`` is applied whole or not at all, and across the sweep both must occur. An update that meets a
host reset is always kept. One that meets a core reset may be kept or discarded, since the interface
specification does not say which. A read during the hold of a core reset may return the previous read's
value, and a write made then is read back after the reset.

Raster window
~~~~~~~~~~~~~

Data must change 1.0 to 4.5 ns after each forwarded clock edge at the pads. With ``sg13g2_IOPadOut30mA``
at 10 pF (fast corner rise 1.83 ns and fall 1.46 ns, slow corner rise 4.11 ns and fall 3.91 ns), OCV and
uncertainty, the data side needs at least 1.67 ns of extra delay at the fast corner and at most 3.14 ns
at the slow corner, a ratio of 1.88, while the kit's delay cells vary 2.4 to 2.7 times between those
corners. A fixed delay therefore cannot serve, and the data passes through a tapped delay line whose tap
is chosen by a replica measurement against the half period of ``out_clk`` (target 2.75 ns), repeated
every 1,024 cycles.

The window is met only if the data and the clock differ by the delay cells alone. Every raster pad,
the forwarded clock's included, is reached through the same chain of kit cells: a ``sg13g2_mux2_1``
selected by ``out_clk``, two levels of ``sg13g2_mux4_1`` (the tap select, held at tap 0 for the
clock), the test-mode ``sg13g2_mux2_1`` and a ``sg13g2_buf_8`` in the core row below the pad. The
flow keeps these cells and the nets that they drive from resizing and buffering. A tap select built
by synthesis gave each bit its own depth, and with the pads' rise and fall difference and 5% OCV the
spread at the slow corner exceeded the 2.85 ns window at every tap.

The DDR mux passes ``rise_hold`` while ``out_clk`` is high and ``fall_hold`` while it is low, and each
half register is loaded half a period before the select edge that passes it. The constraints hold the
half registers to that with a data check at every mux: an input must settle before its passing select
edge by 1.0 ns, more than the mux's slowest data-to-output arc, so the pad changes with the select
alone and the setup of the paths through the data pins is cut. Their hold to the pads stays timed,
because a half register reloads on the select edge that takes the mux off it.

Raster window budget
~~~~~~~~~~~~~~~~~~~~

Data and forwarded clock are compared at the pads from one ``out_clk`` edge. The window is 3.5 ns wide,
and after 0.6 ns of setup and 0.05 ns of hold uncertainty 2.85 ns remain for the spread of the data's
offset from the clock over every bit, both edges and the derates. Data and clock share the ``out_clk``
port, its pad and part of the tree, but the timer gives that common path no credit, because the clock is
the data at the DDR mux select. Every stage carries the 5% derate, late on the data and early on the
clock for setup and the other way round for hold, and the delay cells are derated like any other cell.

The table splits the worst setup path (``raster_data[14]`` rising against ``raster_clk`` falling) and
the worst hold path (``raster_data[6]`` against ``raster_clk`` rising) of flow-10 at each corner's
calibrated tap into nominal stage delays, given as data / clock, and then the window into what each
item takes from it. The figures are from run window-01, the replica counts from own-02.

=================================================== =============== =============== ===============
Item (ns)                                           slow            typical         fast
=================================================== =============== =============== ===============
calibrated tap (replica count)                      4 (16)          7 (25)          10 (37)
tap step, one ``sg13g2_dlygate4sd3_1``              0.607           0.381           0.258
**setup path**, ``raster_data[14]``
port, ``out_clk`` pad and tree to the common point  2.195 / 2.128   1.413 / 1.373   0.947 / 0.917
tree leaf after the common point                    0.159 / 0.158   0.097 / 0.096   0.062 / 0.060
DDR mux select arc                                  0.231 / 0.197   0.143 / 0.123   0.095 / 0.079
delay cells                                         2.427           2.664           2.583
tap select muxes                                    1.139 / 0.685   0.664 / 0.423   0.410 / 0.265
test-mode mux                                       0.766 / 0.253   0.439 / 0.155   0.255 / 0.099
pad driver                                          0.302 / 0.141   0.176 / 0.088   0.105 / 0.057
routing after the common point                      0.074 / 0.016   0.069 / 0.015   0.064 / 0.015
output pad, data rising, clock falling              4.112 / 3.907   2.525 / 2.181   1.811 / 1.446
setup slack                                         -0.964          -0.466          +0.043
**hold path**, ``raster_data[6]``                   data rising     data falling    data falling
port, ``out_clk`` pad and tree to the common point  1.686 / 1.755   1.072 / 1.115   0.719 / 0.749
DDR mux select arc                                  0.334 / 0.169   0.213 / 0.102   0.132 / 0.067
delay cells                                         2.472           2.756           2.617
tap select muxes                                    0.514 / 0.640   0.373 / 0.390   0.236 / 0.254
test-mode mux                                       0.258 / 0.241   0.180 / 0.148   0.113 / 0.092
pad driver                                          0.183 / 0.145   0.109 / 0.091   0.068 / 0.059
routing after the common point                      0.017 / 0.012   0.016 / 0.012   0.016 / 0.012
output pad                                          4.100 / 4.100   2.181 / 2.519   1.446 / 1.808
hold slack                                          +0.620          +0.908          +0.838
**window**
window after uncertainty                            2.850           2.850           2.850
derate, common path, both checks                    0.388           0.249           0.167
derate, output pads                                 0.811           0.470           0.326
derate, delay cells                                 0.245           0.271           0.260
derate, other stages after the common point         0.332           0.206           0.131
output pads, rise against fall                      0.205           0.682           0.727
other stages, between bits and edges                1.214           0.531           0.360
left at the calibrated tap (setup + hold slack)     -0.345          +0.442          +0.880
balance of setup and hold: tap, slack each side     2.70, -0.120    5.21, +0.247    8.47, +0.458
needed each side: 1.5 steps (rounding, drift)       0.911           0.572           0.387
``raster_data[6]`` alone: balance, slack each side  3.59, +0.391    6.03, +0.552    9.20, +0.638
=================================================== =============== =============== ===============

The common point of the setup path is ``clkbuf_1_1_1_out_clk_core``, where the leaves of the data and
of the clock part; the hold path's data and clock hang on one leaf. The balance is where setup and hold
slack meet between two taps, so it is what a continuously adjustable delay would give.

The largest item is the difference between bits. The tap select of ``raster_data[14]`` drives 140 fF
and its test-mode mux 94 fF of wire to a pad 320 um east of them, while ``raster_data[6]`` sits beside
the forwarded clock's pad and shares its tree leaf. The bits alone take 1.10, 0.64 and 0.38 ns, the
setup slack of ``raster_data[6]`` less that of ``raster_data[14]``. The output pads' derate and the
common path's are set by the pad at 10 pF and by the clock's route from the north edge.

The calibration aims at 2.75 ns of line delay, while setup and hold balance at 1.64, 1.99 and 2.19 ns,
so it picks a tap 1.3 to 1.8 taps too long at every corner. Its slope of 0.273 taps per count matches
the balance's 0.275, and its offset is 1.7 taps too high.

No delay-line resolution meets the slow corner. With a continuously adjustable delay, setup and hold
balance at -0.120 ns each, so the non-common paths must shrink the spread by at least 0.24 ns, and by
0.24 ns plus three steps for a line whose tap may round by half a step and drift by one each way (2.06
ns at today's step). The typical corner is met by any step up to 0.16 ns and the fast corner by today's
step, provided that the calibration aims at the balance.

Output path
~~~~~~~~~~~

The budget leads to the output path below, which is built in two steps. Release 1.1 builds the columns,
the select tree and the forwarded clock's tree with the coarse line and the half-period replica of the
sections above (run columns-01). Release 1.2 adds the fine line, the full-period replica of 96 cells and
the calibration by position as a functional ECO on release 1.1's routed database (Fine delay stage as an
ECO). Where the built path differs from this plan, the next section gives the built figures: the ratio
constant is 96 rather than 75, and the slope S and offset B are held in tie cells and fitted to the ECO's
own layout rather than set to 35 and a B of the first layout. The window check of the built path times
the codes of counts c - 1 to c + 1, 5% either side and 5% with one count of drift, and every fine tap
at each corner's coarse tap.

Each of the 18 raster pads gets a column of its own in the rows between the pad and the output FIFO,
centred on the pad, with the same cells in the same places in every column:

=============== ========================================================= ===========================
Stage           Cells in a data column                                    Forwarded clock's column
=============== ========================================================= ===========================
half registers  ``rise_hold``, ``fall_hold``                              none, the mux takes 1 and 0
DDR mux         ``sg13g2_mux2_1``, select from the select tree            the same
coarse line     15 ``sg13g2_dlygate4sd3_1``, 16 taps, two levels of       selects held at 0
                ``sg13g2_mux4_1``
fine line       7 ``sg13g2_buf_1``, 8 taps, an ``sg13g2_mux4_1`` and an   selects held at 0
                ``sg13g2_mux2_1``
test-mode mux   ``sg13g2_mux2_1``                                         the same
pad driver      ``sg13g2_buf_8`` in the row below the pad                 the same
=============== ========================================================= ===========================

A column holds about 770 um² of cells in its 80 um width, so it fits the 60 um strip at under half
density. The floorplan script places the columns by query and fixes them, and the flow keeps their
cells and nets from resizing and buffering as it does now. Every bit then sees the wires that
``raster_data[6]`` sees today.

``out_clk`` reaches the columns through one ``sg13g2_buf_8`` root at the forwarded clock's column and
three ``sg13g2_buf_8`` leaves, each at the centre of six columns (``raster_valid`` and data 0 to 4;
data 5 to 7, the clock and data 8 and 9; data 10 to 15), which keeps every driver within the kit's
fanout of 8. The clock tree stage builds this tree before the tree builder runs, as it builds the
falling-edge tree, so the root's output is the point common to data and clock and only a leaf and its
wire differ between columns.

The tap code has seven bits, a coarse tap (0 to 15) and a fine tap (0 to 7). The line delay is that of
the coarse tap's delay cells and the fine tap's buffers, and code 0 passes neither.

The replica grows to 96 ``sg13g2_dlygate4sd3_1`` cells, launched at a rising edge of ``out_clk`` and
sampled at the next rising edge. Measured over a full period, the count doubles (about 33, 51 and 75 at
the slow, typical and fast corners) and one count moves the code by half as much. From the count c the
calibration computes a position p = 35c - B in 1/256 of a coarse tap, and from it the code:

- coarse tap = min(15, p >> 8), and 0 for a negative p;
- fine tap = min(7, ((p mod 256) * 75 + 2048) >> 12), which counts a coarse step as 4.69 fine steps.

The slope 35/256 is the balance's 0.275 taps per half-period count, halved for the full period. B is set
from the balance taps of the first routed layout at the three corners, so that the code follows the
balance rather than a fixed delay. ``sg13g2_dlygate4sd3_1`` is 4.9, 4.5 and 4.4 times ``sg13g2_buf_1``
at the three corners (kit Liberty at the line's load), so the fixed ratio misplaces the fine tap by at
most 0.3 fine steps. A new code takes effect only while no record is sent, and the measurement repeats
every 1,024 cycles as now. Over SPI, ``DELAY_CTRL`` shows both taps in use and the count, and overrides
both taps (interface specification, Delay calibration).

The constraints keep the code that the calibration picks at each corner in the layout, which the tap
check computes from the replica's count with the formula above, and hold the seven code register
outputs at it by case analysis. The window check times that code and the codes one fine step either
side. One fine step (0.125, 0.089 and 0.063 ns) is more than the change that one count brings (0.083,
0.052 and 0.035 ns), so these codes cover drift between two measurements and a count that reads either
way at a cell boundary. The data check at the DDR muxes and the cut from the replica to its sample
registers stay as they are.

Budget of the plan, each side of the window, from the figures of window-01 and the kit's Liberty:

=================================================== =============== =============== ===============
Item, each side (ns)                                slow            typical         fast
=================================================== =============== =============== ===============
today, balance slack                                -0.120          +0.247          +0.458
columns at the pads, bits as ``raster_data[6]``     +0.511          +0.305          +0.180
select tree, leaf derate and skew (estimate)        -0.020          -0.013          -0.009
fine stage, two more select levels (estimate)       -0.060          -0.040          -0.030
expected balance slack                              +0.311          +0.499          +0.599
half a fine step of rounding                        0.063           0.045           0.032
one fine step of drift                              0.125           0.089           0.063
fixed coarse-to-fine ratio                          0.025           0.018           0.019
left                                                +0.098          +0.347          +0.485
=================================================== =============== =============== ===============

Each part alone, with the codes or taps either side:

============================================ ================== ================== ==================
Change                                       slow               typical            fast
============================================ ================== ================== ==================
calibrated to the balance, coarse step       misses (tap 3      misses (tap 4 hold meets (taps 7 to 9,
                                             setup -0.313)      -0.200)            worst +0.102)
and the fine stage, today's placement        misses (balance    meets (+0.055)     meets (+0.314)
                                             -0.180)
columns and calibration, coarse step         misses (0.371      misses (0.539      meets (+0.242)
                                             against 0.911)     against 0.572)
the whole plan                               meets (+0.098)     meets (+0.347)     meets (+0.485)
============================================ ================== ================== ==================

Two further changes were weighed and left out. Taking the test-mode mux out of both paths would gain
about 0.025 ns each side at the slow corner, but the scan outputs would then enter ahead of the DDR
mux, inside its data check. A buffer beside the ``out_clk`` pad would take the 381 fF trunk off the pad
and shorten its falling delay from 1.03 ns to about 0.75 ns, worth about 0.015 ns, because only the
derate of the common path counts.

The plan adds about 2,600 um² to the columns and 2,550 um² to the replica (32 cells and their sample
registers), 0.7% of flow-10's 718,065 um² of cells, while the routed utilization is already 54.3%
against 52%. The column gain is taken from ``raster_data[6]``, which today shares the clock's tree leaf
and lies 160 um from the clock's pad. The select tree and the fine stage are estimates, and the drift
cover rests on the estimate that the supply's static drop of 0.8% (own-02), appearing or vanishing with
the workload, moves the line by about 1%, 0.02 to 0.03 ns. The budget script confirms them on the first
routed layout of the plan.

Fine delay stage as an ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 builds the fine stage of the output path as a functional ECO on release 1.1's routed database, so
that every cell and wire outside the output path keeps what release 1.1 signed off. The RTL change is
``eco/fine_stage_rtl.patch``. It differs from the plan above in the calibration, which holds its slope S
and offset B in kit tie cells (``calibration_setting``), and in the fine line's ratio constant (96, six
fine steps to a coarse step, as the built lines of the first ECO database measure at every corner,
design review E7). The position is p = S c - B in 1/256 of a
coarse tap, the coarse tap is p >> 8 and the fine tap is ((p mod 256) 96 + 2048) >> 12. A negative p
gives code 0 and a p of 4,096 or more the longest code. The first ECO database (eco2, with S = 31 and
B = -117) gave replica counts of 27, 46 and 70 and balance positions of 1,021, 1,609 and 2,393 at the
slow, typical and fast corners, to which S = 32 and B = -147 came within 10.3/256 of a coarse tap. With
the launch register's scan successor beside it (eco13) the counts are 29, 47 and 72 and the balance
positions 1,009, 1,600 and 2,386; S = 32 and B = -87 come within 8.5/256 of a coarse tap of them,
0.014 ns at the slow corner, and are the patch's defaults.

The patch changes the following, as counted by ``eco/netlist_patch.py`` between the two synthesized
netlists:

=================================== ========= ================================================
Change                              Cells     Place
=================================== ========= ================================================
fine line, 17 data columns          153       the lowest of the six rows above the half
                                              registers with room within 30 um of the pad's
                                              centre, in line order
fine muxes of the forwarded clock   2         the clock's column, in the same row
replica, 32 more delay cells        32        with the 64 existing cells, in one row of the
                                              strip above the fine lines
replica sample registers, 32 more   32        with the 64 existing ones, beside their taps
calibration and count logic         about 890 free sites nearest their pins, outside the
                                              macros and the channels under 80 um between
                                              them
other new registers                 28        among the cells that they connect
calibration tie cells               18        beside the calibration logic
=================================== ========= ================================================

The 64 replica cells, their 64 sample registers and ``replica_launch`` move from where release 1.1's
placer left them (x 1,297 to 1,536 um, y 775 to 855 um) into the strip among the columns (design review
W1). Every other cell of release 1.1 keeps its place, and gates that the patch leaves without loads are
removed. The sample registers change from the falling to the rising edge of ``out_clk``. They get
thirteen leaf buffers of at most eight registers, ``replica_launch`` and ``replica_sampled``
included, under two buffers on the ``out_clk`` tree net that feeds a column's half registers. Falling-edge
leaves left without sinks are removed, while the two that also clock ``rise_hold[0]`` and
``rise_hold[16]`` stay (design review E2). The other new registers join the nearest leaf of their clock
that has fewer than eight sinks, and their select nets get buffer trees from the route stage's repairs,
which run on the patched nets alone (E3).

The sample registers keep their place in the ``out_clk`` chain, after the falling-edge half
registers, so falling-edge registers still lead the chain. The new ``out_clk`` registers form a run
after the last old sample register, and the new ``core_clk`` registers join the ``core_clk`` chain of
their nearest neighbour, each synchronizer first stage right ahead of its second stage.
``replica_sampled`` follows ``replica_launch`` in the chain, so that the launch register's output
drives only the replica's first cell and the register beside it; release 1.1 had chained the launch
register to a register 0.8 mm away, and that wire moved the replica counts by one from build to build.

The changed cells alone are legalized, with every other cell locked. Only nets whose pins changed
or moved lose their wires, and the router then reroutes them with antenna repair. A new cell whose
place by query falls on a macro, or in a channel under 80 um between two macros, goes to the nearest
edge outside it: the output FIFO's SRAMs stand 40 and 78 um apart above the columns, and nets from
cells in those channels could leave only by the channel's ends. A repair round then times the routed
database on its own extraction. It repairs slew and capacitance of the patched nets, gives a patched
net whose release 1.1 driver (which keeps its size) is over 2.0 ns a buffer beside that driver,
repairs hold at endpoints within 0.05 ns of the limit, and routes again the nets that it changed
together with the nets of release 1.1 that the router drew more than 20 fF and half again longer than
release 1.1 did. Fill, GDS, seal
ring and the hand-off views are made from the ECO's database by the release's own stages. The ECO's
sign-off configuration holds the result against release 1.1's database with a ``[frozen]`` table of
pins, pin order, outline and placement, with the moved and removed cells listed.

Slope and offset are fitted after the route, without a second layout. The balance of the data lines
against the forwarded clock and the replica counts do not depend on S and B, because only the 18 tie
cells carry them, and no step of the ECO places or repairs by the value of a tie. The tap check reads
each corner's count c on the sign-off extraction, and ``raster-budget`` gives each corner's balance
position. S and B are the integers that bring S c - B nearest the three balance positions. The two
parameter defaults of the patch are then set to them, the constraints' calibrated counts to the
measured counts, and the ECO is made again from release 1.1's database. Its netlist differs only in the masters of the tie cells whose bit changed, so every other
cell takes the same place, which the frozen check against the first ECO database confirms. A master
swap in the routed database is no shortcut, because ``sg13g2_tiehi`` and ``sg13g2_tielo`` name their
pins differently (design review E5).

The ECO's bench checks ``DELAY_CTRL`` against the formula at counts 0 to 95 and the line delay of every
fine tap at the pads in ``test=output_path``, which starts with the program of ``test=reset_output`` and
takes that run's place, because the sign-off command allows twelve runs. The ECO's builds and their
sign-off runs are recorded in run eco-01.

Budget of the ECO, each side of the window, from fine-01's layout, which built the same fine stage in
a full placement. The code error is the largest shortfall of a code against its position with the
kit's fine steps (design review E7). The drift of one count (S/256 of a coarse step) and the 5%
mismatch between replica and line (W1) add (E6).

=================================================== =============== =============== ===============
Item, each side (ns)                                slow            typical         fast
=================================================== =============== =============== ===============
balance slack with the fine stage (fine-01)         +0.274          +0.545          +0.625
code against position                               0.084           0.057           0.040
one count of drift                                  0.074           0.046           0.031
5% of the count                                     0.107           0.111           0.114
fit residual, three corners (estimate)              0.020           0.020           0.020
left                                                -0.010          +0.311          +0.420
=================================================== =============== =============== ===============

The slow corner does not close with both drift and mismatch carried in full, so it stays a listed miss
of ``check-raster-window`` until about 0.05 ns more is gained there.

Release 1.2's build (run eco-02) bears this out. The typical and fast corners meet every case with at
least +0.156 ns. At the slow corner the calibrated code 3/6 leaves +0.164 ns setup and +0.337 ns hold,
one count of drift +0.105 ns and 5% of the count +0.105 ns, while 5% with one count of drift misses
setup by 0.012 ns at count 32 (code 4/2). Two causes add there. The fine line at the slow corner runs
up to 0.060 ns behind the ratio of six fine steps to a coarse step (fine tap 5: 0.575 ns against
0.515), so a code lies later than its position; and the window between the setup and hold edges,
0.60 ns, is narrower than one coarse step (0.617 ns), so fine taps 0 to 2 of the calibrated coarse
tap miss hold (-0.234, -0.143 and -0.043 ns), although no count within 5% and drift reaches them.
Slope and offset cannot trade one check for the other on this layout: with every S from 24 to 40 and
B from -400 to 400, no pair meets both the window with 5% and drift and the tap check's residual of
0.020 ns, and the pair nearest the window's needs a residual of 0.044 ns (S = 33, B = -31;
``eco/calibration_scan.py`` on eco-02's window and tap reports). Closing the slow corner needs a fine
step matched to the slow corner's line, or a coarse step within the window, that is a change of the
column's cells, and release 1.2 keeps the miss listed.

Floorplan
---------

The die is set by the interface edge: 34 pads at 80 um make a 2,720 um row, so the die is about
3,360 um wide with two 180 um corners and 70 um each of bond pad and seal ring on either side. The core
long side is about 2,650 um inside the core power ring. The short side gives 52% utilization of standard
cells, SRAMs and sensor over the core: with 1.437 mm² of SRAM, 0.05 mm² of sensor and an estimated
0.65 mm² of cells it is about 1,550 um, and the die about 3,360 x 2,260 um. The outline is fixed at RTL
freeze from the measured cell area.

Coordinates are from the core's south-west corner, with the interface edge to the south.

============================= ====================================== ===================
Object                        Place                                  Orientation
============================= ====================================== ===================
sensor, 40 um keep-out        north-west corner, keep-out x 0 to 330 pins south and east
node block, upper row         x 400 to 2,009, top edge               R0
node block, lower row         x 400 to 1,184 and 1,836 to 2,620,     MX
                              100 um below the upper row
string SRAM                   x 2,069 to 2,486, top edge             R0
parameter block 685 x 520     west edge, y 420 to 940, 80 um channel lower MX, upper R0
deferred SRAM                 x 360 to 956, y 60 to 179              MX
output FIFO block 1,446 x 354 x 1,124 to 2,570, y 60 to 414, 80 um   lower MX, upper R0
                              inner channel
============================= ====================================== ===================

Macros carry a placement halo of 10 um on the pin edge and 5 um on the others, which leaves 80 um of
usable node channel and 60 um in the output FIFO and parameter channels. The lower node row leaves a
650 um gap below the upper row, so the node channel opens to the south there and the node loop's wires
reach the logic below without running round the row's ends. Data flows from the host pads
(south-west) through the update FIFO to the hazard checker and on to the parameter block (west) and the
node block (north). The macros, the raster columns and the scan
trees are placed by the scripts. The other logic is left to the timing-driven placer, which keeps each
unit near the middle of the macro pins that it serves rather than in a region of its own. The units as
built in flow-21, by the median place of their cells at global route:

====================== ====== ============== ==========================================================
Unit                   Cells  x, y (um)      Place
====================== ====== ============== ==========================================================
tree walker            10,363 1,553, 883     below the node channel's mouth, centre of the core
generators             4,204  1,637, 565     centre, above the output FIFO block
update hazard          2,144  1,263, 1,185   in the node channel's mouth
output link            1,577  1,278, 232     output FIFO channel and the strip above the raster pads
node memory            1,448  1,281, 1,283   in the node channel's mouth
parameter fetch        1,003  1,500, 671     centre, beside the generators
update FIFO            959    721, 274       above the deferred SRAM
output packer          831    1,768, 497     above the east output FIFO macros
SPI and sensor control 799    812, 605       centre-west, beside the CSR block
====================== ====== ============== ==========================================================

The SPI target and the sensor control sit about 950 um south-east of the sensor, beside the CSR block
that they serve, and the sensor's pins are reached over that distance by buffered wires. Each of the 13
sensor outputs (``result[11:0]`` and ``done``) drives one ``sg13g2_dlygate4sd3_1``, placed and fixed
before global placement in the free site nearest to where the pin's corridor leaves the keep-out, about
45 um from the pin. The net from the pin to that cell is kept from the repairs, so the pin drives only
the cell. The sensor is clocked from the macros' early branch of ``core_clk`` and its fast view gives
its outputs no delay, so without the cells the readings' hold at the fast corner rested on the wire to
their registers (-0.017 ns in flow-22). With them the worst hold of a sensor output is +0.202 ns at the
fast corner, and each pin drives about 4 fF of wire and one cell input (flow-23).

Power
~~~~~

A core ring and stripes on TopMetal1 (vertical) and TopMetal2 (horizontal) are fed by five VDD and VSS
pad pairs. Metal1 rails are joined by via stacks. The SRAM supply pins (vertical Metal4) are reached by
via stacks from TopMetal2 stripes that cross each macro, so Metal5 stays free for signals over the
macros. The core grid is cut out over the sensor and its keep-out; ``sensor_vdda`` and ``sensor_vssa``
reach the sensor on TopMetal1 straps that cross the ring's TopMetal2 north side without a via. Static
IR drop must stay within 3% of the slow corner's 1.08 V (32.4 mV) on every rail. Signals use Metal1 to
Metal5.

Spare cells
-----------

The chip carries spare cells so that a later fix can be made in the metal layers alone. The placement
stage adds them after global placement, ahead of electrical repair, and every later stage keeps them.
Their instance names begin with ``spare_``.

========================== ============ ========== ======== ==================================
Cell                       Clock        Cluster    Cells    Place
========================== ============ ========== ======== ==================================
``sg13g2_nand2_1``                      2          56       28 clusters over the core
``sg13g2_nor2_1``                       2          56       28 clusters over the core
``sg13g2_and2_1``                       1          28       28 clusters over the core
``sg13g2_or2_1``                        1          28       28 clusters over the core
``sg13g2_a21oi_1``                      1          28       28 clusters over the core
``sg13g2_mux2_1``                       1          28       28 clusters over the core
``sg13g2_inv_2``                        2          56       28 clusters over the core
``sg13g2_buf_4``                        1          28       28 clusters over the core
``sg13g2_sdfrbpq_1``       ``core_clk`` 2          56       28 clusters over the core
``sg13g2_sdfrbpq_1``       ``out_clk``             4        one group among its registers
``sg13g2_sdfrbpq_1``       ``host_clk``            4        one group among its registers
``sg13g2_sdfrbpq_1``       ``spi_sclk``            4        one group among its registers
total                                              376
========================== ============ ========== ======== ==================================

The 376 spare cells, 308 gates and 68 registers, are 1.1% of the 34,574 standard cells of the routed
chip (spares-01). The gates cover the common repairs of a wrong condition or a missing term: an
inverted or gated signal, a new select, and a buffer of drive 4 for a rewired net that runs far. Each
register is
the kit's scan flip-flop that the design's own registers use, so a spare register does what a design
register does, and a change can also join it to a scan chain. The spare cells take 7,214 um²
and their 149 tie cells 1,081 um², 0.20 points of the core's utilization (spares-01). The count is
kept near 1% because the routed utilization is already over the floorplan's 52%.

Placement
~~~~~~~~~

A cluster takes about 40 x 8 um (two rows) and is placed by query after global placement. Candidate
centres lie on a 20 um grid over the core. A candidate is dropped when its 60 um square comes within
40 um of a macro, of a placement blockage (the macro halos and the sensor keep-out) or of the four
rows of raster output columns above the raster pads. It is also dropped when placed cells fill less
than 40% of the 100 um square around it, because a spare cell serves only near logic, and a spare
register far from other registers would lengthen the clock tree. From the candidate nearest the
core's centre, the candidate farthest from every cluster picked so far becomes the next cluster, 28
times. This spreads the clusters evenly over the logic, whatever shape the macros leave it, and no
candidate lies more than 160 um from a cluster's centre (spares-01). The registers of ``out_clk``,
``host_clk`` and ``spi_sclk`` form a group at the candidate nearest the mean place of their domain's
registers, at least 60 um from any cluster, so that a spare register does not stretch its domain's
clock tree across the core. The detailed placer then moves every spare cell to a legal site beside its centre.

Tie-offs and clocks
~~~~~~~~~~~~~~~~~~~

Every input of a spare cell is tied low through ``sg13g2_tielo``, except a register's ``RESET_B``,
which is tied high through ``sg13g2_tiehi``, and its ``CLK``. Each group has its own tie cells, eight
loads a cell because of the kit's fanout limit, so the change that uses a spare cuts a short wire
inside its cluster. The outputs are left unconnected. The gates, the tie cells and their nets are
marked do-not-touch, so that no repair resizes, buffers or removes them.

A spare register's ``CLK`` is connected to the root net of its clock at its pad, and the clock tree
builder treats it as one more sink. A register that is used later is then already clocked and
balanced, because a metal-only change cannot add a branch to the tree. The registers are not marked
do-not-touch, because the tree builder stops on a do-not-touch sink. With ``D``, ``SCD`` and ``SCE``
low and ``RESET_B`` high, a spare register holds 0 after its first clock edge and leaves the reset
trees as they are. A change that needs the reset connects ``RESET_B`` to the nearest register's reset
net.

Spare cells in the checks
~~~~~~~~~~~~~~~~~~~~~~~~~

Scan
    The spare cells are added after the chains are stitched, and no spare register is on a chain.
    With ``SCE`` tied low a spare register loads 0 in shift too. The chain list and the scan shift
    check's report (``make scan-shift``, 8 of 8 chains) are those of release 1.1 (spares-01).

Clocks
    The 68 spare registers are sinks of the built trees. The latest ``core_clk`` register is reached
    2.822 ns after the pad at the clock tree stage (2.840 ns in release 1.1), and the clocks check
    passes with 6,112 clock pins (spares-01).

Structure
    A spare cell's inputs are driven by tie cells and its outputs have no net, so the netlist has no
    unread input, undriven net or constant output on their account. The structure check passes with
    no ``[[allow]]`` entry (spares-01).

Equivalence
    The synthesized netlist has no spare cells. A spare register drives nothing, so it is no point of
    the comparison, and no ``[[inserted]]`` entry is needed: equiv proves 6,025 of 6,025 registers
    (spares-01).

LVS
    Spare cells and tie cells are placed and routed instances like any other, in the database and in
    the GDS.

Frozen
    An ECO that uses spare cells keeps ``base_layers``, ``placement``, ``pins`` and ``outline`` of its
    start, which the rewiring of a spare cell leaves as they are. Its netlist differs by design, and
    its equivalence is proved against the resynthesized RTL.

Hand-off
    The netlist view contains the spare and tie cells. The timing model has no arc through them. The
    views folder also holds the list of spare cells (integration notes, Spare cells).

Utilization
~~~~~~~~~~~

The floorplan check counts spare cells and their ties in the utilization that it holds to 52%,
because they take sites and routing like any other cell, and prints the figure without them beside
it: 53.9% and 53.7% on the routed chip (spares-01). The area report (``make area-report``) gives the
spare cells and their ties as a row of their own and the utilization with and without them.

Pads
----

The south edge is the interface edge and keeps the predecessor's pad order, because the board route to
the raster chip and the host is fixed. The north edge carries the clocks, reset, frame sync, SPI, the
alarm, the test inputs and the sensor's supply pads. Core and I/O supply pairs fill the short edges.

Inputs use ``sg13g2_IOPadIn``. ``raster_data``, ``raster_valid`` and ``raster_clk`` use
``sg13g2_IOPadOut30mA``, whose edges fit a 10 ns transfer at 10 pF, and the other outputs use
``sg13g2_IOPadOut16mA``. The sensor supplies use ``sg13g2_IOPadAnalog``, strapped straight to the sensor.
The floorplan places every pad from the flow's pad table, and the floorplan check compares the placed
pads with it. In the supply column, I/O is the pad ring's IOVDD and IOVSS, core is the VDD and VSS of
the core grid, and sensor is the sensor's own analog supply, which is joined to neither.

.. pad table, generated

The table is generated from the flow's pad table (``flow/pad_table.csv``) by ``make pad-doc``, and
``make check-pad-doc`` fails when the two differ. The order counts from west to east on the south and
north edges and from south to north on the west and east edges. The last column gives the pad's
position on the predecessor's interface edge, and the generator stops unless every south pad sits
where the predecessor has it. Of the 65 pads, 34 are on the south edge, 15 on the north,
8 on the west and 8 on the east.

======================== ======================= ===== ===== =================== ====== ===========
Instance                 Cell                    Edge  Order Signal              Supply Predecessor
======================== ======================= ===== ===== =================== ====== ===========
``u_pad_s_iovdd_0``      ``sg13g2_IOPadIOVdd``   south 1     IOVDD               I/O    1
``u_pad_s_iovss_0``      ``sg13g2_IOPadIOVss``   south 2     IOVSS               I/O    2
``u_pad_host_busy``      ``sg13g2_IOPadOut16mA`` south 3     ``host_busy``       I/O    3
``u_pad_host_strobe``    ``sg13g2_IOPadIn``      south 4     ``host_strobe``     I/O    4
``u_pad_host_data_0``    ``sg13g2_IOPadIn``      south 5     ``host_data[0]``    I/O    5
``u_pad_host_data_1``    ``sg13g2_IOPadIn``      south 6     ``host_data[1]``    I/O    6
``u_pad_host_data_2``    ``sg13g2_IOPadIn``      south 7     ``host_data[2]``    I/O    7
``u_pad_host_data_3``    ``sg13g2_IOPadIn``      south 8     ``host_data[3]``    I/O    8
``u_pad_host_clk``       ``sg13g2_IOPadIn``      south 9     ``host_clk``        I/O    9
``u_pad_host_data_4``    ``sg13g2_IOPadIn``      south 10    ``host_data[4]``    I/O    10
``u_pad_host_data_5``    ``sg13g2_IOPadIn``      south 11    ``host_data[5]``    I/O    11
``u_pad_host_data_6``    ``sg13g2_IOPadIn``      south 12    ``host_data[6]``    I/O    12
``u_pad_host_data_7``    ``sg13g2_IOPadIn``      south 13    ``host_data[7]``    I/O    13
``u_pad_raster_credit``  ``sg13g2_IOPadIn``      south 14    ``raster_credit``   I/O    14
``u_pad_raster_valid``   ``sg13g2_IOPadOut30mA`` south 15    ``raster_valid``    I/O    15
``u_pad_raster_data_0``  ``sg13g2_IOPadOut30mA`` south 16    ``raster_data[0]``  I/O    16
``u_pad_raster_data_1``  ``sg13g2_IOPadOut30mA`` south 17    ``raster_data[1]``  I/O    17
``u_pad_raster_data_2``  ``sg13g2_IOPadOut30mA`` south 18    ``raster_data[2]``  I/O    18
``u_pad_raster_data_3``  ``sg13g2_IOPadOut30mA`` south 19    ``raster_data[3]``  I/O    19
``u_pad_raster_data_4``  ``sg13g2_IOPadOut30mA`` south 20    ``raster_data[4]``  I/O    20
``u_pad_raster_data_5``  ``sg13g2_IOPadOut30mA`` south 21    ``raster_data[5]``  I/O    21
``u_pad_raster_data_6``  ``sg13g2_IOPadOut30mA`` south 22    ``raster_data[6]``  I/O    22
``u_pad_raster_data_7``  ``sg13g2_IOPadOut30mA`` south 23    ``raster_data[7]``  I/O    23
``u_pad_raster_clk``     ``sg13g2_IOPadOut30mA`` south 24    ``raster_clk``      I/O    24
``u_pad_raster_data_8``  ``sg13g2_IOPadOut30mA`` south 25    ``raster_data[8]``  I/O    25
``u_pad_raster_data_9``  ``sg13g2_IOPadOut30mA`` south 26    ``raster_data[9]``  I/O    26
``u_pad_raster_data_10`` ``sg13g2_IOPadOut30mA`` south 27    ``raster_data[10]`` I/O    27
``u_pad_raster_data_11`` ``sg13g2_IOPadOut30mA`` south 28    ``raster_data[11]`` I/O    28
``u_pad_raster_data_12`` ``sg13g2_IOPadOut30mA`` south 29    ``raster_data[12]`` I/O    29
``u_pad_raster_data_13`` ``sg13g2_IOPadOut30mA`` south 30    ``raster_data[13]`` I/O    30
``u_pad_raster_data_14`` ``sg13g2_IOPadOut30mA`` south 31    ``raster_data[14]`` I/O    31
``u_pad_raster_data_15`` ``sg13g2_IOPadOut30mA`` south 32    ``raster_data[15]`` I/O    32
``u_pad_s_iovss_1``      ``sg13g2_IOPadIOVss``   south 33    IOVSS               I/O    33
``u_pad_s_iovdd_1``      ``sg13g2_IOPadIOVdd``   south 34    IOVDD               I/O    34
``u_pad_sensor_vssa``    ``sg13g2_IOPadAnalog``  north 1     ``sensor_vssa``     sensor
``u_pad_sensor_vdda``    ``sg13g2_IOPadAnalog``  north 2     ``sensor_vdda``     sensor
``u_pad_alarm``          ``sg13g2_IOPadOut16mA`` north 3     ``alarm``           I/O
``u_pad_spi_sclk``       ``sg13g2_IOPadIn``      north 4     ``spi_sclk``        I/O
``u_pad_spi_cs_n``       ``sg13g2_IOPadIn``      north 5     ``spi_cs_n``        I/O
``u_pad_spi_mosi``       ``sg13g2_IOPadIn``      north 6     ``spi_mosi``        I/O
``u_pad_spi_miso``       ``sg13g2_IOPadOut16mA`` north 7     ``spi_miso``        I/O
``u_pad_n_vdd``          ``sg13g2_IOPadVdd``     north 8     VDD                 core
``u_pad_n_vss``          ``sg13g2_IOPadVss``     north 9     VSS                 core
``u_pad_test_mode``      ``sg13g2_IOPadIn``      north 10    ``test_mode``       I/O
``u_pad_scan_enable``    ``sg13g2_IOPadIn``      north 11    ``scan_enable``     I/O
``u_pad_rst_n``          ``sg13g2_IOPadIn``      north 12    ``rst_n``           I/O
``u_pad_frame_sync``     ``sg13g2_IOPadIn``      north 13    ``frame_sync``      I/O
``u_pad_core_clk``       ``sg13g2_IOPadIn``      north 14    ``core_clk``        I/O
``u_pad_out_clk``        ``sg13g2_IOPadIn``      north 15    ``out_clk``         I/O
``u_pad_w_vdd_0``        ``sg13g2_IOPadVdd``     west  1     VDD                 core
``u_pad_w_vss_0``        ``sg13g2_IOPadVss``     west  2     VSS                 core
``u_pad_w_iovdd_0``      ``sg13g2_IOPadIOVdd``   west  3     IOVDD               I/O
``u_pad_w_iovss_0``      ``sg13g2_IOPadIOVss``   west  4     IOVSS               I/O
``u_pad_w_vdd_1``        ``sg13g2_IOPadVdd``     west  5     VDD                 core
``u_pad_w_vss_1``        ``sg13g2_IOPadVss``     west  6     VSS                 core
``u_pad_w_iovdd_1``      ``sg13g2_IOPadIOVdd``   west  7     IOVDD               I/O
``u_pad_w_iovss_1``      ``sg13g2_IOPadIOVss``   west  8     IOVSS               I/O
``u_pad_e_vdd_0``        ``sg13g2_IOPadVdd``     east  1     VDD                 core
``u_pad_e_vss_0``        ``sg13g2_IOPadVss``     east  2     VSS                 core
``u_pad_e_iovdd_0``      ``sg13g2_IOPadIOVdd``   east  3     IOVDD               I/O
``u_pad_e_iovss_0``      ``sg13g2_IOPadIOVss``   east  4     IOVSS               I/O
``u_pad_e_vdd_1``        ``sg13g2_IOPadVdd``     east  5     VDD                 core
``u_pad_e_vss_1``        ``sg13g2_IOPadVss``     east  6     VSS                 core
``u_pad_e_iovdd_1``      ``sg13g2_IOPadIOVdd``   east  7     IOVDD               I/O
``u_pad_e_iovss_1``      ``sg13g2_IOPadIOVss``   east  8     IOVSS               I/O
======================== ======================= ===== ===== =================== ====== ===========

.. end of pad table
