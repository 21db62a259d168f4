Interface specification
=======================

Rustenburg-WRE walks an ARINC 661 widget tree of up to 1,024 nodes once per display frame and emits one
128-bit primitive record for each panel, glyph, line segment, bar or needle that the tree draws. The host
writes the tree, the dynamic parameters and the strings through a byte-wide update port. A control port
(SPI) sets the layer table and the link credits and reads status. Records leave on a 16-bit double-data-rate
link to the raster chip. This document specifies everything that is visible at the ports and registers.
Timing figures are at the pins of the chip.

Clocks and resets
-----------------

============== ========= ===================== ===============================================
Clock          Frequency Source                Logic
============== ========= ===================== ===============================================
``core_clk``   115.2 MHz pad, free running     all six units, registers, sensor, SRAMs
``out_clk``    50 MHz    pad, free running     output FIFO read side, link, credit counter
``raster_clk`` 50 MHz    copy of ``out_clk``   forwarded to the raster chip
``host_clk``   50 MHz    host, forwarded,      update byte capture
                         must run continuously
                         while ``rst_n`` is
                         high
``spi_sclk``   <= 20 MHz SPI master            SPI shift register, only while ``spi_cs_n`` is low
============== ========= ===================== ===============================================

The four source clocks are mutually asynchronous. In test mode (``test_mode`` = 1) every source clock
is driven from its pad at 25 MHz for scan shift, and the reset synchronizers are bypassed.

``rst_n`` is asynchronous and clears every register of the chip. It must stay low for at least 200 ns
while ``core_clk``, ``out_clk`` and ``host_clk`` run. The core, output and host domains enter reset two
or three edges of their own clock after ``rst_n`` falls and leave it two or three edges after it rises,
so an SRAM write that ``rst_n`` meets is carried out whole or not at all and no other word changes. The
link's output registers are cleared as ``rst_n`` falls, so ``raster_valid`` and ``raster_data`` go to 0
at once. The SPI domain enters reset as ``rst_n`` falls, needs no clock to leave it, and leaves it once
``spi_cs_n`` is high after ``rst_n`` rises. The contents of the SRAMs are not cleared by any reset and
are random after power-up.

Domain resets
~~~~~~~~~~~~~

Register ``RESET_REQ`` requests a reset of the core, output or host domain alone. A domain reset is a
sequence that a controller in the core domain runs. The controller itself, the configuration registers,
both ends of every toggle crossing (SPI request and reply, credit load) and the credit counter with its
``raster_credit`` synchronizer are cleared only by ``rst_n``.

============ =====================================================================================
Reset        Sequence and effect
============ =====================================================================================
host         ``host_busy`` rises. The controller waits until the receiver is between updates, or for
             1,024 core cycles, after which the partial update is discarded whole and the bytes that the
             host sends to complete it are dropped. It then waits until the host-to-core FIFO is empty,
             so every complete update is kept. The host domain and both pointers of the host-to-core FIFO
             are held in reset for 16 core cycles and released, the core side first. ``host_busy`` falls
             when the receiver can accept byte 0 again.
core         ``host_busy`` rises and the controller waits for the update boundary as for the host
             reset. The output link finishes the record in progress and stops. The core domain, the
             host-to-core FIFO (both pointers) and the output FIFO (both pointers) are held in reset
             for 16 core cycles and released in reverse order. Status, counters, the walker, the
             deferred queue and every record not yet sent are cleared. Configuration registers
             (``CONTROL``, ``LAYER_ENABLE``, ``LAYER_ROOT*``, ``ALARM_LIMITS``, ``SENSOR_PERIOD``,
             ``DELAY_CTRL`` override) keep their values. Each complete update that the receiver
             has taken is applied whole or discarded whole. ``SENSOR_TEMP`` and ``SENSOR_SUPPLY``
             are cleared, so ``alarm`` is 0 until the next reading. ``INJECT`` and ``CREDIT_INIT``
             read 0 afterwards, and an armed injection is dropped. A frame cut on the link is closed
             by the link's own FRAME_END before the next frame's records (Records).
output       The link finishes the record in progress, so ``raster_valid`` never falls inside a
             record. The output domain and both pointers of the output FIFO are held in reset for 16
             core cycles; records in the FIFO are discarded and the packer waits. After release the
             delay calibration runs before the next record is sent. Credits are kept. A frame cut on
             the link is closed by the link's own FRAME_END before any other record (Records).
============ =====================================================================================

While a domain is in reset, no port in front of it accepts a transfer: ``host_busy`` is high during a
host or core reset, ``raster_valid`` stays low during an output or core reset, and an SPI access made
during a core reset is held and carried out when the reset ends (a read made then returns the
register's value after the reset). A new ``RESET_REQ`` write while a sequence runs is ignored. A domain
reset completes within 1,200 core cycles (about 10.4 us).

Host update port
----------------

======================== === ===========================================================================
Port                     Dir Function
======================== === ===========================================================================
``host_clk``             in  forwarded host clock, 50 MHz
``host_data[7:0]``       in  update byte, changes 2 ns to 9 ns after the rising edge of ``host_clk``
``host_strobe``          in  byte valid, same timing as ``host_data``
``host_busy``            out no new update, changes 0 ns to 9 ns after the rising edge of ``host_clk``
======================== === ===========================================================================

A byte is taken at a rising edge of ``host_clk`` at which ``host_strobe`` is 1. An update is six bytes.
Byte 0 is taken only at an edge at which ``host_busy`` is 0 (the value that the host samples at that
same edge). A byte 0 presented while ``host_busy`` is 1 is not taken, and the host presents it again.
Bytes 1 to 5 are always taken once byte 0 was, whatever ``host_busy`` shows, so the host completes
every update that it has started. The host may pause between bytes with ``host_strobe`` low. The byte
framing is cleared only by ``rst_n`` and runs on while a host or core reset holds the receiver. An update
in progress at ``rst_n`` is discarded, and the host sends it again from byte 0 once ``host_busy`` falls.

==== =========================================================
Byte Contents
==== =========================================================
0    ``op[2:0]`` in bits 7:5, ``layer[2:0]`` in 4:2, ``index[9:8]`` in 1:0
1    ``index[7:0]``
2..5 ``data[31:24]``, ``data[23:16]``, ``data[15:8]``, ``data[7:0]``
==== =========================================================

=== ================ ==========================================================================
op  Name             Action
=== ================ ==========================================================================
0   PARAM            dynamic parameter ``index`` = ``data``
1   STRING           string word ``index[8:0]`` = ``data`` (``index[9]`` is ignored)
2   NODE_LO_A        low half of node ``index``, bits 31:0 = ``data`` (read-modify-write)
3   NODE_LO_B        low half, bits 56:32 = ``data[24:0]`` (read-modify-write)
4   NODE_HI_A        high half, bits 31:0 = ``data`` (read-modify-write)
5   NODE_HI_B        high half, bits 56:32 = ``data[24:0]`` (read-modify-write)
6   NODE_INIT_LO     low half = ``{25'b0, data}`` with fresh check bits, nothing read
7   NODE_INIT_HI     high half = ``{25'b0, data}`` with fresh check bits, nothing read
=== ================ ==========================================================================

A read-modify-write corrects a single error in the half before merging, writes fresh check bits and
counts the correction in ``ECC_CORRECTED``. A read-modify-write into a half with an uncorrectable
error is refused: nothing is written, ``RMW_REFUSED_COUNT`` counts it and ``STATUS.RMW_REFUSED`` is set.
``NODE_INIT_LO`` and ``NODE_INIT_HI`` therefore load a node after power-up, when the SRAM holds random
words, and rewrite a node that an upset has made uncorrectable.

``host_busy`` is 1 while ``rst_n`` or a host or core reset holds the receiver, while the host-to-core
FIFO could not take one more complete update, and while the deferred queue holds 248 or more updates.

Ordering rules
~~~~~~~~~~~~~~

Each update names the layer of the widget that it changes. Within a frame each layer is *pending*
(not yet walked), *walking* or *drawn*. An update is applied at once when its layer is pending and no
earlier update of that layer is deferred. Otherwise it is appended to the deferred queue (256 entries).
Updates that name one layer are therefore applied in arrival order, and so are updates to one widget.
Updates to different layers may be applied in an order other than their arrival order.

A frame starts at a rising edge of ``frame_sync`` when ``CONTROL.FRAME_ENABLE`` is 1 and the previous
frame has ended. The deferred queue drains in order first; during the drain every layer still counts as
drawn, so updates that arrive are appended behind. When the queue is empty every layer becomes pending
and the walk begins with layer 0. Before the walker reads the root of a layer it requests that layer;
the layer becomes *walking* once no write to it is in flight, and the walker then proceeds. A layer that
the walker leaves becomes drawn. When the walker is granted a layer, every layer below it counts as drawn,
whether it was walked or skipped, and when the walk finishes every layer counts as drawn. A frame ends
when the walk has finished and the widget queue, the fetch, the generators and the packer are empty, with
the FRAME_END record written. A drawn layer therefore stays drawn until the frame ends, because its
parameters and strings are read after the walker has left it. Between frames every layer is pending, so
an update is applied at once unless earlier updates of its layer are still deferred.

A ``frame_sync`` rising edge before the frame has ended, or during the drain, is held as one pending
frame start. A further one while a start is pending is dropped and counted in ``OVERRUN_COUNT``, and
``STATUS.FRAME_OVERRUN`` is set. ``FRAME_ENABLE`` is sampled at the ``frame_sync`` edge, so a start held
then runs even if ``FRAME_ENABLE`` is cleared before the frame ends.

A parameter, string or node write and a read of the same word by the walker or the fetch can meet only
when the update names a layer other than the widget's own. The order is then free: the read returns the
old or the new word.

Latency: an update that is applied at once is written to the parameter or string memory within 12 core
cycles of the rising edge of ``host_clk`` that takes its byte 5, when the host-to-core FIFO and the apply
pipeline are otherwise empty. A node read-modify-write takes up to four more cycles.

Widget tree
-----------

Node records
~~~~~~~~~~~~

The node memory holds 1,024 records of two halves. Each half holds 57 data bits protected by a
SEC-DED (64,57) code. The low half holds everything that the walker needs to choose the next node.

============ ================= ============================================================
Half, bits   Field             Meaning
============ ================= ============================================================
low 9:0      ``first_child``   index of the first child
low 19:10    ``next_sibling``  index of the next sibling
low 20       ``has_child``     ``first_child`` is valid
low 21       ``has_sibling``   ``next_sibling`` is valid
low 22       ``visible``       0 hides the node and its subtree
low 25:23    ``type``          0 group, 1 panel, 2 label, 3 polyline, 4 bar, 5 dial, 6 and 7 as group
low 37:26    ``dx``            x offset from the parent's origin, signed
low 49:38    ``dy``            y offset from the parent's origin, signed
low 56:50    reserved          stored, not used
high 11:0    ``width``         clip width in pixels, unsigned
high 23:12   ``height``        clip height in pixels, unsigned
high 33:24   ``param_index``   dynamic parameter word of the widget
high 42:34   ``string_base``   first string word of the widget
high 50:43   ``color``         colour index
high 56:51   reserved          stored, not used
============ ================= ============================================================

The codeword of a half has 64 bits. Bit *i* (1 to 63) is Hamming position *i*. Positions 1, 2, 4, 8, 16
and 32 hold check bits, each the even parity of all positions whose index has that bit set. The other 57
positions hold data bits 0 to 56 in ascending order. Bit 0 is the even parity of bits 1 to 63, so the
codeword has even parity. On a read, a non-zero syndrome with odd overall parity is a single error at
that position and is corrected; a zero syndrome with odd overall parity is a single error in bit 0; a
non-zero syndrome with even overall parity is uncorrectable.

Walk
~~~~

Coordinates are 12-bit two's complement pixels, x to the right and y downwards; sums wrap modulo 4,096.
The screen is 1,024 by 768 pixels. For each enabled layer in order 0 to 7 (``LAYER_ENABLE``), the walk
starts at ``LAYER_ROOT`` of that layer at depth 0 with the origin (0, 0) and the scissor rectangle
(0, 0) to (1023, 767). A node at depth *d* is visited, then its children (depth *d* + 1, from
``first_child`` along the ``next_sibling`` chain, depth first), then its next sibling. The roots of a
layer form a sibling chain too. ``LAYER_ENABLE`` and ``LAYER_ROOT*`` are sampled when the walk begins.

At each visited node, the origin is the parent's origin plus (``dx``, ``dy``). The node's clip is
x from origin.x to origin.x + ``width`` - 1 and y from origin.y to origin.y + ``height`` - 1, computed
without wrap, and the scissor is the intersection of the clip with the parent's scissor. The scissor
always lies on the screen. A node is *culled* when ``visible`` is 0, ``width`` or ``height`` is 0, or the
intersection is empty. A culled node draws nothing and its subtree is skipped; the walk goes on with its
next sibling. A node that is not culled draws the primitives of its type and passes its origin and
scissor to its children.

The walker holds one context per nesting level, ``STACK_DEPTH`` levels in all (24 in this release; the
architecture allows 12 to 24, and the value is fixed at RTL freeze). Nodes down to depth
``STACK_DEPTH`` are drawn. The children of a node
at depth ``STACK_DEPTH`` that is not culled are skipped, and ``STATUS.STACK_FULL`` is set.

A walk visits at most 1,024 nodes in a frame, counting culled nodes. When a further node would need a
visit after the 1,024th (another node of the layer, or another enabled layer), the walk ends, the remaining
nodes and layers are skipped and ``STATUS.WALK_LIMIT`` is set, so a cycle in the links cannot stop a frame.
A tree of exactly 1,024 nodes is walked whole without ``WALK_LIMIT``.

Errors in node records:

* A single error in either half is corrected for the walk and counted in ``ECC_CORRECTED``. The memory is
  not rewritten.
* An uncorrectable low half: the node draws nothing, its links are not used, and the walk goes on where
  it would have gone after the last sibling of that node's chain (the parent's next sibling, or further up,
  or the end of the layer). ``STATUS.UNCORRECTABLE_LOW`` is set and ``ECC_UNCORRECTABLE`` counts it.
* An uncorrectable high half: the node is treated as culled, so it and its subtree draw nothing and the
  walk goes on with its next sibling. ``STATUS.UNCORRECTABLE_HIGH`` is set and ``ECC_UNCORRECTABLE``
  counts it.

Both halves of every visited node are checked and counted, whatever the other half holds.

Every visit counts towards the 1,024-visit limit and ``WALK_VISITS``.

The walker visits one node every two core cycles. A node that has a child costs one more visit time when
it is culled by zero width or height, an empty intersection or an uncorrectable high half, or when a full
stack skips its children, because the walker has then already read its first child. A hidden node costs
none. ``WALK_CYCLES`` counts the core cycles in which the walker is visiting nodes: two for each visit
and two for each dropped child read. It leaves out cycles spent waiting for a layer grant or for room in
the widget queue. A tree of groups that are not culled therefore gives exactly 2 core cycles per visit.

Primitive generation
~~~~~~~~~~~~~~~~~~~~

Each drawn node of a type other than group becomes one widget in an eight-entry queue. The fetch reads
the node's dynamic parameter word P (``param_index``) and the string words it needs, and the generator
emits the node's records in the order given below. (ox, oy) is the node's origin, w and h its width and
height, all sums 12-bit with wrap.

========= ===================================================================================================
Type      Records
========= ===================================================================================================
panel     one PANEL: (ox, oy) to (ox + w - 1, oy + h - 1)
label     n = P[23:16] GLYPHs, i = 0 to n - 1, with a = P[7:0] and g = P[15:8]: (ox + i*a, oy) to
          (ox + i*a + a - 1, oy + g - 1); the glyph code is byte i mod 4 of string word ``string_base`` + i/4
          (bits 7:0 are byte 0; the word address wraps at 512)
polyline  n = P[7:0] points; point k is string word ``string_base`` + k with x in bits 11:0 and y in 23:12,
          both signed; n - 1 LINEs, k = 0 to n - 2: (ox + x_k, oy + y_k) to (ox + x_k+1, oy + y_k+1), with
          attribute P[15:8] (line width); none when n < 2
bar       L = min(P[11:0], w); one BAR (ox, oy) to (ox + L - 1, oy + h - 1), none when L = 0
dial      one NEEDLE from the centre (cx, cy) = (ox + w/2, oy + h/2) to (cx + (len*C) >>> 11,
          cy + (len*S) >>> 11), with len = P[20:10] (unsigned), angle a = P[9:0] in 1/1024 turn,
          S = SIN(a), C = SIN(a + 256), attribute P[31:24]; w/2 and h/2 round down
========= ===================================================================================================

SIN(a) = round(2047 * sin(2*pi*a/1024)) as a 12-bit signed value. The products are 12 by 12 bits signed
(len as a positive 12-bit value), and >>> 11 is an arithmetic shift, rounding towards minus infinity.

Records
~~~~~~~

============ ============= ====================================================================
Bits         Field         Meaning
============ ============= ====================================================================
127:124      ``kind``      1 PANEL, 2 GLYPH, 3 LINE, 4 BAR, 5 NEEDLE, 15 FRAME_END
123:121      ``layer``     layer of the widget
120:111      ``widget``    node index
110:103      ``color``     node colour
102:95       ``attr``      glyph code (GLYPH), width (LINE, NEEDLE), 0 otherwise
94:83        ``x0``        first point or corner, signed
82:71        ``y0``
70:59        ``x1``        second point or corner, signed
58:47        ``y1``
46:37        ``sx0``       scissor rectangle of the widget, unsigned, inclusive
36:27        ``sy0``
26:17        ``sx1``
16:7         ``sy1``
6:0          reserved      0
============ ============= ====================================================================

Records leave in walk order: layer by layer, nodes in visiting order, and each node's records in the order
of the table above. The last record of a frame is FRAME_END, in which bits 123:0 are 0 except
bits 79:64 (the low 16 bits of ``FRAME_COUNT``), 47:32 (records of the frame before FRAME_END, saturating
at 65,535) and 8:0 (bits 8:0 of ``STATUS`` at the end of the walk). Records of one frame are never mixed
with another's.

An output or core reset discards the records still in the output FIFO. When the link has sent some
records of a frame but not its FRAME_END, it closes that frame after the release with a FRAME_END of its
own, ahead of any record from the FIFO. This closing record waits for the delay calibration and takes a
credit like any other. Its bits 79:64 and 8:0 are 0, and bits 47:32 hold the number of the frame's
records that the link sent, saturating at 65,535. Frame number 0 marks it. A FRAME_END written at the end
of a walk also carries 0, in every 65,536th frame after ``rst_n`` or a core reset. After an output reset
alone the packer goes on with the frame, so its remaining records and its own FRAME_END may follow the
closing record. A reset that comes before the first record of a frame or after its FRAME_END has started
sends no closing record, and neither does ``rst_n``.

Raster link
-----------

======================== === ==================================================================
Port                     Dir Function
======================== === ==================================================================
``raster_clk``           out forwarded ``out_clk``, 50 MHz
``raster_data[15:0]``    out record transfer, both edges
``raster_valid``         out high for the eight transfers of each record
``raster_credit``        in  toggles once for each credit returned, asynchronous
======================== === ==================================================================

A record is sent as eight transfers of 16 bits, transfer *t* carrying record bits 127 - 16*t down to
112 - 16*t. Transfers 0, 2, 4 and 6 start at rising edges of ``raster_clk`` and 1, 3, 5 and 7 at falling
edges, so a record takes four ``raster_clk`` periods (80 ns). ``raster_data`` and ``raster_valid``
change 1.0 ns to 4.5 ns after the ``raster_clk`` edge at the pads. ``raster_valid`` rises with transfer
0 and falls after transfer 7 unless the next record follows at once; records follow back to back with no
idle transfer, so the link sustains 12.5 million records per second. Outside records ``raster_data`` is 0.

Credits: the link starts a record only while its credit count is above 0, and counts it down by one at
the start. Each change of ``raster_credit`` adds one credit. ``raster_credit`` must stay stable for at
least 60 ns between changes. After ``rst_n`` the count is 0. A write to ``CREDIT_INIT`` sets the count
to the value written within 200 ns of the write reaching the register, so at most 1.2 us after the 40th
``spi_sclk`` edge; it must be made only while no record is outstanding at the raster
chip, normally once after ``rst_n``. The count saturates at 255.

Delay calibration
~~~~~~~~~~~~~~~~~

The pads alone cannot keep the data change inside 1.0 ns to 4.5 ns at every corner, so the data and
``raster_valid`` pass through a delay line, and a replica line measures the cell delay. The line has a
coarse stage of 32 taps, tap *t* passing 2\ *t* buffers, and behind it a fine stage that passes one
buffer or none, half a coarse step. The code is the pair (coarse tap 0 to 31, fine tap 0 or 1), and code
(0, 0) passes neither, so code (*t*, *f*) passes 2\ *t* + *f* buffers.

The replica is a chain of 240 ``sg13g2_dlygate4sd1_1``, the kit's shortest delay cell. Tap *i* is the
output of cell *i*, so it rises once the edge has passed *i* + 1 cells. A measurement launches an edge
into the replica at a rising edge of ``out_clk`` and samples taps 64 to 239 at the next rising edge (one
period, 20 ns). Taps 0 to 63 are not sampled. The count *c* is the number of cells that the edge has
passed, taken as the index of the first sampled tap that is still low, and a high tap beyond that one
changes nothing. The count is 64 when tap 64 is still low, however few cells the edge has passed, and
240 when tap 239 is high, so *c* runs from 64 to 240.

From the count the calibration computes a position p = S*c - B in 1/256 of a coarse step, where the slope
S (0 to 255) and the offset B (-8,192 to 8,191) are constants of the release, held in tie cells and
fitted to its layout. The position is rounded to the nearest half step, h = (p + 64) >> 7, and the code
is

- coarse tap h >> 1 and fine tap h mod 2, for 0 <= p < 8,128;
- (0, 0) for a negative p;
- (31, 1) for p of 8,128 or more.

Release 2.1 holds S = 35 and B = -37, fitted to the routed layout (chip specification, Output path).
With them p runs from 2,277 at count 64 to 8,437 at count 240. It reaches 8,128 from count 232 on,
while no count gives a negative p, because 64 S - B is positive, so code (0, 0) is sent only by
override. Release 2.0 had a replica of 96
``sg13g2_dlygate4sd3_1``, sampled at every tap, with a count of 0 to 95.

A measurement runs after every release of the output domain from reset and then every 1,024 ``out_clk``
cycles. The first record waits for the first count, which is taken two ``out_clk`` cycles after the
launch. A new code takes effect only at an ``out_clk`` edge at which no record is on the line in that
cycle or the next, so a record is always sent with one code. With ``DELAY_CTRL.OVERRIDE`` set, the
override code is used instead of the calibrated one, under the same rule. An override that changes is
taken once it has been steady for one ``out_clk`` cycle after its synchronizer.

``DELAY_CTRL`` shows the code in use and the last count, refreshed every fourth ``out_clk`` cycle and
passed to the core clock through a synchronizer, so a read may lag the code in use by a few
``out_clk`` cycles:

======= ====== ==========================================
Bits    Access Field
======= ====== ==========================================
[4:0]   RO     coarse tap in use
[5]     RO     fine tap in use
[12:8]  RW     override coarse tap
[13]    RW     override fine tap
[15]    RW     OVERRIDE, use the override code
[23:16] RO     last replica count, 64 to 240
======= ====== ==========================================

Bits [31:24] read 0. The count reads 0 from ``rst_n`` until the first measurement has been reported.
After a reset of the output domain alone it reads either 0 or the previous count until the first
measurement after the release has been reported. Release 2.0 held a 7-bit count in bits [22:16].

SPI control port
----------------

============== === ==============================================================
Port           Dir Function
============== === ==============================================================
``spi_sclk``   in  serial clock, at most 20 MHz, mode 0 (idle low)
``spi_cs_n``   in  transaction frame, active low
``spi_mosi``   in  command and write data, sampled on rising edges
``spi_miso``   out read data, launched on rising edges
============== === ==============================================================

A transaction starts when ``spi_cs_n`` falls. ``spi_mosi`` is sampled at each rising edge of
``spi_sclk`` and may change 0 to 40% of the period after it. Byte 0 is ``{rw, address[6:0]}``, most
significant bit first, with rw = 1 for a read.

* Write: four data bytes follow, most significant bit first. The write is taken at the 40th rising edge
  and reaches the register within 1 us. ``spi_cs_n`` may rise half a period after the last bit; further
  bits of the same transaction are ignored.
* Read: byte 1 is a turnaround byte whose bits are ignored. Read data bit 31 - *j* is launched on
  ``spi_miso`` at rising edge 16 + *j* (*j* = 0 to 31), changing 0 to 40% of the period after that edge,
  and the master samples it at the next rising edge. The register is read between edges 8 and 16.
  ``spi_miso`` is 0 at every other time.

``spi_cs_n`` high clears the bit counter and the shift register; a transaction cut short before its 40th
edge (write) or its 8th edge (read) has no effect. ``spi_cs_n`` must stay high for at least 50 ns between
transactions. The rest of a transaction that ``rst_n`` cut short has no effect even if the master
completes it. The first transaction after ``rst_n`` may start once ``spi_cs_n`` has been high for 50 ns
with ``rst_n`` high. Unmapped addresses read 0 and ignore writes, and so do writes to read-only fields.

Registers
---------

All registers are 32 bits. Unlisted bits read 0. Reset values apply after ``rst_n``.

======= ====================== ===== ============ ==========================================================
Address Name                   Type  Reset        Contents
======= ====================== ===== ============ ==========================================================
0x00    ``ID``                 RO    0x5752_4501  identification
0x01    ``CONTROL``            RW    0x0000_0002  [0] FRAME_ENABLE, [1] ALARM_ENABLE
0x02    ``STATUS``             RW1C  0            sticky: [0] WALK_LIMIT, [1] STACK_FULL, [2] UNCORRECTABLE_LOW,
                                                  [3] UNCORRECTABLE_HIGH, [4] RMW_REFUSED, [5] FRAME_OVERRUN,
                                                  [6] QUEUE_FULL, [7] ALARM_TEMP, [8] ALARM_SUPPLY; read only:
                                                  [16] FRAME_ACTIVE, [17] DRAINING
0x03    ``LAYER_ENABLE``       RW    0            [7:0] one bit per layer
0x04+L  ``LAYER_ROOT0..7``     RW    0            [9:0] root node of layer L
0x0C    ``CREDIT_INIT``        RW    0            [7:0] credit count to load; a write loads it
0x0D    ``RESET_REQ``          RW    0            write 1: [0] core, [1] output, [2] host; reads 1 while that
                                                  sequence runs
0x0E    ``DELAY_CTRL``         RW    0            [5:0] code in use (RO), [13:8] override code, [15] OVERRIDE,
                                                  [23:16] last replica count (RO)
0x0F    ``INJECT``             RW    0            [5:0] bit A, [6] enable A, [13:8] bit B, [14] enable B
0x10    ``FRAME_COUNT``        RO    0            frames started
0x11    ``WALK_CYCLES``        RO    0            visiting cycles of the last walk
0x12    ``WALK_VISITS``        RO    0            visits of the last walk
0x13    ``RECORD_COUNT``       RO    0            records written to the output FIFO, FRAME_END included
0x14    ``ECC_CORRECTED``      RO    0            [15:0] single errors corrected, saturating
0x15    ``ECC_UNCORRECTABLE``  RO    0            [15:0] uncorrectable halves seen by the walker, saturating
0x16    ``RMW_REFUSED_COUNT``  RO    0            [15:0] refused read-modify-writes, saturating
0x17    ``OVERRUN_COUNT``      RO    0            [15:0] dropped frame starts, saturating
0x18    ``QUEUE_LEVEL``        RO    0            [8:0] deferred updates held
0x19    ``SENSOR_TEMP``        RO    0            [11:0] last temperature reading, [31] valid
0x1A    ``SENSOR_SUPPLY``      RO    0            [11:0] last supply reading, [31] valid
0x1B    ``ALARM_LIMITS``       RW    0x0600_0C00  [11:0] temperature limit, [27:16] supply low limit
0x1C    ``SENSOR_PERIOD``      RW    0x0000_1000  [15:0] core cycles between conversions, 0 stops them
======= ====================== ===== ============ ==========================================================

``STATUS`` bits are set by the events named in this document and cleared by writing 1. ``QUEUE_FULL`` is
set by an append that leaves 248 or more updates in the deferred queue. ``WALK_CYCLES``
and ``WALK_VISITS`` are updated when a walk ends. ``INJECT``: on the next node half written (by any node
update), each enabled bit of the 64-bit codeword is inverted before it is stored; both enables then clear.
Bit positions follow the codeword layout above. With both enabled on different bits, the half becomes
uncorrectable.

Concurrent requests
-------------------

============================================== ===============================================================
Requests that meet                             Outcome
============================================== ===============================================================
update and walk on one layer                   the update is deferred to the next frame start (Ordering rules)
two updates of one widget                      applied in arrival order
node read-modify-write and the walker          the update uses the walker's free cycle; a node of the layer
                                               being walked is never written (Ordering rules)
``frame_sync`` and a walk or drain             held as one pending start; a further one is an overrun
string write and string read of the fetch      the write goes first and the read is repeated in the next cycle
SPI write to ``STATUS`` and a status event     the event wins: the bit stays set
``CREDIT_INIT`` load and a credit return or    the load wins; the count equals the value written
record start in the same ``out_clk`` cycle
SPI access while an earlier one is held        the new request is dropped; the held one is carried out first
``RESET_REQ`` write while a sequence runs      ignored
several ``RESET_REQ`` bits in one write        carried out as one combined sequence
core reset and the output domain               a core reset also resets the output domain, so the delay
                                               calibration runs again before the next record
host reset and a partial update                the update completes, or is discarded after 1,024 core cycles
============================================== ===============================================================

Sensor and alarm
----------------

Every ``SENSOR_PERIOD`` core cycles the sequencer starts one conversion, alternating between the
temperature and the supply channel, temperature first. A period that ends while a conversion runs starts
none. A conversion ends with ``done`` from the sensor (48 core cycles in the sensor's model). The reading
updates ``SENSOR_TEMP`` or ``SENSOR_SUPPLY``. The ``alarm`` output is 1 while ``CONTROL.ALARM_ENABLE`` is
1 and the last temperature reading is at or above the temperature limit, or the last supply reading is
below the supply low limit; each of these conditions also sets its ``STATUS`` bit, whatever
``ALARM_ENABLE`` holds. A channel without a reading raises no alarm. ``alarm`` changes within 2 core
cycles of the reading. It is 0 from the third ``core_clk`` edge after ``rst_n`` falls until the first
reading.

The sensor has no reset and finishes a conversion that a reset cuts off. After ``rst_n`` or a core
reset the sequencer therefore starts nothing until the sensor's ``done`` or until 64 core cycles after
the release, whichever comes first. That ``done`` is not a reading, and the first period that ends
afterwards starts a temperature conversion.

Other inputs
------------

=============== ========================================================================================
Port            Function
=============== ========================================================================================
``frame_sync``  asynchronous; a rising edge requests a frame start. High and low for at least 50 ns each.
``test_mode``   0 in operation. 1 selects scan: scan inputs on ``host_data[7:0]``, outputs on
                ``raster_data[7:0]``, clocks from their pads, reset synchronizers bypassed.
``scan_enable`` shift enable of the scan chains, used only with ``test_mode`` = 1.
``alarm``       over-temperature and supply alarm, driven from a register, asynchronous to every clock.
=============== ========================================================================================
