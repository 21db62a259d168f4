signoff-16: closing run of release 3.1
======================================

signoff-16 is one ``make signoff`` with ``SIGNOFF_ARGS=--record`` on flow-39's clone at commit
772cf39, with an empty HOME, on 8 threads, from 17:14. make found every stage of the flow up to date
(``flow ... -> pass (2 s)``), since flow-39 had built them with the same inputs and thread count, and
the run went on to GDS (144 s), the hand-off views (187 s), their check (46 s), the spare list and the
sign-off command.

The driver's own checks after the sign-off command run one after another. So that the run ended in
time, they ran beside the sign-off command with the driver's commands on the same build, started by
hand once the command had written its extraction: ``check-floorplan-final``, ``check-columns``,
``check-taps``, ``check-raster-window``, ``sensor-arcs``, ``io-timing`` and ``check-reset-paths`` in
one sequence, and ``raster-codes``, ``check-ir`` and ``make power`` in another. The first start of those
sequences gave make ``THREADS=4``, which is part of every stage's hash, so make began to rebuild the
layout from placement in the build folder. It was stopped in the global route stage, 15 minutes in,
after it had written new placement and clock tree databases and removed the global route stage's hash.
The sign-off command had exported the routed database at 17:20, before the rebuild wrote anything, and
the routed, final and GDS files were never touched (``6_final.odb`` and the command's ``layout/final.odb`` have the same md5,
1dd1d824...). ``make grt`` at 8 threads then rebuilt the three stages as flow-39 had them: the global
route's wire length is again 3,451,658 um, and the route stage's hash, computed from the new global
route hash, equals the one that flow-39 wrote, so every later stage stayed up to date. The own checks
ran after that, at 8 threads.

The driver was stopped at 19:22, after its ``check-columns`` step, since the own checks that would have
followed had all run by hand on the same build.

The driver's gate-level step runs 96 simulations three at a time, which would have ended long after
the rest of the run. It ran the 48 runs of the synthesized netlist and was then stopped, and a second
run of the same script took the 48 runs of the routed netlist from 18:12 (``python3 scripts/gatesim.py
--netlist final=build/wre_chip/6_final.v --work build/gatesim_final --starts 1,2,3,ones --threads 4
--jobs 3 --timeout 1800``). The driver's step therefore reads as failed, and the check's result below
is the two runs together.

Sign-off
--------

::

    SIGNOFF FAIL wre_chip (not signed off): 23 passed; failed: mutants; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  mutants      1 of 2 items passed, 5946 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 6794 s
    figures: ... synth_cells=27285 ... cell_area_um2=7.2278e+05 wire_length_um=2.7131e+06 period_ns=8.6806 setup_slack_ns=0.0817 hold_slack_ns=0.070366 ...

The four ``tool:`` rows are open with their old causes, each tried again in signoff 1.6d: the
flattened netlist's self-assignment of the analog pad (``wire x=x``) stops the gate-level build of the
routed netlist and the power and IR runs, and the 41 signal ports sit on the bond pads' TopMetal2. DRC
passes (3 of 3, 6,794 s) and LVS 31 of 31. With ``--record`` the record check wrote the run's 15
figures to ``runs/signoff.csv`` (record-40): cell area 722,780 um², synthesis 27,285 cells by the
command's count (24,077 without buffers and ties), wire 2,713,100 um. Coverage is 99.67% of lines and
98.95% of branches, and the bench passes 18 of 18 (its runs took 598 s in all).

Setup is +0.082 ns at the slow corner (``u_bank0_lo`` ``A_DOUT[48]`` to ``read_word[48]``), +0.542 ns
at typical and +0.621 ns at fast; hold is +0.070 ns (fast corner). Scan mode meets setup by +1.609 ns
and hold by +0.070 ns. The crossing check passes 11 of 11, equivalence 6 of 6 (6,194 registers, 3,369
macro inputs), and the clock checks 22 of 22, with ``out_clk``'s scan port skew at 0.972 ns.

The mutant check fails by one mutant. The survivors over all modules::

    0   rtl/reset_controller.sv:56: u_core.u_reset_controller.between_history[2] stuck at 1
    3   rtl/output_link.sv:389: u_core.u_output_link.report_count is never reset
    4   rtl/update_hazard.sv:174: u_core.u_update_hazard.deferred_address[4] inverted
    22  rtl/output_fifo.sv:40: u_core.u_output_fifo.full is never reset
    26  rtl/sram_512x64.sv:12: 'access_enable & (read | write)' stuck at 1 at pin A_MEN of u_core.u_node_memory.u_bank0_hi.u_macro

and in control logic mutant 91 (bit 37 of update FIFO entry 2's write enable), as in signoff-15.
Mutants 0, 3, 22 and 91 are release 3.0's survivors, for which mutants-06 found no test that the
interface specification allows. In signoff-15 the command set mutants 4 and 26 aside and drew two
others in their place, one of which (30, in ``reserved_next``) survived there; here neither is set
aside, so no replacement is drawn. Mutant 26 holds the SRAM enable gate's output at 1 on one node
macro. In a zero-delay simulation the core reset's clear reaches the macro's inputs in the same time
step as the gate falls, so the enable is low at the next edge either way, and the bench cannot tell the
two apart; the command's analysis of the macro's pins found a frame in which the mutant's enable is
high while the macro is not idle (``spread26``: asserted in frame 11), so it does not set the mutant
aside. Only the reset's timing tells them apart, which ``check-reset-paths`` checks. Mutant 4 inverts
one address bit of the deferred memory at every access; in signoff-15 the command's proof that this
only permutes the memory's words ended in 0.06 s (``Property proved``), and here the same proof,
whose model now holds the gate, was stopped at its CPU limit of 19 s without a decision. A bench case
that delays the core reset's tree with a stand-in and watches the write ports' enables at the edge
after the reset starts would catch mutant 26; it is not built, because the bench names no internal
signal and the command's mutant runs read a flattened netlist.

Own checks
----------

=============================== ========================================================================
Check                           signoff-16 (flow-39's build)
=============================== ========================================================================
``check-reset-paths``           pass at both corners: 12 write ports held by the gate; the read ports of
                                the parameter and output FIFO macros meet setup by +2.576 ns (slow) and
                                +6.078 ns (fast); hold +0.759 ns (slow) and +0.254 ns (fast) and better
``check-taps``                  fail (listed): the layout counts 85, 134 and 202, the constraints time
                                86, 134 and 203, at the same codes 12/0, 18/1 and 28/0; positions
                                -0.0074, -0.0080 and -0.0145 ns from their balances (limit 0.020)
``check-raster-window``         pass at every corner: slow +0.108 / +0.118 ns, typical +0.317 / +0.305,
                                fast +0.406 / +0.433
``io-timing``                   pass: every port meets its budget in every mode at every corner; raster
                                outputs +0.212 / +0.290 ns slow, +0.542 / +0.553 fast
``raster-codes``                pass (1,619 s)
``check-columns``               pass
``check-floorplan-final``       fail (listed): utilization 54.41%, 54.2% without the spares
``check-spares``, views         pass
``sensor-arcs``                 pass: every arc of the 15 sensor pins at both corners, worst hold
                                +0.152 ns (``channel``, fast)
``check-ir``                    pass: VDD 15.30 mV (1.42%), VSS 5.93 mV (0.55%), limit 3%; the worst
                                VDD terminal is a ``core_clk`` tree buffer (release 3.0: 10.40 mV)
``power``                       VDD 26.4 mW (24.4 mA) at the slow corner, 33.0 mW (27.5 mA) at typical;
                                IOVDD 14.0 mA slow, 15.8 mA typical
``scan-shift``                  pass: 8 of 8 chains over 2,086 cycles (``core_clk`` 1,037, 1,035, 1,039,
                                1,037 and 1,037, ``host_clk`` 271, ``out_clk`` 620, ``spi_sclk`` 118)
``check-reset-x``, ``-netlist`` pass on the RTL and on both netlists: 5,780 to 6,270 checks of 74 (RTL)
                                and 62 (netlists) control signals a run, none X or Z
``check-latency``               pass: 5.35 to 6.17 core cycles, limit 12
``check-host-crossing``         pass: no update lost at any of 401 request times with the write side 0,
                                1, 3 and 8 ns late
``check-sram-reset``            pass: no SRAM input changes off its port's clock edge
``check-gatesim``                pass: 96 of 96, the synthesized netlist's 48 in the driver's step and the
                                routed netlist's 48 in the second run (5,298 s with its 1,105 s build);
                                the longest run 849 s; the workload gives 12.5 records per us from every
                                start
=============================== ========================================================================
