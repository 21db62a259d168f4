node-01: node SRAM read into the update hazard
==============================================

The update hazard's read word (``u_update_hazard.read_word``, 64 registers) takes the node SRAMs' read
data through the bank multiplexer and the half select, so each bit has one source pin on each of the
four node macros. Its setup margin at the slow corner moved with every new placement: +0.023 ns in
flow-16, -0.115 in flow-17, -0.047 in flow-18, -0.010 in flow-19 and +0.003 after the ECO of flow-20.
Buffers did not remove the cause. The placer kept all 64 registers in one cluster in the middle of the
node channel (x 1,689 to 2,024 um in flow-20), while the pins of one bit lie up to 1,436 um apart: the
lower macros' pins share an x, and the upper east macro is offset by 612 um from the lower east one to
open the node channel to the south. Bit 61's register sat 1,077 um from its pin on the upper east macro.

In flow-20's own final report the path is the SRAM's clock to data (6.853 ns) and 1.693 ns of
multiplexer and wire, of which 0.76 ns in two weak gates (``sg13g2_nand2b_1`` and ``_2``) driving long
wires::

    6.853    8.754 ^ u_core.u_node_memory.u_bank1_hi.u_macro/A_DOUT[61]
    0.154    8.908 ^ sram_output_buffer_213/X (sg13g2_buf_4)
    0.194    9.102 ^ wire14206/X (sg13g2_buf_4)
    0.332    9.434 ^ _24646_/Y (sg13g2_nand2b_1)
    0.430    9.864 v _24647_/Y (sg13g2_nand2b_2)
    0.308   10.172 v place9291/X (sg13g2_buf_4)
    0.209   10.381 v _29109_/X (sg13g2_a21o_1)
    0.065   10.446 ^ _29110_/Y (sg13g2_o21ai_1)
    0.088   slack (MET)

Fix
---

The placement stage (``flow/place.tcl``, "node read registers") finds each read word register and the
``A_DOUT`` pin of its bit on the four node macros by query, and fixes the register in the node channel
at the middle of the pins' x range, in the ten rows nearest the channel's middle, left to right with
six sites between registers. No register moves more than 0.5 um from its point. The longest wire from
a pin to its register is then half the pins' spread (718 um for the east bits) and no longer depends on
where the rest of the core is placed.

A first try (node-01a) also fixed the walker's node word registers (``node_low`` at the lower pins,
``node_high`` between the upper ones). That lengthened the walker's second cycle, from the node word
through the correction and link select to the address pins of all four macros, so those registers stay
with the placer.

While this ran, the global route repair stopped on a raster half register's net (RSZ-3006, the DDR
mux is fixed and kept); the columns leave that net alone now, with the half register's other loads
behind a buffer, and flow-19's layout never hit it only by chance.

Judged at global route
----------------------

All runs from flow-19's power grid database, 8 threads, slow corner at the global route stage's own
estimate, hold the worst of both corners. flow-19 is the columns layout without the fix.

=============================================== ============ ============ ============
Figure                                          flow-19      node-01a     node-01b
=============================================== ============ ============ ============
fixed registers                                 none         192          64
core_clk at placement (ns, ideal clocks)        -0.830       -0.983       -0.903
core_clk at global route (ns)                   -0.093       -0.061       0.000
worst read word setup at global route (ns)      +0.009       > -0.001     0.000
walker node level to ``A_ADDR`` (ns)            -0.093       -0.061       > +0.006
hold at global route (ns)                       +0.072       +0.079       +0.057
overflow                                        0            0            0
=============================================== ============ ============ ============

A ">" figure is bounded by the stage's report, which lists the three worst paths of a group. In
node-01a the read word's own outgoing path, through the correction to the node write data, came next
at -0.014 ns. Builds: flow-19 ``build/wre_chip_m``, node-01a ``build/wre_chip_p``, node-01b
``build/wre_chip_r``.
node-01b went onto main with the trees of area-02 (merge f26721a), see Outcome below.

On the sign-off extraction
--------------------------

``make node-paths`` reports the worst ``core_clk`` setup path and the worst paths into the read word
and into a node SRAM's address at the slow corner, on the sign-off command's extraction and with the
Liberty files that the command read (it reproduces signoff-06's +0.023 and +0.038 ns). node-01b and
flow-22 differ elsewhere: flow-22 carries the reset and enable trees of area-02 as well, and its
placement differs throughout.

============================================ ========== ========== ========== ==========
Slack at the slow corner (ns)                flow-16    flow-21    node-01b   flow-22
============================================ ========== ========== ========== ==========
node SRAM read into the read word            +0.038     +0.003     +0.052     +0.087
walker into a node SRAM's address            +0.023     +0.114     +0.233     +0.121
worst ``core_clk`` path                      +0.023     +0.003     +0.052     +0.025
read word registers fixed at their pins      no         no         yes        yes
============================================ ========== ========== ========== ==========

flow-16 is signoff-06's layout and flow-21 the output columns alone (signoff-08). With the read word
registers at the middle of their pins the read path keeps +0.052 and +0.087 ns in two layouts, where
the five layouts before ranged from -0.115 to +0.038 ns. flow-22's worst ``core_clk`` path is now the
walker's context write into the upper east node macro (+0.025 ns), which the fix does not touch.

node-01b's sign-off slack check (``signoff run --only slack``, 34 of 36 items) found a hold miss of
0.009 ns at the fast corner from the sensor's ``result[0]`` to ``temp_reading[0]``, in both modes.
flow-22 meets it by 0.005 ns (``supply_reading[5]``). The sensor is clocked from the macros' early
branch, 0.41 ns before the readings' registers, and its fast view gives its outputs no delay, so the
hold rests on 0.3 ns of wire and buffers. The flow repairs hold at the fast corner last at global
route, on estimated wires, and its ECO stage times the slow corner alone, so a hold path that the
routed wires make shorter is first seen at sign-off. A session of the flow with both corners loaded
reads -0.030 ns on that path of node-01b's routed layout with the sign-off extraction, so the flow's
own timing would see it once routed. This is a weakness of the flow, listed in the open items; one
delay cell at each sensor output is on trial in sensor-01.

Outcome
-------

flow-22, the clean-checkout ``make signoff`` of f26721a (node-01b with area-02's trees), met every
slack item of the sign-off command, but its new placement broke two items that flow-21 meets: the
slew at one output FIFO macro input (``u_word2`` ``A_DIN[26]``, 0.629 ns against 0.595 ns at the slow
corner) and the clock slew at two replica sample registers (204 ps against 150 ps at the typical
corner). A fresh clean-checkout run could not follow in the same working day, so main went back to the
flow files of 1145456 (flow-21), and the change stays in main's history for the next release.

fine-01, which builds the fine delay stage on top of f26721a, missed the read word by 0.059 ns at the
slow corner (``read_word[29]`` from the lower west macro). Fixing the registers at the middle of their
pins bounds the wire at 718 um but leaves the path with 6.9 ns of SRAM clock to data and about 1.5 ns
of multiplexer and wire in an 8.68 ns period, so its margin stays within 0.09 ns of zero in
all three layouts that fix the registers. The next step at its cause is a register stage at the macro outputs, which changes
the update pipeline (chip specification, Update path) and needs a review of its own.
