Integration notes
=================

``wre_chip`` is a complete die with its own pad ring, so integration means the board and the package
rather than a parent layout. These notes collect what a board or package designer and a test engineer
need beyond the interface specification. Release 3.2 (commit 92d7f26) is release 3.1's layout with
the core power ring's VDD and VSS rails 5 um apart on TopMetal2, the kit's recommended space beside a
line wider than 5 um (TM2.bR), where release 3.1 had 4 um; its netlist, placement and routing are
release 3.1's. Release 3.1 (commit 772cf39) is a full-layer revision of
release 3.0 (commit 26736e4) that completes the timing of its SRAM write mend. The enable of every SRAM
port that can write is gated by a kit ``sg13g2_or2_1`` from the core reset synchronizer's last stage
(``u_core.u_core_reset_sync.g_macro_enable.u_gate``), which is timed as an ordinary path, so an SRAM
write that ``rst_n`` meets is carried out whole or not at all. Release 3.0, a full-layer revision of
release 2.1 (commit e6a54e2), mended six faults at resets and clock crossings. The interface
specification gives the behaviour (Clocks and resets, Domain resets, Host update port, SPI control port,
Records, Sensor and alarm) and the chip specification the design (Clocking and resets). Release 2.1
replaced the calibration's replica with a finer one, and release 2.0 (commit 934378c) moved the fine
delay stage into the sources, built the output path's delay line anew from buffers and added 376 spare
cells (chip specification, Output path and Spare cells). The figures come from release 3.2's closing
run, signoff-18, on the build of its layout, flow-41, unless another run is named; each equals
release 3.1's (signoff-16, on flow-39) but the VSS drop. Release 3.0's figures (flow-38, signoff-15)
stand beside some of them. The design is
not signed off, and every figure that misses its limit is listed under Open items.

Clocks
------

The four source clocks come from the board and are mutually asynchronous. ``raster_clk`` is no clock
input: it is ``out_clk`` forwarded to the raster chip with the data.

============== ===================== ======================= =================== ========================================== ====================
Clock          Pad (edge, order)     Pad cell                Func mode           Clocks                                     Test mode
============== ===================== ======================= =================== ========================================== ====================
``core_clk``   ``u_pad_core_clk``    ``sg13g2_IOPadIn``      115.2 MHz,          all six units, the registers, every SRAM   25 MHz from its pad
               (north 14)                                    8.6806 ns           port but the FIFO read port, the sensor
``out_clk``    ``u_pad_out_clk``     ``sg13g2_IOPadIn``      50 MHz, 20 ns       output FIFO read port, serializer, credit  25 MHz from its pad
               (north 15)                                                        counter, delay calibration
``raster_clk`` ``u_pad_raster_clk``  ``sg13g2_IOPadOut30mA`` 50 MHz, 20 ns,      output, forwarded copy of ``out_clk``      follows ``out_clk``,
               (south 24)                                    forwarded                                                      masked by the tester
``host_clk``   ``u_pad_host_clk``    ``sg13g2_IOPadIn``      50 MHz, 20 ns       host byte capture and update assembly      25 MHz from its pad
               (south 9)
``spi_sclk``   ``u_pad_spi_sclk``    ``sg13g2_IOPadIn``      at most 20 MHz,     SPI shift register and bit counter, only   25 MHz from its pad
               (north 4)                                     at least 50 ns      while ``spi_cs_n`` is low
============== ===================== ======================= =================== ========================================== ====================

The constraints time each clock with a 50% duty cycle and take 3% of its period as setup uncertainty
and 50 ps as hold uncertainty. ``spi_sclk`` is timed at its shortest period, 50 ns. The DDR link uses
both edges of ``out_clk``, and the specification gives no limit on the duty cycle or jitter of any
clock at its pad. The scan constraints time the four source clocks at 40 ns, so the tester drives
``spi_sclk`` faster than in operation.

Board
-----

* The interface edge (south) keeps the predecessor's pad order, so the route to the raster chip and the
  host is unchanged. Every pad's cell, edge, order and supply is listed in the specification, section
  Pads, which is generated from the pad table that the floorplan reads.
* Every output is specified into a 10 pF board load. ``raster_data``, ``raster_valid`` and ``raster_clk``
  use the kit's 30 mA output pad, the other outputs the 16 mA pad. The constraints model no trace
  delay on the board.
* ``raster_clk`` is forwarded with the data. The raster chip samples each transfer against the edge
  that launched it, and the specification requires the data to change 1.0 to 4.5 ns after that edge at
  the pads. Release 3.2 meets this at every corner's calibrated code with one count of drift and 5% of
  the count either way together, with at least +0.108 ns (Raster delay calibration, signoff-18).
* ``sensor_vdda`` and ``sensor_vssa`` feed only the sensor and must be supplied from the board's quiet
  analog rail. They are not joined to VDD or VSS on the die. The sensor draws 2 mA. Like the other
  supply pads they are no ports of the netlist, and the layout names their nets ``sensor_vdda`` and
  ``sensor_vssa``.
* ``frame_sync``, ``rst_n`` and ``raster_credit`` are asynchronous inputs and are synchronized on the die,
  except that ``rst_n`` clears the SPI target and the link's pad registers at once (Reset and start-up).
  ``alarm`` is driven from a register and may be read asynchronously.
* ``test_mode`` and ``scan_enable`` must be held low on the board in operation.

Supply currents
---------------

The currents below are those of the bench's sustained workload, which sends 12.5 million records per
second, on release 3.2's layout with the sign-off extraction (``make power`` in signoff-18). VDD
feeds the standard cells, the clock trees and the SRAMs, 26.4 mW at the slow corner and 33.0 mW at the
typical corner, against 26.2 and 32.8 mW in release 3.0 (flow-38). IOVDD charges the 10 pF board load
of each output at its toggle rate in the workload and feeds the pad cells themselves, whose power the
kit's Liberty puts almost all on the pad supply. The sensor draws its specified 2 mA from
``sensor_vdda``. The returns are the five VSS, six IOVSS and one ``sensor_vssa`` pads.

=============== ==== ================================= =================================
Rail            Pads Slow (1.08 V, I/O 3.0 V, 125 C)   Typical (1.20 V, I/O 3.3 V, 25 C)
=============== ==== ================================= =================================
VDD             5    24.4 mA                           27.5 mA
IOVDD           6    14.0 mA, of which 9.9 mA loads    15.8 mA, of which 10.9 mA loads
``sensor_vdda`` 1    2.0 mA                            2.0 mA
=============== ==== ================================= =================================

In the workload each ``raster_data`` bit toggles on about a third of the transfers. If every bit
toggled on every transfer, each of the 16 data outputs would draw 1.65 mA into its 10 pF at 3.3 V, as
``raster_clk`` does, so the loads alone would take 28 mA from IOVDD. The figures leave out glitches,
scan shift and dynamic drop (power-01).

Static IR drop
--------------

``make check-ir`` runs the bench's workload on the RTL, gives every register and SRAM output its toggle
rate from the run, propagates it through the logic and solves the core grid's VDD and VSS, each fed at
the bond pads of its five supply pads. Figures of release 3.2 (signoff-18) at the workload's
activity and the slow corner (1.08 V), where the specification allows 3% on every rail (32.4 mV), with
release 3.0's (flow-38) beside them:

==== ======= ================== ============ =========== ==================
Rail Sources Worst              Average      Grid power  Worst, release 3.0
==== ======= ================== ============ =========== ==================
VDD  5       15.30 mV (1.42%)   4.92 mV      26.1 mW     10.40 mV (0.96%)
VSS  5       5.92 mV (0.55%)    3.07 mV      26.1 mW     6.57 mV (0.61%)
==== ======= ================== ============ =========== ==================

The worst VDD terminal is that of a ``core_clk`` tree buffer (``clkbuf_6_63_0_core_clk_core_regs``)
at 2,198, 1,630 um, and the worst VSS terminal that of a long-wire repair buffer (``wire15335``, an
``sg13g2_buf_4``) at 2,153, 1,610 um. In release 3.0 both were ``core_clk`` tree buffers, VDD at
1,563, 1,463 um and VSS at 1,331, 885 um. The check leaves out IOVDD and IOVSS, the sensor's own supply,
the output pads' driver current, scan shift and dynamic drop, and the pad cells' own metal, which has no resistance in their LEF (own-02). With every source on the
north pair alone the drop was 2.0% (own-02, on flow-08). The sign-off command's own IR check does not
run (Open items).

Port timing
-----------

Every port is timed at the slow and fast corners with the wiring extracted from the layout, in the func
mode and, for the scan ports, in the scan mode. ``make io-timing`` writes one report per mode and corner
and a summary. The slack below (ns, setup / hold) is that of release 3.2, signoff-18. A dash marks a side
that the constraints leave untimed, and ``test_mode`` and ``scan_enable`` are held constant in each mode.
In the constraints an ``sg13g2_buf_4`` drives every input.

============================================ ======================================================= ======================= ===== ================ ================
Ports                                        Budget at the pins                                      Pad cell                Load  Slow             Fast
============================================ ======================================================= ======================= ===== ================ ================
``raster_data[15:0]``, ``raster_valid``      change 1.0 to 4.5 ns after each ``raster_clk`` edge     ``sg13g2_IOPadOut30mA`` 10 pF +0.212 / +0.290  +0.542 / +0.553
``host_data[7:0]``, ``host_strobe``          change 2 to 9 ns after ``host_clk`` rises               ``sg13g2_IOPadIn``            +9.482 / +1.317  +10.043 / +1.687
``host_busy``                                changes 0 to 9 ns after ``host_clk`` rises              ``sg13g2_IOPadOut16mA`` 10 pF +1.420 / +5.921  +5.493 / +2.210
``spi_mosi``, ``spi_cs_n``                   change 0 to 40% of the period after ``spi_sclk`` rises  ``sg13g2_IOPadIn``            +25.218 / +0.895 +27.225 / +0.293
``spi_miso``                                 changes 0 to 40% of the period after ``spi_sclk`` rises ``sg13g2_IOPadOut16mA`` 10 pF +11.168 / +6.180 +15.459 / +2.309
``rst_n``, ``frame_sync``, ``raster_credit`` asynchronous, 8.0 ns to the synchronizer                ``sg13g2_IOPadIn``            +3.580 / -       +6.292 / -
``alarm``                                    asynchronous, 8.0 ns from its register                  ``sg13g2_IOPadOut16mA`` 10 pF +2.285 / -       +5.603 / -
``host_data[7:0]``, scan                     change 0 to 10 ns after the chain's clock               ``sg13g2_IOPadIn``            +7.318 / +0.664  +8.241 / +0.266
``raster_data[7:0]``, scan                   strobed 10 ns before the chain's clock                  ``sg13g2_IOPadOut30mA`` 10 pF +18.707 / +6.018 +24.601 / +2.259
``test_mode``, ``scan_enable``               static                                                  ``sg13g2_IOPadIn``            not timed        not timed
============================================ ======================================================= ======================= ===== ================ ================

The raster row gives the slack at the calibrated code of each corner's count in the constraints. Every
code of the counts within 5% and one count of drift, and both fine taps of the calibrated coarse tap,
meets with at least +0.108 ns at the slow corner (setup at 12/1), +0.305 ns at the typical corner (hold
at 17/1) and +0.406 ns at the fast corner (setup at 29/1) (signoff-18). Release 3.0 kept +0.088,
+0.292 and +0.401 ns (flow-38). ``raster_clk`` is the reference of the window and is timed as a clock.
Every other port group meets its budget in both modes. In the scan mode ``host_strobe``, ``spi_mosi``,
``spi_cs_n``, ``frame_sync`` and ``raster_credit`` are timed to an 8.0 ns maximum delay and meet it with
at least +4.560 ns (``spi_mosi`` at the slow corner).

Reset and start-up
------------------

``rst_n`` is asynchronous and clears every register of the chip. No reset clears the SRAMs, which hold
random words after power-up. The specification sets no order for bringing up VDD, IOVDD and
``sensor_vdda``.

1. Hold ``rst_n`` low for at least 200 ns with ``core_clk``, ``out_clk`` and ``host_clk`` running. The
   clocks must already run when ``rst_n`` falls, because the core, output and host domains enter reset
   two or three edges of their own clock later, through their reset synchronizers, and the write ports
   of the SRAMs are disabled from the edge at which the core domain's reset starts, so that an SRAM
   write that ``rst_n`` meets is carried out whole or not at all. The link's pad registers are cleared as ``rst_n`` falls, so
   ``raster_valid`` and ``raster_data`` go to 0 at once. ``spi_sclk`` may be stopped, since the SPI
   domain needs no clock to leave reset.
2. Release ``rst_n``. The core, output and host domains each leave reset two or three edges of their
   own clock later. The SPI domain leaves reset once ``spi_cs_n`` is high, so the rest of a transaction
   that ``rst_n`` cut has no effect even if the master completes it.
3. The output domain measures the delay line and sets its code (Raster delay calibration). The replica
   is sampled a full period after the launch, one ``out_clk`` cycle later than in release 1.1, so the
   code is in use from the sixth or seventh rising edge of ``out_clk`` after ``rst_n`` rises, at most
   140 ns at 50 MHz. The link starts no record before the measurement is in.
4. Once ``spi_cs_n`` has been high for 50 ns with ``rst_n`` high, write ``CREDIT_INIT`` over SPI with
   the raster chip's buffer count, then ``LAYER_ROOT*`` and ``LAYER_ENABLE``.
5. Load every node that a layer reaches with ``NODE_INIT_LO`` and ``NODE_INIT_HI`` updates, then the
   remaining fields, the dynamic parameters and the strings. An update that ``rst_n`` cut is sent
   again from byte 0 once ``host_busy`` falls.
6. Set ``CONTROL.FRAME_ENABLE``. Each ``frame_sync`` rising edge then starts a frame.

``host_clk`` must run continuously while ``rst_n`` is high, because the receiver writes an update into
the host-to-core FIFO one ``host_clk`` edge after its byte 5.

================= =========================================== ===============================================
Domain (clock)    While ``rst_n`` is low (core, output and    After release
                  host from two or three edges of their
                  clock after it falls)
================= =========================================== ===============================================
core              every unit held, configuration registers    idle until ``CONTROL.FRAME_ENABLE`` is set, no
(``core_clk``)    at their reset values                       sensor conversion until the sensor's ``done`` or
                                                              64 core cycles, and ``alarm`` 0 until the first
                                                              reading
output            ``raster_valid`` low, ``raster_data`` 0,    delay calibration, then records once the credit
(``out_clk``)     credit count 0, and ``raster_clk`` keeps    count is loaded, and a new measurement every
                  following ``out_clk``                       1,024 cycles
host              ``host_busy`` high, byte framing cleared    ``host_busy`` falls when the receiver can take
(``host_clk``)                                                byte 0
SPI               ``spi_miso`` 0, bit counter clear           the rest of a cut transaction ignored, accesses
(``spi_sclk``)                                                taken once ``spi_cs_n`` has been high for 50 ns,
                                                              and one that reaches a core domain in reset
                                                              held until it ends
================= =========================================== ===============================================

``RESET_REQ`` resets the core, output or host domain alone. Each such reset holds its domain for the 16
core cycles of the reset controller's sequence (139 ns), which is its minimum length, and completes
within 1,200 core cycles (10.4 us). The bit reads 1 while its sequence runs. The interface
specification, section Domain resets, gives each sequence. Configuration registers, the credit count,
the SPI domain and the host receiver's byte framing are cleared by ``rst_n`` alone.

A host or core reset first waits for the receiver to be between updates. If the host pauses inside an
update for 1,024 core cycles, the controller discards that update whole, and the receiver, whose
framing runs on through the reset, drops the bytes that the host sends to complete it. The host
completes every update that it has started, as the interface specification (Host update port)
requires, and the updates after it are then taken as sent. A host reset keeps every complete update,
and a core reset applies or discards each one whole.

An output or core reset discards the records in the output FIFO and runs the delay calibration again
before the next record. A frame that the reset cut on the link is closed by a FRAME_END that the link
builds itself, with frame number 0, before any record of the next frame (interface specification,
Records). It waits for the calibration and takes a credit like any other record. A core reset also
clears ``SENSOR_TEMP`` and ``SENSOR_SUPPLY``, and the sensor sequencer then waits for the sensor's
``done`` or 64 core cycles before its next start, as after ``rst_n``, so every reading lands in its own
channel's register. Other minimum lengths at the pins are 50 ns high and low on ``frame_sync``, 60 ns
between changes of ``raster_credit`` and 50 ns high on ``spi_cs_n`` between transactions and after
``rst_n`` rises.

Every reset is tested alone, in mid-traffic, at its minimum length, together with the others, from a
random start and in each cycle of a clock crossing (chip specification, Reset tests). The bench runs are:

============ ================================================================================
Reset        Bench runs (``test=``)
============ ================================================================================
``rst_n``    every run (low for exactly 200 ns), ``sensor``, ``spi``, ``reset_start``,
             ``reset_chip``
core         ``reset_core``, ``reset_cycles``, ``reset_chip``, ``sensor``
output       ``output_path``, ``reset_cycles``, ``reset_chip``
host         ``reset_host``, ``reset_cycles``, ``reset_chip``
SPI          ``sensor``, ``spi``, ``reset_start``
============ ================================================================================

``test=output_path`` took the place of release 1.1's ``reset_output`` in release 1.2 and carries its
checks. ``make check-gatesim`` runs the bench's 12 runs on release 3.2's synthesized and routed
netlists from three random starts and all ones, and passes 96 of 96 (signoff-18, the longest run 757 s
of its 1,800 s limit). ``make check-reset-x`` looks for a
control output that is X or Z after ``rst_n`` in three four-state runs from unknown registers, on the
RTL and on the synthesized and routed netlists, and finds none in 5,780 to 6,270 checks of 74 control
signals a run on the RTL and of 62 on each netlist (signoff-18).

Three further checks cover the host reset's crossing and the reset's assertion at the SRAMs:

============================ =========================================================================
Check                        Case and result
============================ =========================================================================
``make check-host-crossing`` the host update path alone, with the update FIFO's write side 0, 1, 3 and
                             8 ns (the constraints' bound) behind ``host_between_updates`` and a host
                             reset requested at 401 times 1 ns apart: no update is lost at any of the
                             401 times at any of the four delays (signoff-18)
``make check-sram-reset``    ``rst_n`` 3.3 ns after a ``core_clk`` edge, eight times during a frame and
                             an update stream, checked for an input of the 12 macros that changes off
                             its port's clock edge: none in any trial (signoff-18)
``make check-reset-paths``   the reset's assertion from the five reset synchronizers of the core,
                             output and host domains to the inputs of the 12 SRAM macros, on the routed
                             database at the slow and fast corners: passes at both. The gate holds all
                             12 write ports, the read ports that it leaves enabled (port B of the
                             parameter and output FIFO macros) meet setup by at least +2.576 ns (slow)
                             and +6.078 ns (fast), and every input meets hold by at least +0.759 ns
                             (slow) and +0.254 ns (fast) (signoff-18)
============================ =========================================================================

Raster delay calibration
------------------------

The pads alone cannot hold the data change inside 1.0 to 4.5 ns at every corner, so ``raster_data`` and
``raster_valid`` pass through a delay line, and ``raster_clk`` passes the same select muxes at code 0, so
clock and data differ by the line's buffers alone. Each raster pad's column holds a coarse line of 32
taps, 2\ *t* ``sg13g2_buf_1`` at tap *t*, and a fine stage of one more buffer, so code *t*/*f* passes
2\ *t* + *f* buffers (chip specification, Output path). A replica of 240 ``sg13g2_dlygate4sd1_1`` measures the cell
delay: a measurement launches an edge into it at a rising edge of ``out_clk`` and samples taps 64 to 239
at the next rising edge, one period (20 ns) later. The count *c* is the number of cells that the edge has
passed, 64 to 240. From it the position is *p* = 35 *c* + 37 in 1/256 of a coarse step, and the code is
the nearest half step: *h* = (*p* + 64) >> 7, coarse tap *h* >> 1 and fine tap *h* mod 2, with 31/1 for
*p* of 8,128 or more (counts 232 and above). The measurement runs after every release of the output
domain from reset and then every 1,024 ``out_clk`` cycles (20.5 us). A new code takes effect only in an
``out_clk`` cycle with no record on the line, so a record never changes code. Until the first count
after ``rst_n``, ``DELAY_CTRL`` reads a count of 0, which no measurement gives, and the code of that
count; the link sends no record before the count is in.

The table gives each corner's replica count and the codes that the counts from 5% below less one to 5%
above plus one select, with the raster window's slack (ns, setup / hold) at the worst of them, from
release 3.2's layout with S = 35 and B = -37 on the sign-off extraction (signoff-18). Counts one either
side cover drift between two measurements, and 5% of the count either side the mismatch between the
replica and the lines. The window check takes the counts that the constraints time, which lie up to one above
the layout's (Open items). The ranges of the layout's own counts, 79 to 91, 126 to 142 and 190 to 214,
lie inside the window's counts at every corner.

================================================ ======================== ======================== ========================
Figure                                           Slow                     Typical                  Fast
================================================ ======================== ======================== ========================
replica count *c* (constraints)                  85 (86)                  134 (134)                202 (203)
calibrated code (constraints)                    12/0 (12/0)              18/1 (18/1)              28/0 (28/0)
counts covered, codes                            80 to 92, 11/0 to 12/1   126 to 142, 17/1 to 19/1 191 to 215, 26/1 to 29/1
worst setup, worst hold of those codes           +0.108 / +0.118          +0.317 / +0.305          +0.406 / +0.433
codes inside the window                          10/1 to 12/1             15/0 to 21/1             21/1 to 31/1
counts inside the window                         74 to 92                 107 to 158               155 to 240
================================================ ======================== ======================== ========================

An override is fixed, while the coarse step changes 2.3 times between the slow and fast corners (0.198
and 0.086 ns at the balance), so no code lies inside the window at every corner. The table's codes
inside the window are the override codes that meet it at each corner. Software that overrides has to
follow the count, which ``DELAY_CTRL`` still reports, to track temperature and supply.

Software reads the code in use and the last count, and can override the code, through ``DELAY_CTRL``
(address 0x0E, reset value 0):

======= ======================= ==== ====================================================================
Bits    Field                   Type Behaviour
======= ======================= ==== ====================================================================
[4:0]   coarse tap in use       RO   the coarse tap that the line uses, measured or overridden, copied
                                     to the register every fourth ``out_clk`` cycle
[5]     fine tap in use         RO   the fine tap that the line uses, copied with the coarse tap
[12:8]  override coarse tap     RW   coarse tap used while ``OVERRIDE`` is 1
[13]    override fine tap       RW   fine tap used while ``OVERRIDE`` is 1
[15]    ``OVERRIDE``            RW   1 replaces the measured code with the override code
[23:16] last replica count      RO   the count of the last measurement (64 to 240), updated with
                                     ``OVERRIDE`` set as well; 0 until the first count after ``rst_n``
======= ======================= ==== ====================================================================

The override fields are configuration and are cleared by ``rst_n`` alone, so an override survives a core
or output reset. A write reaches the register within 1 us of the 40th ``spi_sclk`` edge. The output
domain takes the override code and ``OVERRIDE`` through a two-flop synchronizer once they have been
steady for one ``out_clk`` cycle, and the line changes code at the next cycle without a record. Clearing
``OVERRIDE`` returns to the measured code in the same way. Release 2.0 moves ``DELAY_CTRL``'s fields:
release 1.2 had the coarse tap at [3:0], the fine tap at [6:4], the override taps at [11:8] and [15:13]
and ``OVERRIDE`` at [12], with a coarse step of one ``sg13g2_dlygate4sd3_1`` and eight fine taps. Release 2.1
widens the count from seven bits at [22:16] to eight at [23:16].

Test
----

With ``test_mode`` = 1 the four source clocks come from their pads at 25 MHz, every asynchronous reset
follows ``rst_n`` (through a kit ``sg13g2_mux2_1`` at each reset synchronizer, so that a change of
``test_mode`` with ``rst_n`` high pulses no reset; design review, row G1), and ``scan_enable`` shifts
eight chains from ``host_data[7:0]`` to ``raster_data[7:0]``. Chains never mix clock domains. Each
chain shifts on one clock (lengths of releases 3.1 and 3.2, flow-39 and flow-41, and of release 3.0, flow-38):

====== ==================================== ============ ====================================== ======================================
Chain  Pins (in, out)                       Clock        Length, releases 3.1 and 3.2           Length, release 3.0
====== ==================================== ============ ====================================== ======================================
0 to 4 ``host_data[i]``, ``raster_data[i]`` ``core_clk`` 1,037, 1,035, 1,039, 1,037, 1,037      1,037 each
5      ``host_data[5]``, ``raster_data[5]`` ``host_clk`` 271                                    271
6      ``host_data[6]``, ``raster_data[6]`` ``out_clk``  620 (17 on the falling edge)           620 (17 on the falling edge)
7      ``host_data[7]``, ``raster_data[7]`` ``spi_sclk`` 118                                    118
====== ==================================== ============ ====================================== ======================================

The spare registers are in no chain (chip specification, Spare cells). The 176 replica sample
registers, on the rising edge of ``out_clk``, are in chain 6. In a capture cycle they take the
replica's taps, whose state depends on the corner and on the time since the launch register last
changed, so their captured values are unknown and a tester masks them; the count and code registers
capture values computed from shifted-in samples and are known. The SPI target's ``armed`` register is a
kit scan flip-flop in the RTL and sits in chain 7.

``test_mode`` (north 10) and ``scan_enable`` (north 11) are plain ``sg13g2_IOPadIn`` inputs, held
static in each mode. The scan mode's constraints assume the tester's timing at the pins: scan inputs
change 0 to 10 ns after the edge of their chain's clock and scan outputs are strobed 10 ns before the
next one. ``rst_n`` is held high during shift. The other outputs, ``raster_clk`` among them, are masked
during shift, and the other inputs may change 0 to 10 ns after any of the four clocks. Each chain's
scan input reaches its first flip-flop through five delay cells, so the head meets hold against its
clock's insertion delay. In signoff-18 the scan inputs and outputs meet at both corners (Port
timing). ``make scan-shift`` shifts all eight chains of release 3.2's placed netlist correctly over 2,086 cycles (signoff-18).

Hand-off views
--------------

``make views`` writes the hand-off set of a build into ``views/`` under its build folder, and
``make check-views`` reads every view back with the tool that consumes it and fails on any mismatch.
``make eco-change`` writes an ECO's set into ``views/`` under its build folder in the same way.
Release 3.2's set, with the spare list, reads back without a message (signoff-18): its netlist links
with 36,704 instances and the 41 ports of the pad table at every corner, and each corner's model has 77
arcs (release 3.0: 36,594 instances, flow-38).

=================================== ================================================================
File                                Contents
=================================== ================================================================
``wre_chip.gds``                    layout with seal ring and metal fill, the sensor as its placeholder
``wre_chip.lef``                    abstract: outline, one pin shape on TopMetal2 for each of the 65
                                    bond pads, obstruction over the whole die on every metal
``wre_chip.v``                      final netlist, without fillers, decaps, bond pads and the pad
                                    ring's corner and filler cells
``wre_chip_<corner>.lib``           timing model at each corner
``wre_chip_<corner>.spef``          parasitics of every routed net
``wre_chip_<mode>_<corner>.sdc``    constraints of ``func`` and ``scan`` at each corner
``wre_chip_<corner>_paths.txt``     worst setup path per group at each corner, from the model's session
``temp_supply_sensor*``             the sensor's LEF, Liberty at three corners, Verilog stub,
                                    behavioural model and GDS placeholder
``pad_table.csv``                   the pad table that the floorplan reads
``wre_chip_spares.csv``             the spare cells (Spare cells)
=================================== ================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Each uses the kit's
standard-cell and pad Liberty of that corner, the SRAM Liberty of the same voltage (at -55 C for the
fast corner) and the sensor's own Liberty.

Timing model
~~~~~~~~~~~~

Each corner's model is written by OpenSTA (``write_timing_model``) in a session of its own, on the
routed database with the parasitics that the session extracts and writes as the SPEF view. The
extraction uses the kit's one OpenRCX rules file at every corner, and via resistance only where the
kit's technology LEF gives one (Via1), so the three SPEF files are the same but for their header. The
session reads the ``func`` constraints with the delay line at the code of that corner's count in the
constraints (12/0, 18/1 and 28/0) and propagates the clocks, so every arc contains the routed clock tree.
The slews at the inputs come from the SDC's driving cell (``sg13g2_buf_4``). The SDC's 5% derate, the board load (10 pF) and
the input and output delays do not enter the model.

================================== =================================================================
Port                               Arcs
================================== =================================================================
``host_data``, ``host_strobe``     setup and hold to the rising edge of ``host_clk``
``spi_mosi``, ``spi_cs_n``         setup and hold to the rising edge of ``spi_sclk``
``rst_n``                          setup to each of the four clocks (no hold, asynchronous)
``frame_sync``                     setup to ``core_clk`` (no hold, asynchronous)
``raster_credit``                  setup to ``out_clk`` (no hold, asynchronous)
``host_busy``, ``spi_miso``,       clock to output from the rising edge of ``host_clk``, ``spi_sclk``
``alarm``                          and ``core_clk``, as a table of load (pF)
``raster_data``, ``raster_valid``  clock to output from both edges of ``out_clk``
``raster_clk``                     from both edges of ``out_clk``
clock inputs                       minimum and maximum clock tree delay
``test_mode``, ``scan_enable``     none, held at 0 in ``func``
supplies                           plain pins without arcs (IOVDD, IOVSS, VDD, VSS, ``sensor_vdda``,
                                   ``sensor_vssa``)
================================== =================================================================

Setup and hold values are single numbers, measured from the port to the register with the clock
from its own port. The forwarded clock is removed before the model is written, because with it the
tool relates the ``raster_clk`` pin to itself. The other arcs do not change. The ``falling_edge`` arc
of ``raster_clk`` has a negative rise delay (-9.7 to -6.8 ns over its load table at the slow corner
in signoff-18's views), which pairs the rising output with the falling edge after the one that
launched it, and should be ignored. The sign-off command gives every via layer a resistance, extracts the layout once
and scales its capacitance by corner (1.12 at slow, 0.88 at fast in signoff-18's parasitics), so its
I/O timing reports will differ from these arcs by that much.

Spare cells
-----------

The chip carries 376 spare cells in 28 clusters over the core and three groups of spare registers
for ``out_clk``, ``host_clk`` and ``spi_sclk`` (chip specification, Spare cells). ``make views`` writes
their list from the routed database into the views folder as ``wre_chip_spares.csv``, one line a
spare cell, and ``make check-spares`` compares a list (``SPARE_LIST``) with a database (``SPARE_ODB``,
by default the build's ``6_final.odb``) and fails on any difference. In release 3.1 all 376 are free,
and the list matches the database (signoff-18).

=========== ==========================================================================================
Column      Contents
=========== ==========================================================================================
instance    instance name, beginning with ``spare_``
master      kit cell
x_um, y_um  lower left corner of the cell in die coordinates (um)
orient      orientation in its row
clock       the clock port of a register, traced through its tree, empty for a gate
state       ``free`` while every input but the clock comes from a tie cell and the output drives
            nothing, ``used`` otherwise
=========== ==========================================================================================

A metal-only change picks the free spare cells nearest the logic that it mends. In the routed
database it disconnects each input that it needs from the cluster's tie net, connects the input and
the output to their new nets, and removes the wires of every net whose pins changed. It then routes
those nets again incrementally (``global_route -start_incremental`` and ``-end_incremental``,
``detailed_route``), repairs antennas and writes the layout, with every cell in its place. A spare
register is already on its clock's tree. Its ``RESET_B`` is tied high and joins a reset net only where
the change needs it. The change's sign-off configuration keeps the start's base layers, placement,
pins and outline in its ``[frozen]`` table, and ``make views`` then writes the list again, with the
used cells marked.

Open items
----------

The sign-off command gives SIGNOFF OPEN on release 3.2's build (signoff-18, on flow-41's build, with
release 3.1's figures, as signoff-16 and signoff-17 gave them). 23 checks pass, DRC and LVS among
them, and the record check writes release 3.1's record again. The mutant check (last item) and the
four ``tool:`` rows below are open, each listed in the sign-off pending list. Each item below is not
met, or is checked by a stand-in, with its figure and run.

* The sign-off command's gate-level runs of the routed netlist stop in its flattening of the kit's
  analog pad model (a ``tool:`` row, below). ``make check-gatesim`` stands in and passes 96 of 96 (signoff-18), the routed netlist from
  random start 2 among them, which failed in release 3.0 through the bench's stand-in for
  ``sg13g2_buf_1`` (gatesim-04).
* The tap check fails: the layout counts 85, 134 and 202 where the constraints time 86, 134 and 203, so
  the slow and fast count equalities miss (signoff-18). The codes are the constraints' at every corner
  (12/0, 18/1 and 28/0), and the positions lie -0.0074, -0.0080 and -0.0145 ns from their balances,
  within the limit of 0.020 ns. The raster window is met at every count from 5% below each corner's
  constraint count less one to 5% above it plus one, with at least +0.108 ns at the slow corner
  (release 3.0: +0.088 ns, flow-38), and the layout's own counts lie inside the window at every corner.
  The override table above gives the codes inside the window at each corner.
* The routed utilization is 54.41% against the 52% that the floorplan check allows, 54.2% without the
  spare cells (signoff-18; release 3.0: 54.42%, flow-38).
* The sign-off command's gate-level runs on the routed netlist, its power run and its IR check stop in
  its flattening of the kit's analog pad model, and they are still ``tool:`` rows with stand-ins
  (signoff-18). ``make power`` and ``make check-ir`` stand in for the power run and the IR check
  (signoff-18), and ``make check-gatesim`` for the gate-level runs (first item).
* The command counts the 41 signal ports, whose pins sit on the bond pads' TopMetal2, as routing above
  Metal5 (a ``tool:`` row, signoff-18). No signal wire runs on TopMetal1 or TopMetal2, and the
  routing-layer check of ``make check-floorplan-final`` stands in and passes: its 36,403 routed signal
  nets stay on Metal1 to Metal5 (signoff-18).
* The hand-off timing models and SPEF come from the flow's own extraction, the same at every corner,
  while the sign-off command scales capacitance by 1.12 at the slow and 0.88 at the fast corner, and the
  models leave out the 5% derate (views-02).
* The calibration's lower clamp cannot be reached by any count with S = 35 and B = -37. 99.67% of lines and
  98.95% of branches are covered (signoff-18; release 3.0 the same). Among the branches that no test reaches are the saturation of ``ECC_CORRECTED``,
  ``ECC_UNCORRECTABLE``, ``RMW_REFUSED_COUNT`` and ``OVERRUN_COUNT`` and of the two 16-bit record
  counts of a frame, which a short run cannot reach.
* The mutant check misses its bar: 25 of 30 mutants over all modules are caught, 83.3% against 85%,
  and 19 of 20 in control logic (signoff-16, signoff-17, signoff-18; release 3.0: 26 of 30 and 19 of 20). No run of
  the bench with inputs from the interface specification tells the survivors from the design
  (mutants-06, mutants-07); one of them holds bit 2 of the reset controller's ``between_history`` at 1,
  in the host reset's four-cycle wait. Two come with the SRAM enable gate: a node macro's port enable
  held high, which only the reset's timing shows and on which ``make check-reset-paths`` fails, and an
  inverted address bit of the deferred memory, whose proof as a permutation of its words the command
  stops at its CPU limit.
