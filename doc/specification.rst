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

The sensor takes ``start`` and ``channel`` (0 temperature, 1 supply) at a ``core_clk`` edge, ignores
``start`` while it converts, and ends each conversion with ``done`` high for one cycle and the 12-bit
``result``. A conversion takes at most 48 core cycles. ``sensor_control`` takes a reading only from a
conversion that it started. After a reset it starts none until the sensor's ``done`` or a time-out of 64
core cycles, longer than any conversion, so that every start reaches an idle sensor.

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

An output or core reset discards the FIFO, and with it the FRAME_END of a frame that may have started on
the link. The link therefore keeps two registers that only ``rst_n`` clears: a flag that a frame is open on
the line, set when a record other than FRAME_END starts and cleared when a FRAME_END starts, and the count
of that frame's records sent. After the release of the output domain an open frame is closed by a FRAME_END
that the link builds itself (interface specification, Records). Its frame number is 0 because the link
cannot know the cut frame's number. Whole frames can be discarded in the FIFO after the last FRAME_END that
the link sent, and a core reset restarts ``FRAME_COUNT``.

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
asynchronous input is bounded by a maximum delay of 8.0 ns with the hold check cut. The core, output and
host domains each have a reset synchronizer whose two stages have no asynchronous clear, so that
``rst_n`` and a domain reset request reach the domain's registers only at its clock edges, when the reset
is asserted as well as when it is released. A register that drives an SRAM enable, address, data or mask
input therefore changes only after a clock edge, also in reset. The clear can still reach a macro input
after the next edge, through the reset tree and the logic behind the cleared registers (the walker's node
address logic takes most of a cycle), so the enable of every SRAM port that can write is gated by a kit
``sg13g2_or2_1`` from the core reset synchronizer's last stage. The gate falls at the edge that starts the
clear and is timed like any other path, so a write that a reset meets is carried out whole at that edge
or not at all. ``check-reset-paths`` times hold at that edge on every macro input, and setup at the next
edge on the inputs of the read ports that the gate leaves enabled (slow and fast corners). The link's pad registers (``fall_hold`` and
``rise_hold``) drive no SRAM input and have a synchronizer of their own that keeps the asynchronous
clear, so ``rst_n`` or an output reset request stops a record on the line at once. The SPI target has no
free-running clock and is cleared by ``rst_n`` directly. A reset controller in the core domain sequences
the resets of single domains as the interface specification describes. In scan mode all four clocks come
from their pads at 25 MHz, the reset synchronizers are bypassed and clock gates are held open by
``scan_enable``. Chains never mix clock domains; there are at most eight, from ``host_data[7:0]`` to
``raster_data[7:0]``. Each synchronizer's bypass is a kit ``sg13g2_mux2_1`` in the RTL, so that a change
of ``test_mode`` with ``rst_n`` high leaves the resets high; the gates that synthesis had made of it
pulsed a reset low (design review, row G1).

The host receiver's byte framing (the pad registers, the byte count and the discard flag) is reset
through a ``host_clk`` power-on synchronizer of its own, so a host or core reset leaves it running and the
receiver drops the remaining bytes of an update that the controller has discarded. The write pointer of the
host-to-core FIFO and ``host_between_updates`` leave the same ``host_clk`` edge through separate
synchronizers. The route bound, clock skew and a late-resolving first stage can let the pointer reach the
core three cycles after the other, and the empty flag adds no register, so the reset controller judges
the FIFO empty only after ``host_between_updates`` has been seen for four core cycles.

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
later than the rest of their leaves. After routing, the skew ECO stage (``flow/skew_eco.tcl``) gives a
register whose setup slack on the flow's extraction stays below 0.12 ns one ``sg13g2_buf_2`` more in
front of its clock pin for each 0.1 ns that it lacks, where its hold slack at the fast corner allows
it. The margin covers the sign-off extraction, which reads the node read path about 0.075 ns slower
than the flow's (flow-37).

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
     - ``test=sensor``, ``test=reset_start`` (a read that starts 50 ns after ``rst_n`` rises)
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
host reset is always kept. One that meets a core reset is kept or discarded whole. A read during the
hold of a core reset returns the register's value after the reset, and a write made then is read back
after the reset.

Six further cases meet a transfer that is under way when a reset begins. Each check names its rule when it
fails and lets the run go on, so that a run reports every case of the rule.

============================ ==========================================================================
Check                        Case and pass condition
============================ ==========================================================================
``test=reset_host``,         an update paused after byte 0, 2 or 4 for 16 us while a host or core reset
``test=reset_core``          runs, then completed by the host and followed by updates of layers 0, 1 and
                             2; the next frame shows those updates and no word that no update wrote
``test=spi``                 ``rst_n`` for 205 ns from 10 ns after the 2nd rising edge of a read, whose
                             master completes its 48 edges with a tail that reads as a write of 0x2A0
                             to ``LAYER_ROOT5``; every register keeps its reset value, and the next
                             transaction works
``test=sensor``              a core reset in 60 ns steps over a pair of conversions at ``SENSOR_PERIOD``
                             4 and 3, readings 0x400 and 0x800 inside limits of 0x600; ``alarm`` stays
                             0, ``STATUS.ALARM_TEMP`` and ``ALARM_SUPPLY`` stay clear
``test=reset_core``,         a frame cut by a core or output reset after five records, and one cut
``test=output_path``         before its first; the raster chip receives the cut frame's records, a
                             FRAME_END and then the next frame, or the next frame alone
``make check-host-crossing`` the host update path alone (``host_receiver``, ``update_fifo``,
                             ``reset_controller``, ``reset_sync``), with the FIFO's write side 0, 1 and
                             3 ns behind ``host_between_updates`` and a host reset requested at 401
                             times 1 ns apart; every update that the host completed is applied
``make check-sram-reset``    ``rst_n`` 3.3 ns after a ``core_clk`` edge during a frame and an update
                             stream, eight times; no input of a node, parameter, string, deferred or
                             output FIFO macro changes outside the time step of its port's clock edge
``make check-reset-paths``   the reset's assertion from each domain's synchronizer to every SRAM input,
                             on the routed database at the slow and fast corners; hold at the edge that
                             starts the clear on every input, every write port held by the enable gate
                             at the next edge, and setup at that edge on every other port
============================ ==========================================================================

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

The budget leads to the output path below. Release 1.1 built the columns, the select tree and the
forwarded clock's tree with a coarse line of ``sg13g2_dlygate4sd3_1`` (columns-01), and release 1.2 added a
fine line and a full-period replica as an ECO (eco-01, eco-02). Both missed the slow corner, because a
coarse step of that cell (0.617 ns) is wider than the window there. Release 2.0 builds a new line whose
coarse step fits the window at every corner (flow-24, flow-25). Release 2.1 keeps the line and replaces the replica with a finer
one, which leaves the slow corner room (flow-30).

Each of the 18 raster pads gets a column of its own in the rows between the pad and the output FIFO,
centred on the pad, with the same cells in the same places in every column:

=============== ========================================================= ===========================
Stage           Cells in a data column                                    Forwarded clock's column
=============== ========================================================= ===========================
half registers  ``rise_hold``, ``fall_hold``                              none, the mux takes 1 and 0
DDR mux         ``sg13g2_mux2_1``, select from the select tree            the same
coarse line     62 ``sg13g2_buf_1``, a tap after every second one, 32     selects held at 0
                taps, eight and two ``sg13g2_mux4_1`` and an
                ``sg13g2_mux2_1``
fine stage      one ``sg13g2_buf_1`` and an ``sg13g2_mux2_1``             select held at 0
test-mode mux   ``sg13g2_mux2_1``                                         the same
pad driver      ``sg13g2_buf_8`` in the row below the pad                 the same
=============== ========================================================= ===========================

The line is built from buffers, two to a coarse step, because the kit's buffer rises and falls alike
while its delay cells fall 2 to 13% slower than they rise. A window must hold both edges of every bit,
and in flow-24 a line of ``sg13g2_dlygate4sd1_1``, the kit's shortest delay cell, spread them by about
0.28 ns at the slow corner and left 0.207 ns each side of the window. The fine stage's buffer is the
line's own cell, so a fine step is half a coarse step at every corner.

The placement stage fixes each data column's 79 cells in seven rows of its pad's 80 um, from the pad
driver up: the test-mode mux; the fine mux, fine buffer, coarse mux2 and the two second-level mux4;
the first four group mux4 below their taps; the DDR mux and buffers 1 to 31; buffers 32 to 62 from right
to left, so the line turns above its end; the last four group mux4 in the same order; and the two half
registers. ``check-columns`` compares the 17 data columns cell by cell in the routed database (design
review V8). The flow keeps the line's buffers, the DDR muxes and their nets from resizing and
buffering, while the selects stay free, so that the code nets can be buffered to them.

``out_clk`` reaches the columns through one ``sg13g2_buf_8`` root at the forwarded clock's column and
three ``sg13g2_buf_8`` leaves, each at the centre of six columns, so the root's output is the point
common to data and clock and only a leaf and its wire differ between columns.

The replica is 240 ``sg13g2_dlygate4sd1_1``, launched at a rising edge of ``out_clk`` and sampled at
taps 64 to 239 at the next rising edge. Its cells lie in one row of the strip centred among the columns
and are fixed there (design review W1, V2). The first 64 abut, and from tap 64 on the cells stand
4.32 um apart, a quarter of the sample registers' pitch, so that each group of four taps has its four
registers beside it in the two rows below and the two above and every sampled tap carries the same load
(W8). The count c is the index of the first sampled tap still low, from 64 to 240. The calibration
computes the position p = S c - B in 1/256 of a coarse step and rounds it to the nearest half step
(interface specification, Delay calibration). S and B are held in kit tie cells, which the flow keeps
from its tie repair by name (V1), and are fitted to the routed layout: the tap check reads each
corner's count on the sign-off extraction, ``raster-budget`` gives each corner's balance position, and
``scripts/fit_calibration.py`` gives the S and B that bring S c - B nearest the three balances. Only
the tie cells carry S and B, so a refit changes their masters and nothing else in the netlist, though
placement still moves a little. Release 2.1 holds S = 35 and B = -37, fitted to flow-30, whose counts
are 86, 134 and 203 and whose balance positions are 3,027.5, 4,758.9 and 7,163.7; there the
calibration's positions lie +0.0156, -0.0158 and -0.0072 ns from the balances. On flow-31, the closing run of these
sources, the counts are 85, 134 and 202 and the balance positions 3,043.4, 4,765.9 and 7,166.3, since the
tie cells' values change the flow's timing and so its placement. The positions then lie -0.0246, -0.0194
and -0.0196 ns from the balances and the tap check fails at the slow corner, while the window's rows keep
at least +0.123 ns at every corner (signoff-13). Release 2.1's closing run, flow-36, rebuilt flow-31 byte
for byte (signoff-14). Four refits built from the source (flow-32 to flow-35) moved the counts and
balances again and were set aside, three of them for a setup miss of up to 0.037 ns on a node SRAM read
path; over flow-30 to flow-35 the slow balance lies between 3,018.6 and 3,044.5 and each corner's count
takes one of two values.

Release 2.0's replica of 96 ``sg13g2_dlygate4sd3_1`` counted 30, 48 and 73, so one count moved the
position by 96/256 of a coarse step, 0.078 ns at the slow corner, and the slow corner had no room left
(flow-27: -0.003 ns at count 33, 5% of the count and one count of drift together). The shortest delay
cell counts about 2.6 times finer. It tracks the buffer less closely, 1.063, 1.054 and 1.037 buffer
steps at the slow, typical and fast corners against 2.900, 2.907 and 2.942 for the longer cell (kit
Liberty), and the fit absorbs that to within the tap check's 0.020 ns only when every sampled tap has
the same load (W8). Sample registers stand only on the taps that the corners can reach with 5% of the
count and one count of drift, 80 to 215 on flow-30, with room for the estimate that set the range before
layout. The count reads 64 only for a replica about 55% slower than the slow corner, and 240 only for one
about 14% faster than the fast corner (review-02). A buffer replica would need about 470 cells and sample
registers.

The constraints hold the five coarse and one fine code registers at the code of each corner's count by
case analysis. ``check-raster-window`` times the codes of every count from 5% below the count less one
to 5% above it plus one (design review W1, W5, E6), and both fine taps of the calibrated coarse tap
(W3). ``check-taps`` fails where a corner's position lies more than 0.020 ns from its balance (W4), or
where the constraints' count differs from the layout's (W9).

Budget at the balance, each side of the window. A count moves the position by S/256 of a coarse step,
and 5% of the count by 0.05 S c/256. The code lies within a quarter of a coarse step of its position
when the fine buffer is half a step; the built fine step is 0.472, 0.461 and 0.473 of a coarse step on
flow-30 (0.467, 0.455 and 0.454 on flow-31), so the code may fall short by up to 0.28 of a step.
Release 2.0's column is flow-25's, with S = 96 and B = -163; release 2.1's is its built layout's,
flow-31 and flow-36, with S = 35 and B = -37, the layout's counts 85, 134 and 202 and the tap check's
residuals.

=================================================== ================= ================= =================
Item, each side (ns), release 2.0 / 2.1             slow              typical           fast
=================================================== ================= ================= =================
balance slack (raster-budget)                       +0.263 / +0.272   +0.452 / +0.463   +0.551 / +0.558
coarse step at the balance                          0.208 / 0.200     0.126 / 0.128     0.087 / 0.085
5% of the count                                     0.117 / 0.117     0.113 / 0.117     0.119 / 0.117
one count of drift                                  0.078 / 0.027     0.047 / 0.017     0.033 / 0.012
code against position, at most                      0.069 / 0.057     0.042 / 0.038     0.029 / 0.025
fit residual                                        0.002 / 0.025     0.002 / 0.019     0.000 / 0.020
left                                                -0.003 / +0.047   +0.248 / +0.272   +0.370 / +0.385
=================================================== ================= ================= =================

The window needs at least 0.010 ns left each side at every corner. Layout alone moves the slow corner by
that much: the same code, 13/0, gave +0.007, +0.002 and -0.003 ns on flow-25, flow-26 and flow-27, whose
sources differed only in the ties. The candidates were estimated item by item from the kit's Liberty and
flow-28's budget before the replica was built:

=================================== =============================================== ===================
Candidate                           Cells and area added                            Slow side left
=================================== =============================================== ===================
shortest delay cell as the replica  144 delay cells and 80 sample registers, about  +0.030 to +0.042
(built)                             7,600 um² with the count logic
middle delay cell as the replica    about 60 delay cells and 5 sample registers,    +0.020
                                    about 1,100 um²
fine stage of quarter steps         no kit cell is a quarter of a coarse step; a    +0.023
                                    buffer and a mux4 for the mux2 in each column
coarse steps made even              load matching at the group multiplexers;         not estimable
                                    uneven steps of 0.219 to 0.251 against 0.197
=================================== =============================================== ===================

The built line keeps the most room. Synthesis grew by 465 cells and 7,928 um² without buffers (flow-30's
refitted sources against flow-27).

Release 1.2's fine delay stage was an ECO on release 1.1's routed database, with its patches, its own
sign-off configuration and a frozen table against release 1.1; runs eco-01 and eco-02 record it, and
the releases record gives the commands that rebuild it from its commit. The general ECO stages stay in
the flow for a later change (``make eco-change``). eco-04 ran them end to end on flow-26's build with this
release's change: the routed netlist is equivalent to the RTL, and the router's longer clock trunks
cost 0.043 ns of setup on two node SRAM address endpoints.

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
pad pairs. The ring's VDD and VSS rails are 10 um wide and 5 um apart, the kit's least space beside a
TopMetal2 line wider than 5 um over a run of more than 50 um (its recommended rule TM2.bR), which
``check-topmetal2`` measures on the GDS and ``check-topmetal2-grid`` on the placed grid. Metal1 rails
are joined by via stacks. The SRAM supply pins (vertical Metal4) are reached by via stacks from
TopMetal2 stripes that cross each macro, so Metal5 stays free for signals over the macros. The core grid
is cut out over the sensor and its keep-out; ``sensor_vdda`` and ``sensor_vssa`` reach the sensor on
TopMetal1 straps that cross the ring's TopMetal2 north side without a via. Static IR drop must stay
within 3% of the slow corner's 1.08 V (32.4 mV) on every rail. Signals use Metal1 to Metal5.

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
40 um of a macro, of a placement blockage (the macro halos and the sensor keep-out) or of the twelve
rows of raster output columns and replica above the raster pads. It is also dropped when placed cells fill less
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
    The flow's ECO stages do not map a change onto the spare cells: they add the patch's gates as new
    cells of any kind that synthesis picks, which changes the base layers (eco-04). A metal-only fix
    needs the changed cones mapped to the spare kinds above and joined to the nearest free spares, a
    step that is not built.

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
