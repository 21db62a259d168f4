mutants-01 to mutants-03: the mutant check
==========================================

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

with 27 of 30 caught over all modules and 18 of 20 in control logic. Survivors, each wanting a better
test:

* ``output_link`` ``report_count`` without reset (the refresh phase of the delay report)
* ``tree_walker`` line 213, a constant bit of the node level at the start of a layer
* ``output_fifo`` ``full`` without reset; its lost records look like the discard that an output reset
  already allows
* ``update_fifo`` entry 2, bit 37 always written
* ``node_memory`` bank 1 low-half write enable stuck at 1 on update reads
