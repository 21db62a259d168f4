reset-x-02: the four-state reset check on release 2.0's netlists
================================================================

The four-state reset check now also runs on the chip's netlists. ``scripts/check_reset_x.py
--netlist FILE`` simulates the bench ``scripts/check_reset_x.sv`` on a synthesized or routed netlist
of ``wre_chip`` in place of the RTL, three times as before (SRAMs at X, random SRAMs, random SRAMs
with a walk). ``make check-reset-x-netlist`` runs it on ``$(BUILD)/1_synth.v`` and
``$(BUILD)/6_final.v`` as they are. The target has no flow prerequisite, so it never rebuilds what it
judges, and a missing netlist fails it. ``make check-reset-x`` keeps its RTL run. Both netlists
were those of release 2.0's closing build (flow-26), simulated in Icarus Verilog 13.0 (``vvp -n``).

Models
------

``test_mode`` and ``scan_enable`` are held at 0 as in the func mode, so every scan flop takes its D
input. The kit's models are read without their specify blocks, so the runs are zero delay but for
the delay line's stand-ins.

================================================ ==================================================
Cells in the netlist                             Model
================================================ ==================================================
``sg13g2_buf_1``                                 ``tb/buffer_model.v``: the delay line's buffers
                                                 take 50 ps, all others pass straight through
``sg13g2_dlygate4sd3_1``                         ``tb/delay_cell_model.v``: the replica cells take
                                                 252 ps, the hold cells pass straight through
``sg13g2_tiehi``, ``sg13g2_tielo``               ``tb/tie_cell_model.v``
other standard cells                             the kit's model, also for the scan flops, clock
                                                 gates, clock tree, spare cells and antenna diodes
other pads, pad fillers and corners              the kit's model
``sg13g2_IOPadAnalog``                           ``tb/models/sg13g2_IOPadAnalog.v``
``bondpad_70x70``                                ``tb/models/bondpad_70x70.v``, no function
SRAM macros                                      the kit's models, as in the RTL run
``temp_supply_sensor``                           ``views/temp_supply_sensor_model.sv`` with
                                                 ``tb/sensor_stimulus.sv``
================================================ ==================================================

The routed netlist contains no standard-cell filler or decap cells, so none needs a model. A cell
type without a model fails the build of the simulation.

Control signals
---------------

Flattening removes most of the core-level names that the RTL run reads. On a netlist the check reads
the 16 ``raster_data`` bits, the five output pins, and every net that keeps a name of the bench's core
controls. A core-level name that is gone is taken from the port of the one block below the core that
carries it (``walk_start`` and ``walk_done`` of ``u_frame_control``, ``draining`` of
``u_update_hazard``). The stages of the four reset synchronizers (core, host, output and the update
FIFO's write side) are added. They also cover ``core_rst_n``, whose name the routed netlist no
longer carries.

=================== ============= ========= ================================================
Design              Control bits  Core nets RTL names not found
=================== ============= ========= ================================================
RTL                 74            n/a       none
synthesized netlist 62            41        ``scan_out``, ``reset_busy``, ``frame_active``,
                                            ``walk_read``, ``widget_valid``,
                                            ``host_fifo_valid``, ``host_fifo_read``,
                                            ``host_fifo_write``, ``update_enable``,
                                            ``output_fifo_full``, ``output_fifo_empty``,
                                            ``access_valid``, ``sensor_start``,
                                            ``sensor_channel``
routed netlist      60            39        the same and ``core_rst_n``,
                                            ``output_fifo_write``
=================== ============= ========= ================================================

The names not found are checked in the RTL run only.

Result
------

Both netlists pass. ``make check-reset-x-netlist`` took 1 min 54 s, with a 6 s build for each
netlist and its three runs side by side, well inside the limit of 300 s a run::

    x_sram       pass  5780 checks of 62 control signals, 0 with X or Z, 23 s
    random_sram  pass  5780 checks of 62 control signals, 0 with X or Z, 42 s
    random_walk  pass  6270 checks of 62 control signals, 0 with X or Z, 42 s
    check_reset_x: PASS
    ...
    x_sram       pass  5780 checks of 60 control signals, 0 with X or Z, 56 s
    random_sram  pass  5780 checks of 60 control signals, 0 with X or Z, 52 s
    random_walk  pass  6270 checks of 60 control signals, 0 with X or Z, 58 s
    check_reset_x: PASS

=================== ============ ======= ============== ========
Netlist             Run          Checks  With X or Z    Time (s)
=================== ============ ======= ============== ========
synthesized         x_sram       5,780   0              23
synthesized         random_sram  5,780   0              42
synthesized         random_walk  6,270   0              42
routed              x_sram       5,780   0              56
routed              random_sram  5,780   0              52
routed              random_walk  6,270   0              58
=================== ============ ======= ============== ========

The RTL run is unchanged: 5,780, 5,780 and 6,270 checks of 74 control signals, none X or Z, and
354 failing checks on the ``--drop`` input of reset-x-01.

Seen to fail
------------

``--tie INSTANCE PIN VALUE`` simulates a copy of the netlist in which one pin is tied or left open.
With the reset pin of the routed netlist's first credit counter flop left open, every run fails::

    --tie '\u_core.u_output_link.credit_count[0]$_DFFE_PN0P_' RESET_B ''
    x_sram       FAIL  5780 checks of 60 control signals, 5766 with X or Z, 56 s
    random_sram  FAIL  5780 checks of 60 control signals, 5766 with X or Z, 60 s
    random_walk  FAIL  6270 checks of 60 control signals, 6256 with X or Z, 63 s
    X or Z reset at 208.0 ns: raster_data 0000000000000000, valid/clk/busy/miso/alarm 00100
      core controls 0000000000000000x0000000000000000000000

Not seen
--------

A reset synchronizer stage whose ``RESET_B`` is tied to ``1'b1`` passes, for the first and for the
second stage of the output clock's synchronizer (``u_out_reset_sync``). The clocks run through
reset, so the stage is loaded with a known value at the first ``out_clk`` edge, 10 ns into the
reset, and the checks begin 50 ns before its end. Such a stage shortens or delays the reset of its
domain without leaving an X behind, which this check cannot see. Timing, setup and hold violations
are outside this check as well, because the models are zero delay.
