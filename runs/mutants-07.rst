mutants-07: the two new survivors of signoff-16, and the mutant check again on release 3.1's build
===================================================================================================

The mutant check of signoff-16 caught 25 of the 30 mutants drawn over all modules, one fewer than the
26 (85%) that it asks, and 19 of 20 in control logic. Survivors 0, 3 and 22, and control survivor 91,
are release 3.0's, and mutants-06 showed that no input the interface specification allows tells them
from the design. This record follows the two new survivors, 4 and 26, to the ports, and gives the
mutant check of signoff-17, in which the sign-off command ran again on release 3.1's build. Neither
new survivor shows in a run of the bench that the specification allows, so the bench is unchanged,
and the miss is listed in ``signoff/pending``. Looking at mutant 26 led to one change: the reset path
check now counts a port as held only when its enable is a constant 0, after the check passed with the
enable tied high.

=== ================================================= ============================================
No. Mutant                                            Why no test in the bench kills it
=== ================================================= ============================================
4   ``update_hazard`` ``deferred_address[4]``         the bit is an address of the deferred memory
    inverted                                          alone, so the words are stored elsewhere and
                                                      read from there
26  ``sram_512x64`` ``access_enable & (read |         in a zero-delay run the enable gate falls in
    write)`` stuck at 1 at ``A_MEN`` of               the same time step as the clear that makes
    ``u_bank0_hi``                                    the port idle; with a stand-in that delays
                                                      the clear, the extra access is one whole
                                                      write, which the specification allows
=== ================================================= ============================================

Enable of the node macro u_bank0_hi held high (26)
--------------------------------------------------

The mutant replaces ``access_enable & (read | write)`` at pin ``A_MEN`` of
``u_core.u_node_memory.u_bank0_hi.u_macro`` with 1. The kit's model of the macro acts at an edge only
with ``A_WEN`` or ``A_REN`` high, and these are ``write`` and ``read``, so the mutant differs from the
design only at an edge where ``access_enable`` is low while ``read`` or ``write`` is high.

``access_enable`` is the SRAM enable gate: the second stage of the core reset synchronizer or
``test_mode``. With ``test_mode`` high it is 1 in both. With ``test_mode`` low it is the second stage,
and the core domain's registers take their clear from the same stage through the synchronizer's
bypass mux. ``read`` and ``write`` of bank 0's high half are decoded from the walker's state and the
update path's node state, both registers of that domain that the clear sets idle. In a zero-delay run
the stage falls just after the edge that starts the reset, and the clear, the idle states and the
gate's low output follow in the same time step, before the next edge. So at every edge the macro sees
either ``access_enable`` high or ``read`` and ``write`` low, in the design and in the mutant alike.
That holds from the bench's start of ones too: the stage and the registers stay 1 until the second
edge, and the gate is high while they run.

The gate is there for the layout's timing. The clear reaches the node macros' address and enable
inputs after the next edge, through the walker's address logic (chip specification, Clocking and
resets), and by then the gate has disabled the port. A bench could show the mutant only with a
stand-in that delays the core reset's clear at the registers by more than a period. No layout gives
that, because the same tree carries the release, which the recovery checks time within the period.
Even then, the access that the mutant leaves enabled would be a whole write at that edge, with the
address and data still held, and the interface specification (Clocks and resets) allows an SRAM write
that ``rst_n`` meets to be carried out whole or not at all. No test from the specification can tell
the two apart.

The command sets aside a survivor whose only change is a RAM's pins while idle. Its model reads kit
cells as boxes (``mutants/boxes.v`` of the run), so the gate (``sg13g2_or2_1``) and the bypass mux
(``sg13g2_mux2_1``) have free outputs there, and ``access_enable`` and the core's clear are
independent inputs. Its analysis of the macro's pins then finds a frame with the enable low and the
port not idle (``proofs/spread26.log``: ``Output 0 of miter "spread" was asserted in frame 11``), so
the mutant stays a survivor. In release 3.0, which had no gate, the same place held ``read | write``,
and the same analysis set the mutant aside in 0.06 s (signoff-15).

Reset path check on the mutant
------------------------------

The project's own check of the gate is ``check-reset-paths``: it fails on a write port that the gate
leaves free. The mutant was built at netlist level, in a copy of flow-39's synthesized netlist with
pin ``A_MEN`` of ``u_bank0_hi``'s macro tied high, the only change (``.A_MEN(_00127_)`` to
``.A_MEN(1'b1)``). It was then checked with ``make check-reset-paths-netlist BUILD=<copy>
RESET_PATHS_DIR=<copy>/rp THREADS=8``. The check passed::

    u_core.u_node_memory.u_bank0_hi.u_macro     A    75  disabled    96.405  -
    ok: 12 macros, 12 write ports disabled by the gate, slacks not judged, none from rst_n unclocked

It counted a port as held when no timed path reached its enable with the gate held low, and a tie
cell has no timed path either. A port now counts as held only when OpenSTA's logic value of its
enable, with the gate held low, is 0. The mutated netlist then fails::

    FAIL: u_core.u_node_memory.u_bank0_hi.u_macro port A: the gate leaves its enable free (logic value 1 with the gate low)

flow-39's synthesized netlist passes (12 write ports held). ``make check-reset-paths`` on flow-39's
routed database, with signoff-16's extraction, gives the same report as in signoff-16 at both corners,
line for line: all 12 write ports held, read ports' setup at least +2.576 ns (slow) and +6.078 ns
(fast), hold at least +0.759 ns (slow) and +0.254 ns (fast). Only the benches count for the mutant
check, so this does not change its figure.

Deferred memory address bit inverted (4)
----------------------------------------

``deferred_address`` is a register of ``update_hazard``. Its only load is pin ``A_ADDR`` of the
deferred memory's macro, whose BIST port is tied off. An append writes the queue's tail through it, and
a drain reads the head through it. With bit 4 inverted at every access, each entry is written to and
read from the same other word, so the queue reads back what was appended, in order, and no output
changes. The command's rule sets such a mutant aside, and in signoff-15 its proof ended in 0.06 s.
Since release 3.1 the macro's enable is ``access_enable & enable``, whose gate is a box with a free
output in the command's model, and the same proof stops at its CPU limit of 19 s without a decision
(``proofs/spread4.log`` ends in PDR's frames after about 11 s, in signoff-16 and in signoff-17). The
command's help states that this analysis may not finish on a large design, in which case the mutant
stays a survivor.

The mutant check of signoff-17
------------------------------

signoff-17 is the sign-off command run again on flow-39's build, at commit 2f8f073, whose pending list
has the mutant check's row. The bench, the draw and the command's settings are those of signoff-16, on
8 threads, with an empty HOME::

    OPEN  mutants      1 of 2 items passed, 5167 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see .../signoff17/mutants/mutants.csv [open: ...]
            note: survivor 0 (all): rtl/reset_controller.sv:56: u_core.u_reset_controller.between_history[2] stuck at 1 (Yosys's $aldff, pin Q, bit 2 of 3)
            note: survivor 3 (all): rtl/output_link.sv:389: u_core.u_output_link.report_count is never reset
            note: survivor 4 (all): rtl/update_hazard.sv:174: u_core.u_update_hazard.deferred_address[4] inverted (Yosys's $aldff, pin Q, bit 4 of 8)
            note: survivor 22 (all): rtl/output_fifo.sv:40: u_core.u_output_fifo.full is never reset
            note: survivor 26 (all): rtl/sram_512x64.sv:12: 'access_enable & (read | write)' stuck at 1 at pin A_MEN of u_core.u_node_memory.u_bank0_hi.u_macro
            note: survivor 91 (control): rtl/update_fifo.sv:59: bit 2 of 'entry[write_pointer[1:0]] <= write_data' stuck at 1 ...

The figure is signoff-16's: 25 of 30 over all modules (83.3%) against 26 (85%), and 19 of 20 in
control logic (95%) against 14 (70%). Every mutant has signoff-16's verdict, and ``spread26.log`` again
ends with the frame-11 difference. The check is open rather than failed, because of its pending row.
