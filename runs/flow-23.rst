flow-23: node read registers with their three breaks fixed
==========================================================

flow-23 is ``make final`` at 4 threads on release 1.1's RTL with the flow of f26721a (the read word
registers fixed at their node SRAM pins, the half register nets kept from the repairs, the reset trees
by location and ``sg13g2_buf_2`` leaves on the scan enable and test mode trees, flow-22) and three
changes for the failures that flow-22 found at sign-off. ``signoff run --only slack,electrical,clocks``
judged the build. The flow took 3,405 s (place 205, cts 103, grt 975, route 965, eco 1,057), with no
overflow at global route.

A first build of f26721a's flow alone, at 4 threads, gave area-02's global route figures to the last
digit (``core_clk`` -0.018 ns, recovery +3.707 ns, 683,604 um² of cells), and flow-22's global route
database is area-02's. Both slew failures of flow-22 show there already, so each fix was judged
against that build at global route.

Causes and fixes
----------------

Replica clock slew. The falling-edge tree of ``out_clk`` clocks 81 registers, the 64 replica samples
and 17 raster half registers. Its leaves were groups of eight, halved across the longer side of their
box, and one group held replica samples and half registers 450 um south of them, a box of 1,082 um.
Its registers read 204.1 ps at the typical corner at global route (``replica_sample[5]``, 204.37 ps
at sign-off in flow-22). The clock tree stage now also splits a leaf group at its widest gap while its
box measures more than 300 um (width and height together), in every tree that the stage builds: the
falling-edge and gated trees, the leaves of registers that the builder left on branch nets, which
were grouped in order of x, and the read word's skew leaves. Trunk levels are added until the top one
has at most eight buffers, and a netlist without falling-edge registers passes, as release 2.0's will,
whose replica samples are clocked on rising edges by the builder's tree. The falling-edge tree has 20
leaves (11 before) and the gated trees 593 buffers (459), and the two trees take 3,400 um² more.

FIFO input slew. The global route stage gives an SRAM input a buffer of its own beside the pin when
its net reaches more than 150 um from the pin, measured in a straight line. The upper output FIFO
macros face their pins south into the inner channel, and the clock tree stage's hold repair put a
delay cell just north of word 2's macro, 146 um from ``A_DIN[26]`` in a straight line and about 340 um
round the macro's east end. The pin read 0.534 ns at the slow corner at global route and 0.629 ns
at sign-off in flow-22 (0.595 ns allowed). The distance is now taken as the route runs, round the
nearer end of the macro for a cell behind it, for the SRAM outputs as well. The pin gets its buffer
(``sram_input_buffer_388``), and the worst SRAM data input reads 0.374 ns at global route.

Sensor hold. Each of the 13 sensor outputs drives one ``sg13g2_dlygate4sd3_1``, fixed before global
placement in the free site nearest to where the pin's corridor leaves the keep-out (at most 3.7 um
from that point, about 45 um from the pin), and kept from the repairs with the net from the pin. The
placement stage stops when a cell has left its site or its pin net (seen to fail with
``sensor_hold_done`` moved by one site on the placed database). At global route the readings' worst
hold at the fast corner is +0.289 ns, against +0.100 ns on flow-22's layout.

Result
------

Electrical passes 19 of 19 items and clocks 22 of 22. The worst clock pin slew at the typical corner
is 70.1 ps::

    PASS  electrical   19 of 19 items passed, 155 s
    FAIL  slack        35 of 36 items passed, 155 s
          fail setup/func/slow_1p08V_125C: -0.035079 ns (at least 0), u_core.u_tree_walker.node_level[1]$_DFFE_PN0P_/Q to u_core.u_node_memory.u_bank1_hi.u_macro/A_ADDR[8]; 1 of 12789 endpoints miss, by 0.03508 ns in all
    PASS  clocks       22 of 22 items passed, 220 s

``make sensor-arcs`` passes in both modes at both corners, worst hold +0.202 ns (``result[10]`` at the
fast corner). Each sensor output pin's net has about 4 fF of wire at the slow corner.

Slack misses on one endpoint, the walker's second cycle from the node level into the address of the
upper east node SRAM. The flow's own final report reads the same path at +0.145 ns, and the sign-off
extraction 0.29 ns later in arrival. A third of its 8.6 ns lies in a ``sg13g2_nor2_1`` that drives eight
loads (0.99 ns) and in 2.0 ns of buffered wire to the upper east macro. flow-22 met it at +0.121 ns. The
placement differs throughout, since the delay cells are fixed before global placement, and this path
has moved with every placement (+0.023 to +0.233 ns in four layouts, node-01). A trial that
raised the ECO stage's setup margin from 0.15 to 0.3 ns crashed in the setup repair (signal 11 in its
unbuffering move) and was dropped.

The worst setup paths of each mode at the slow corner (``make path-excerpts``):

====== ======== =====================================================================================
Mode   Slack    Path
====== ======== =====================================================================================
func   -0.035   ``u_tree_walker.node_level[1]`` to ``u_bank1_hi`` ``A_ADDR[8]``, ``core_clk``
scan   +1.584   output FIFO word 1 ``B_DOUT[31]`` to ``u_output_link.next_record[63]``, 8 ns bound
====== ======== =====================================================================================

================================================ ============ ============ ============
Figure                                           flow-21      flow-22      flow-23
================================================ ============ ============ ============
worst ``core_clk`` setup, slow corner (ns)       +0.003       +0.025       -0.035
node SRAM read into the read word (ns)           +0.003       +0.087       +0.094
walker into a node SRAM's address (ns)           +0.114       +0.121       -0.035
worst setup, scan mode, slow corner (ns)         +1.559       n/a          +1.584
worst hold, fast corner (ns)                     +0.047       +0.005       +0.055
worst recovery of the core reset (ns)            +1.671       +3.878       +4.047
replica sample clock slew, typical (ps)          met          204.37       70.1 or less
``u_word2`` ``A_DIN[26]`` slew, slow (ns)        met          0.629        met
cell area, final (um²)                           691,932      683,882      686,585
utilization, final                               53.7%        53.5%        53.5%
electrical, clocks                               pass         fail         pass
``make sensor-arcs``, worst hold (ns)            +0.025       -0.017       +0.202
================================================ ============ ============ ============

The slack figures are ``make node-paths`` and ``make path-excerpts`` on each run's sign-off
extraction. The read word's worst path is ``read_word[61]`` from the lower east macro. The worst hold
is the deferred SRAM's address at the fast corner. The area is ``make area-report``.

Not checked
-----------

The run left out DRC, LVS, equivalence, the figures record and the other checks of the sign-off
command, and the own checks other than the sensor arcs. The raster window (``make check-taps``,
``make check-raster-window``) was not run, though the raster half registers' falling-edge leaves
changed. The build is neither a clean checkout nor at the 8 threads of the release runs.
