bench-11: tests of six faults at resets and clock crossings
==========================================================

Six faults of release 2.1 lose or corrupt data with legal input, each at a reset or a clock crossing.
Each has a test that fails on release 2.1's RTL and passes on the mended RTL. Four are cases in bench
runs that already existed, because the design file allows twelve runs and has twelve. Two need a view
that the chip's ports do not give, and have benches of their own with make targets, run by ``make ci``
and ``make signoff``. A check of the four port-level rules prints ``BENCH FAIL`` with the rule and lets
the run go on, so that a run reports every case of its rule.

============================ ============================================================================
Fault                        Test
============================ ============================================================================
host framing after a         ``test=reset_host``, ``test=reset_core``: an update paused after byte 0, 2
discarded update             or 4 for 16 us while a host or core reset runs, then completed by the host
                             and followed by updates of layers 0, 1 and 2
SPI transaction cut by       ``test=spi``: ``rst_n`` for 205 ns from 10 ns after a read's 2nd edge; the
``rst_n``                    master completes its 48 edges with a tail that reads as a write of 0x2A0 to
                             ``LAYER_ROOT5``
update pointer and           ``make check-host-crossing``: the host update path alone, with the FIFO's
``host_between_updates``     write side 0, 1 and 3 ns behind ``host_between_updates`` and a host reset
                             requested at 401 times 1 ns apart
core reset during a sensor   ``test=sensor``: a core reset in 60 ns steps over a pair of conversions at
conversion                   ``SENSOR_PERIOD`` 4 and 3
frame cut by an output or    ``test=reset_core``, ``test=output_path``: a frame cut after five records
core reset                   (credits held) and one cut before its first; the stricter checks of cut
                             frames in ``test=reset_cycles`` and ``test=reset_chip``
``rst_n`` during an SRAM     ``make check-sram-reset`` (Verilator, the kit's SRAM models): ``rst_n``
write                        3.3 ns after a ``core_clk`` edge, eight times during a frame and an update
                             stream; no macro input may change outside its port's clock edge
============================ ============================================================================

On release 2.1
--------------

The bench of this commit with release 2.1's RTL (``rtl/`` and the design file of ee52296), on 4
threads, ``signoff run --only bench``::

    FAIL  bench        12 of 18 items passed, 155 s
        fail run/test=spi: BENCH FAIL SPI control port, no transaction before spi_cs_n rises after rst_n: register 09 reads 000002a0, expected 00000000
        fail run/test=reset_core: BENCH FAIL a frame cut by a domain reset was not closed by the link ... frame of 61 records
        fail run/test=reset_host: BENCH FAIL host update port, a paused update completed after a host or core reset: frame differs from the model
        fail run/test=sensor: BENCH FAIL sensor and alarm, each reading in its own channel after a core reset: alarm rose with the temperature below and the supply above their limits
        fail run/test=reset_cycles,...: BENCH FAIL a frame cut by an output reset was not closed by the link ... frame of 1 records
        fail run/test=output_path,...: BENCH FAIL a frame cut by an output reset was not closed by the link ... frame of 48 records

``test=sensor`` reports 22 misses over its 32 resets and ``test=reset_host`` both of its cases. The
SRAM bench on release 2.1 finds 16 or 17 macro inputs changing off their clock edges at every one of
its eight resets, on every macro::

    trial 1: rst_n fell at 40647.4 ns, 16 macro inputs changed off their clock edges
    SRAM RESET FAIL: an SRAM macro input changed off its clock edge at rst_n (chip specification, Reset tests)

The host crossing bench needs the receiver's framing reset, a port that release 2.1 lacks, so it ran
with release 2.1's ``reset_controller`` and the mended receiver. The release's controller loses a
complete update at 52 of 401 request times with the write side 1 ns late and at 131 with it 3 ns late::

    skew 0 ns: an update lost at 0 of 401 request times
    skew 1 ns: an update lost at 52 of 401 request times
    skew 3 ns: an update lost at 131 of 401 request times
    HOST CROSSING FAIL: a host reset dropped a complete update (interface specification, Domain resets)

On the mended RTL
-----------------

The same bench on the mended RTL passes all twelve runs (18 of 18 items, 276 s on 4 threads, the runs
441 s in all), with 12.5 records per us and 2 cycles per node. ``make check-host-crossing`` loses no
update at any of the 3 x 401 points, and ``make check-sram-reset`` sees no macro input change off its
clock edge in the eight trials, with writes on every write port. Coverage is 99.67% of lines and
98.95% of branches. ``make check-reset-x`` and ``make check-latency`` pass (5.35 to 6.17 core cycles).

Changes to older cases
----------------------

The long pause in ``test=reset_host`` and the paused update in ``test=reset_core`` had the host start
its update again from byte 0 after the discard, which the interface specification does not allow. They
give way to the new cases, and the pause at byte 3 is a short one. The checks of cut frames in
``test=reset_core``, ``test=reset_cycles``, ``test=output_path`` and ``test=reset_chip`` now require the
link's closing record, field by field, after a domain reset that cut a frame on the link. Reads during
the hold of a core reset are checked for the register's value after the reset alone, where the bench
had also taken the previous read's value. The bench's SPI master keeps ``spi_cs_n`` high for 50 ns
after ``rst_n`` rises, and before the first ``rst_n`` it opens and closes one session with no clock,
so that the two-state simulation sees the session reset fall from a random start.
