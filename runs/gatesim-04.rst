gatesim-04: the routed netlist's failures from random start 2
================================================================

The ten gate-level runs of flow-38's routed netlist that failed from random start 2 (signoff-15) came
from the bench's stand-in for ``sg13g2_buf_1``, not from the design. The stand-in was a process that
copied its input and then waited for the input to change. In the routed netlist two placement buffers
of that cell held a value that their input no longer had, for microseconds and until the input next
changed. A gate whose output disagrees with its input for that long is no behaviour of silicon.

Cause
-----

The SRAM macros' pins were printed through a module bound into the kit's SRAM core models, and the nets
of the node write enables at fixed times through a module bound into ``wre_chip``. Neither changes
the random start, because Verilator draws each register's start value from a hash of its name and
the SRAM words in the same order. The first update of ``test=ecc`` is ``NODE_INIT_LO`` of node 20, and
it was written into both halves of bank 0::

    SRAM 9566490 ...u_node_memory.u_bank0_hi.u_macro... W addr 14 din 0000000038158007
    SRAM 9566490 ...u_node_memory.u_bank0_lo.u_macro... W addr 14 din 0000000038158007
    SRAM 9670650 ...u_node_memory.u_bank0_lo.u_macro... R addr 14 din 0000000038158007

The high-half write enable is ``nor2(net9396, net15322)``, where ``net9396`` is the half select
``_09284_`` through the two placement buffers ``place9397`` and ``place9396`` (both ``sg13g2_buf_1``).
From time 0 until the first high-half update at about 9.9 us the buffers held 0 while their input was 1::

    NETS 9566000 n15440 0 n09284 1 n9397 0 n9396 0 n15322 0 hi_write 1 lo_write 1 update_write 1
    NETS 10040000 n15440 0 n09284 1 n9397 1 n9396 1 n15322 0 hi_write 0 lo_write 1 update_write 1

The same stale select steers the merge's read, so the following ``NODE_LO_B`` merged the high macro's
random output latch instead of the word just written. From start 2 that word was uncorrectable, the
read-modify-write was refused and ``STATUS.RMW_REFUSED`` was set, and node 20 kept ``dy`` = 0 (the
first record's ``y0`` of 0 for 3). From seed 11, which fails ``test=ecc`` as well, the latch value was
correctable and its merge overwrote node 20's sibling link, so the walk left layer 0 after one record.
Every failing run loads its tree with these operations before its first frame, which is why all of
them differ from the first frame.

The buffers' wrong value dates from the start. The values printed at 0 ns, before the first
``core_clk`` edge, already disagree. At the first edge (1.13 ns) the core registers still hold their
random start values, clock their next state and are cleared by ``core_rst_n`` in the same time step,
because release 3.0 asserts the reset at a clock edge, so every net behind them may change twice
within that step. A first mend that let the stand-in copy its input once more 1 ps after time 0
still failed ``test=ecc`` from start 2 at 28,187 ns, so the copy is also lost at that double change,
which a process that resumes on a change and then waits again cannot see. Which of the two applies to
each buffer was not traced.

The failure depends on the random values that the buffers copy, so it came and went with unrelated
changes. A build that also printed the macros' outputs passed from starts 2 and 11 and from 24 other
seeds, and the unchanged build fails one seed (11) of twelve from 4 to 15. The synthesized netlist
holds ``sg13g2_buf_1`` cells on the same select (``_27487_``, ``_27510_``, ``_27519_``), so it is
exposed in the same way and passed by the draw of its start values. The stand-in for
``sg13g2_dlygate4sd1_1`` has the same loop and is left as it is, because its only instances in both
netlists are the 240 replica cells, which need the delay.

Fix
---

Every buffer that is not a cell of the output delay line is now a continuous assignment. The line cells
keep their delayed copy, from a process that ends at once in every other cell. The design, the bench's checks and the kit's models are unchanged.

=================================== ======================= ===========================
Routed netlist of flow-38           before                  after
=================================== ======================= ===========================
``test=ecc``, start 2               fail at 28,187 ns       pass (168.2 us, 74 s)
``test=spi``, start 2               fail at 278,937 ns      pass (364.4 us, 78 s)
``test=workload``, start 2          fail at 108,487 ns      pass (12.500 records/us)
``test=reset_core``, start 2        fail at 30,847 ns       pass (327.8 us, 282 s)
``test=ecc``, seed 11               fail at 26,387 ns       pass
=================================== ======================= ===========================

The build took 860 s with 4 threads (``scripts/gatesim.py --netlist final=<flow-38>/6_final.v --tests
ecc,reset_core,workload,spi --starts 2``, 4 of 4 in 1,142 s).

Not checked here: the other eight runs from start 2, the synthesized netlist, starts 1, 3 and all ones, and the sign-off command's own netlist runs, which take the same
stand-in (``signoff/wre_chip.toml``). ``make check-gatesim`` must run again on release 3.0's netlists.
