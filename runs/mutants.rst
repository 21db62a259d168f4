mutants-01 to mutants-05: the mutant check, coverage and bench time
====================================================================

mutants-01 (``signoff run --only mutants,coverage``) stopped before any mutant::

    error run: with no mutant on, run test=workload of wre_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL register 01 reads 57524501, expected 00000002

In the flattened netlist every SPI read addressed the register beside it: the last address bit was the
previous ``spi_mosi`` bit. The netlist is equal to the RTL. The bench drove ``spi_mosi`` from a recursive
task, whose writes Verilator 5.046 does not treat as a process's, so the gate in front of the holding
register was not evaluated again when the pin changed (reproduced in a 40-line case). The bench now drives
the pin from a process of its own; the RTL is unchanged.

mutants-02, same command::

    FAIL  mutants   fail all: 83.333 % (at least 85), 25 of 30 caught (2 set aside)
                    control: 17 of 20
    FAIL  coverage  lines 93.3 % (1366 of 1464), branches 85.06 % (632 of 743, at least 90)

mutants-03, after new bench cases (a comb of upper-bank nodes 24 levels deep with labels on parameters
above 512, the visit limit in a later layer, SRAM contents across ``rst_n``)::

    PASS  mutants      2 of 2 items passed, 279 s

with 27 of 30 caught over all modules and 18 of 20 in control logic, and five survivors.

Closure for RTL freeze
----------------------

bench-03 (``signoff run --only design,bench,coverage``) and mutants-04 (``--only mutants``) ran on the
bench with these additions, all taken from the interface specification:

* dial frames whose angles together read every entry of the sine table (``test=workload``);
* polylines of one point and of no point, which draw nothing (``test=workload``);
* an SPI write of 60 edges, whose bits after the 40th are ignored (``test=spi``);
* a frame and a chip reset in test mode at 25 MHz, with ``raster_data[7:0]`` carrying the scan outputs
  (``test=spi``);
* a replica count of 58 after an output reset, which saturates the tap at 15; a 14.6 ns high phase of
  ``out_clk`` stands in for fast delay cells (``test=reset_output``);
* the visit limit reached one level down a cycle of links, followed by a walk whose root must be at depth 0
  again (``test=walk``);
* single ``NODE_LO_A`` and ``NODE_LO_B`` updates of upper-bank nodes, each right after a write to another
  node, so that a merge which reads the wrong word shows in the next frame (``test=walk``);
* in bench-05, an empty group with a child at the node where the walker of the held frame waits for room in
  the widget queue, so that the resolver's redirect arrives while the walker waits (``test=deferred``).

The two walk cases kill the survivors in ``tree_walker`` (the start depth of a layer) and ``node_memory`` (bank 1
low-half write enable during the read of a read-modify-write, which wrote the previous codeword and merged
with it). Every earlier case wrote both halves of a low word in turn, so the stale merge was always repaired.

bench-04 is the same bench with shorter waits (see below). bench-05 and mutants-05 add the last case of
the list above and give the figures of record::

    PASS  bench        16 of 16 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 88 s
    figures: bench_primitives_per_us=12.5 bench_walk_cycles_per_node=2

with lines 99.863 % (1461 of 1463) and branches 99.19 % (735 of 741), and the runs together 39.5 s of
simulation on a machine with a load average of 5.5 from other jobs.

============ ======================= ================= ================= =====================
Run          Mutants caught          Lines             Branches          Bench runs together
============ ======================= ================= ================= =====================
mutants-02   25 of 30, 17 of 20      93.3 %            85.06 %           n/a
mutants-03   27 of 30, 18 of 20      n/a               n/a               n/a
bench-03     n/a                     99.66 %           98.92 %           40 s
mutants-04   28 of 30, 19 of 20      n/a               n/a               n/a
bench-04     n/a                     99.66 %           98.92 %           50 s (load 6)
bench-05     n/a                     99.86 %           99.19 %           39.5 s (load 5.5)
mutants-05   28 of 30, 19 of 20      n/a               n/a               n/a
============ ======================= ================= ================= =====================

mutants-05::

    PASS  mutants      2 of 2 items passed, 370 s
                       all: 93.333 % (at least 85), 28 of 30 caught (2 set aside)
                       control: 95 % (at least 70), 19 of 20 caught

Branches not covered
--------------------

* ``csr`` lines 212 to 215 and ``output_packer`` line 83: the saturation of the 16-bit event counters and of
  the record count in FRAME_END. Each needs 65,536 events (frame starts, refused updates, corrected or
  uncorrectable halves, or records in one frame), which take milliseconds of simulated time. They can be
  reached by legal stimulus but not within the bench's time budget.
* ``tree_walker`` line 234, first arm: a redirect while the walker waits for room in the widget queue, from
  a node that is the last of its layer. The deferred run covers the other arm at node 108, which was found
  by simulation to be where the held walker stops; the place depends on the depth of every buffer behind
  the queue. Putting the end of a layer there would move the held walker into the next layer, which the
  case's expected frames rule out, so this arm is reachable but not covered.

Survivors
---------

* ``output_link`` ``report_count`` without reset. After an output reset that finds the report toggle high,
  ``DELAY_CTRL[21:16]`` shows the previous count instead of 0 for about 0.3 us, until the first report of
  the new measurement. The interface specification says that the field shows the last replica count, which
  both values are, so no test written from it can tell them apart.
* ``output_fifo`` ``full`` without reset. The flag is recomputed in the first cycle after ``core_rst_n``
  rises, and its only reader, the packer, is held in reset by the same signal and has nothing to write in
  that cycle. No port can show the difference.
* ``update_fifo`` entry 2, bit 37 written with every entry. The stale bit matters only if entry 2 is still
  unread when the next entry is written. An update takes six host cycles (120 ns) at the pad, while the core
  reads an entry at most about 12 core cycles (104 ns) after it is written, even behind a read-modify-write,
  so the host-to-core FIFO never holds two updates and no legal input reaches the mutant.

Bench time
----------

The bench's simulation time is set by the delay cell model: each of the 319 cells of the delay line and
its replica is a timed process that Verilator checks at every wake-up of the simulation, which makes the
RTL about ten times slower than with zero-delay cells. The waits were therefore shortened where time passes
without checks:

* node trees of the walk run are shared by four layers each, so 256 nodes are loaded instead of 1,024 and
  the walk still visits 1,024 nodes in both banks;
* SPI set-up writes run beside the host loads that they do not depend on;
* the second frame of each held-frame case in the deferred run has short labels, set by deferred updates;
* a core reset is followed by waiting for ``host_busy`` to fall instead of a fixed 11 us;
* calibration frames draw one layer, and the periodic measurement is awaited without frames;
* the raster link is sampled only while a record is on it or a pin changes, and ``host_clk`` shares the
  edges of ``out_clk`` (the two domains never meet), which removes two wake-ups per 10 ns.

Simulated time and wall time of each run, before (the bench of mutants-03, measured again on the same
day at a load average of about 2) and in bench-05 (load average 5.5). The wall times vary by 20% or more
with the load of the machine.

============= ================== ==================
Run           before, us and s   bench-05, us and s
============= ================== ==================
workload      166, 5.1           175, 5.7
walk          431, 6.6           231, 2.7
ecc           177, 4.4           168, 2.1
deferred      304, 10.1          241, 7.5
spi           260, 3.6           285, 2.8
reset_core    216, 5.8           164, 4.3
reset_output  216, 6.8           193, 4.2
reset_host    192, 4.0           179, 4.9
reset_chip    189, 8.1           171, 4.2
sensor        123, 1.9           123, 1.2
all           2,274, 56.3        1,930, 39.5
============= ================== ==================

The workload and spi runs grew by the cases above. At 39.5 s the bench sits at the 40 s mark, so a busy
machine can still put it over. A larger gain needs a cheaper delay cell model; a transport assignment, a
delayed net and edge-triggered assignments were tried and were no faster than the continuous assignment
with a delay.
