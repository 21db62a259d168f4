mutants-06: the five survivors of signoff-15
============================================

The mutant check of signoff-15 left five survivors on release 3.0's sources. Each was followed from its
line to the ports and registers. None of them changes anything that a legal input can show and that the
interface specification forbids, so none has a new test, and the bench and the RTL are unchanged. One is
equivalent, one changes a register only between two values that the specification allows, and two need a
host-to-core FIFO that holds an unread entry when the next one is written, which the specified clocks
never allow. The fourth cycle of the host reset's wait shows only with the write pointer more than twice
the crossing's 8.0 ns bound behind ``host_between_updates``.

=== ================================================= ============================================
No. Mutant                                            Why no test kills it
=== ================================================= ============================================
0   ``reset_controller`` ``between_history[2]``       the pointer must reach the core three cycles
    stuck at 1                                        after ``between_seen``, more than 17.4 ns late
3   ``output_link`` ``report_count`` never reset      ``DELAY_CTRL`` shows the previous count where
                                                      the RTL shows 0, and both are allowed
22  ``output_fifo`` ``full`` never reset              equivalent: read only while the packer holds
                                                      nothing
30  ``host_receiver`` ``byte_count_next != 3'd0``     the host-side level never reaches 3 while an
    stuck at 0 in ``reserved_next``                   update is in assembly
91  ``update_fifo`` write enable of entry 2, bit 37,  entry 2 is always read before another entry
    stuck at 1                                        is written
=== ================================================= ============================================

Host reset's fourth cycle (0)
-----------------------------

With the mutant the controller judges the update FIFO empty after three core cycles of ``between_seen``
instead of four. It then loses an update only when the write pointer's synchronizer sees the last entry
three cycles after ``between_seen`` rises. A route delay within the 8.0 ns maximum delay of the
crossing, which is shorter than the 8.68 ns core period, moves the pointer's capture by at most one
cycle, and three cycles cover two. The fourth cycle is kept for clock skew, which
``-ignore_clock_latency`` leaves outside the bound, and for a first stage that resolves late. Neither
exists in a simulation of ``sync_2ff``.

A scratch copy of ``make check-host-crossing`` (401 request times, 1 ns apart) was run with the mutant
and with more skews. Updates lost:

================ ============= ==============
Pointer late by  RTL           mutant
================ ============= ==============
0, 1, 3, 8 ns    0             0
9 ns             0             0
17 ns            0             0
18 ns            0             27 of 401
25 ns            0             359 of 401
27 ns            65 of 401     401 of 401
================ ============= ==============

::

    skew 18 ns: an update lost at 27 of 401 request times
    HOST CROSSING FAIL: a host reset dropped a complete update (interface specification, Domain resets)

So the two differ only between two and three core periods of lateness, which no delay within the bound
gives. The mutant check runs the bench of ``wre_chip`` alone, so the unit bench could not count in any
case. The crossing entry of the sign-off configuration gave the older figures (two cycles apart, three
cycles of wait) and now gives the RTL's.

Delay report after an output reset (3)
--------------------------------------

An output reset clears ``report_toggle``. When the toggle was high, the core takes its fall as a report
and loads ``report_count``, which is 0 in the RTL and the last reported count with the mutant. The value
stays until the first report after the release, which carries the new measurement. The interface
specification (Delay calibration) lets ``DELAY_CTRL[23:16]`` read 0 or the previous count in that window,
because the outcome depends on the toggle's phase. After ``rst_n`` or a core reset the core side is
cleared as well and the toggle stays low until a report with a fresh count, so those resets show no
difference. A test from the specification cannot tell the two apart.

Output FIFO full flag (22)
--------------------------

``full`` is read only by the packer, as ``held_valid & ~full`` (the write) and ``~held_valid | ~full``
(ready). The packer is reset by the same ``core_rst_n``, so ``held_valid`` is 0 during the reset and in
the first cycle after it, and both terms are then independent of ``full``. From the first edge after the
release ``full`` is written at every edge, set by ``write_reset`` or computed from the pointers, so the
two designs hold the same state from then on. The mutant is equivalent. The command's proof did not
finish within its time.

Update FIFO reservation and entry 2 (30, 91)
--------------------------------------------

Mutant 30 drops the entry that an update in assembly reserves, so ``host_busy`` stays low with three
entries waiting and a fourth in assembly. Mutant 91 writes bit 37 of entry 2 (``index[5]`` of the update)
at every write to the FIFO. Either shows only when an entry is still unread when the next update is
written.

An update takes six ``host_clk`` edges, 120 ns. Its pointer reaches the core within three core edges
(26 ns) and the entry is read in that cycle, unless a read-modify-write is still in the apply pipeline.
That takes at most six cycles (52 ns), because the walker leaves the node port free every other cycle,
and it began at least 120 ns earlier. Appends to the deferred queue never wait, since ``queue_high``
holds the host at 248 entries and only a few more updates can follow before the queue would reach 256.
The read pointer reaches the host side within three ``host_clk`` edges, so the host sees the FIFO empty
again before the next write, and its level does not exceed 1 while an update is in assembly. The FIFO
falls behind only when the core needs more than 120 ns per update, which takes a core clock below about
half of its 115.2 MHz behind a walk that holds the node port.

A monitor bound into ``host_receiver`` of a scratch build of the bench recorded the host-side level in
all twelve runs. Every run passed. The level at every FIFO write was 0, the highest level was 1 except in
``test=reset_cycles``, where levels of 2 to 4 came during its domain resets with ``host_busy`` high, and
no cycle had a level of 3 with an update in assembly.

Bench and mutant check
----------------------

bench-12 is ``signoff run --only bench`` on this commit, on one thread beside the mutant check on three,
at a load average of 9 to 15::

    PASS  bench        18 of 18 items passed, 546 s
            note: the runs took 361 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_primitives_per_us=12.5 bench_walk_cycles_per_node=2

============================================================= ============ ==========
Run                                                           simulated    wall (s)
============================================================= ============ ==========
``test=workload``                                             174 us       29.5
``test=walk``                                                 266 us       11.1
``test=ecc``                                                  168 us       8.5
``test=deferred``                                             241 us       38.2
``test=spi``                                                  364 us       8.8
``test=reset_core``                                           328 us       35.3
``test=reset_host``                                           242 us       28.5
``test=reset_chip``                                           172 us       34.2
``test=sensor``                                               376 us       10.6
``test=reset_cycles``                                         633 us       53.4
``test=reset_start``                                          371 us       12.8
``test=output_path``                                          1 ms         90.1
============================================================= ============ ==========

mutants-06 is ``signoff run --only mutants`` on this commit, on three threads at the same load, with the
same draw as signoff-15 and the same five survivors::

    PASS  mutants      2 of 2 items passed, 2603 s
            note: all: set aside by rule, without proof, and redrawn: 4, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 0 (all): rtl/reset_controller.sv:56: u_core.u_reset_controller.between_history[2] stuck at 1 (Yosys's $aldff, pin Q, bit 2 of 3)
            note: survivor 3 (all): rtl/output_link.sv:389: u_core.u_output_link.report_count is never reset
            note: survivor 22 (all): rtl/output_fifo.sv:39: u_core.u_output_fifo.full is never reset
            note: survivor 30 (all): rtl/host_receiver.sv:88: 'byte_count_next != 3'd0' stuck at 0 in ... u_core.u_host_receiver.reserved_next
            note: survivor 91 (control): rtl/update_fifo.sv:59: bit 2 of 'entry[write_pointer[1:0]] <= write_data' stuck at 1 ... (Yosys's $bwmux, pin S, bit 133 of 192)

with 26 of 30 caught over all modules (86.7%, at least 85%) and 19 of 20 in control logic (95%, at least
70%). Bit 133 of the entry mask is bit 37 of entry 2. The count over all modules sits at the bar, so one
more survivor among the 30 would fail the check.

The five mutants stay survivors, and the README lists them among the open items. The scratch runs above
(the crossing bench with the mutant and the longer skews, and the level monitor) are not part of the
project's checks, and ``make check-host-crossing`` then delayed the pointer by 0, 1 and 3 ns only. It
now also runs with 8 ns, the constraints' bound on each crossing route, and passes there (no update
lost at any of the 401 request times).
