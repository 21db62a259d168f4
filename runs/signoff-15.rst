flow-38 and signoff-15: closing run of release 3.0
===================================================

flow-38 is the flow step and signoff-15 the sign-off step of one ``make signoff`` with
``SIGNOFF_ARGS=--record`` on a clone of commit 26736e4, with an empty HOME, on 8 threads, from 12:50.
Its build folder held flow-37's stages from synthesis to the eco stage, copied with their hashes from
flow-37's clone of df8c73f: the RTL, constraints, flow scripts up to the eco stage and thread count are
the same in both commits, so make found those stages up to date and ran the skew ECO (470 s with the
final stage), GDS (144 s), the hand-off views (162 s) and the sign-off command (5,143 s). An earlier start of this run, on commit 55ecf29, was stopped when its view
check found the skew ECO's output nets without wires (flow-37).

The driver's own checks after the sign-off command run one after another. So that the run ended in
time, they ran beside the sign-off command with the driver's commands on the same build, started by
hand once the command had written its extraction: ``check-floorplan-final``, ``check-columns``,
``check-taps``, ``check-raster-window``, ``sensor-arcs``, ``io-timing`` and ``check-reset-paths`` in
one sequence, and ``raster-codes``, ``check-ir`` and ``make power`` in another. ``check-reset-paths``
ran again after its stage pattern was corrected (below). The gate-level runs and the netlist checks ran
in the driver's own background group.

Sign-off
--------

::

    SIGNOFF OPEN wre_chip (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record

Only the four ``tool:`` rows are open, each tried again in signoff 1.6d with its old cause: the
flattened netlist's self-assignment of the analog pad (``wire x=x``) stops the gate-level build of the
routed netlist and the power and IR runs, and the 41 signal ports sit on the bond pads' TopMetal2. DRC
passes (3 of 3, 5,136 s) and LVS 31 of 31. With ``--record`` the record check wrote the run's 15
figures to ``runs/signoff.csv`` (record-38): cell area 722,870 um², synthesis 27,132 cells by the
command's count, wire 2,719,900 um. Coverage is 99.67% of lines and 98.95% of branches. The mutants
check passes with 26 of 30 caught over all modules (86.7%) and 19 of 20 in control logic, two set aside
by its rule, and five survivors::

    survivor 0 (all): rtl/reset_controller.sv:56: u_core.u_reset_controller.between_history[2] stuck at 1
    survivor 3 (all): rtl/output_link.sv:389: u_core.u_output_link.report_count is never reset
    survivor 22 (all): rtl/output_fifo.sv:39: u_core.u_output_fifo.full is never reset
    survivor 30 (all): rtl/host_receiver.sv:88: 'byte_count_next != 3'd0' stuck at 0 ... reserved_next
    survivor 91 (control): rtl/update_fifo.sv:59: bit 2 of 'entry[write_pointer[1:0]] <= write_data' stuck at 1

Survivor 0 shortens the host reset's wait from four cycles to three, which only a write pointer more
than about 17 ns late could show; the zero-delay bench cannot, and ``make check-host-crossing``, which
delays the pointer by 3 ns at most, is not part of the command's mutant runs. Each survivor wants a test
of its own (README, Open items). The lock check is not applicable in a clone outside the project's
workspace, and ``signoff run --release`` did not run on this build.

Setup is +0.042 ns (``u_bank1_hi`` ``A_DOUT[10]`` to ``read_word[10]``, one of the six registers that
the skew ECO clocks later) and hold +0.053 ns (``output_fifo_write_data[40]`` into the output FIFO, both
modes at the fast corner). Typical and fast setup are +0.547 and +0.619 ns. The crossing check passes 11
of 11 with the entries of this release: ``rst_n`` into the SPI target (scheme other, with the reason
that every register it releases there holds its reset value until a session opens, which needs
``spi_cs_n`` high after ``rst_n``), ``rst_n`` and the domain reset requests into their synchronizers'
first stages, and the update FIFO's write pointer with ``host_between_updates`` as a reconvergent pair.
Equivalence passes 6 of 6 and LVS 31 of 31.

Own checks
----------

=============================== ========================================================================
Check                           flow-38
=============================== ========================================================================
``check-reset-paths``           fail (listed): node SRAMs at the slow corner, setup -1.775 to -2.459 ns;
                                the other eight macros meet it (worst +0.216 ns, output FIFO), the fast
                                corner every macro (+4.063 ns); hold +0.893 ns and better
``check-taps``                  fail (listed): the layout counts 85, 133 and 201, the constraints time
                                86, 134 and 203 (codes 12/0, 18/1 and 27/1 against 12/0, 18/1 and
                                28/0); positions -0.0181, -0.0317 and -0.0267 ns from their balances
``check-raster-window``         pass at every corner: slow +0.102 / +0.088 ns, typical +0.317 / +0.292,
                                fast +0.401 / +0.423
``io-timing``                   pass: every port meets its budget in every mode at every corner; raster
                                outputs +0.204 / +0.263 ns slow, +0.536 / +0.546 fast
``raster-codes``                pass (1,139 s)
``check-columns``               pass
``check-floorplan-final``       fail (listed): utilization 54.42%, 54.2% without the spares
``check-spares``, views         pass: 376 spares, 36,594 instances, 77 arcs a corner
``sensor-arcs``                 pass: every arc of the 15 sensor pins at both corners, worst hold
                                +0.161 ns (``channel``)
``check-ir``                    pass: VDD 10.40 mV (0.96%), VSS 6.57 mV (0.61%), limit 3%
``power``                       VDD 26.2 mW (24.3 mA) at the slow corner, 32.8 mW (27.3 mA) at typical;
                                IOVDD 14.0 mA slow, 15.8 mA typical
``check-gatesim``               fail: 86 of 96 in 6,414 s, the longest run 538 s of its
                                1,800 s limit; the routed netlist fails 10 of 12 runs from
                                random start 2 (below)
``scan-shift``                  pass: 8 of 8 chains over 2,082 cycles, ``out_clk``'s chain of 620
``check-reset-x``, netlists     pass: 5,780 to 6,270 checks a run of 74, 62 and 62 control signals,
                                none X or Z
``check-latency``               pass: 5.35 to 6.17 core cycles, limit 12
``check-host-crossing``         pass: no update lost at any of 3 x 401 request times
``check-sram-reset``            pass: no macro input changes off its clock edge at eight resets
=============================== ========================================================================

``check-reset-paths`` first failed on its own pattern as well: ``u_core.u_${sync}_sync.stage*`` also
matched the tie cells that hold the stages' unused reset pins (``4 stages, expected 2``). It now takes
the flip-flops alone; its second run on the same build reports the timing misses alone. The worst path
at the slow corner::

    u_core.u_core_reset_sync.stage2$_DFF_P_/CLK  2.717
    reset_tree_u_core_core_rst_n_0_570/X         5.455
    u_core.u_tree_walker.node_low[23]$_DFF_PN0_/Q 5.925 (clear to output)
    sram_input_buffer_210/X                      13.826
    u_core.u_node_memory.u_bank1_hi.u_macro/A_ADDR[1]  required 11.368, slack -2.459

The walker's node address logic takes most of a cycle after its registers, so a clear that reaches them
about 3 ns after the synchronizer's edge changes the node macros' address and enable inputs across the next
edge at the slow corner, while at the fast corner it settles 4.06 ns before it. The mend of an SRAM
write cut by ``rst_n`` therefore holds in the RTL's order of events, which ``make check-sram-reset``
tests, and not yet in timing: the macros' enables need a gate from a synchronizer stage one cycle ahead
of the reset tree (README, Open items).

The gate-level check fails on the routed netlist from random start 2 alone. Ten of its twelve runs end
with a frame that differs from the model from its first record, for example in ``test=ecc``::

    frame of 32 records, expected 32; first difference at record 0
      expected 100a000000000181200d800018480d80
      received 100a000000000001200c000000480c00

and in ``test=reset_core`` the frame's records agree and its FRAME_END carries ``STATUS.RMW_REFUSED``
(``...00000010`` for ``...00000000``). ``walk`` and ``sensor`` pass from that start, the routed netlist
passes every run from starts 1, 3 and all ones, and the synthesized netlist passes every run from every
start. The cause is not found. The same two runs from start 2 on flow-37's routed netlist, which has no
skew ECO, fail the same way (gatesim-03: ``scripts/gatesim.py --netlist noskew=<flow-37>/6_final.v
--tests reset_core,ecc --starts 2``, 615 s), so the ECO's clock buffers are not the cause. The remaining
suspect is the synchronously asserted resets, which leave the registers at their random start values for
the first two or three clock edges of ``rst_n`` (README, Open items).
