reset-x-01: the four-state reset check's dependence on its output folder
=========================================================================

``make check-reset-x`` (``scripts/check_reset_x.py``, bench ``scripts/check_reset_x.sv``) failed
in signoff-04 with its default output folder ``build/verif/reset_x`` and passed with others.

Cause
-----

The bench tested one ``$isunknown`` over the 74-bit concatenation of every control signal. Runs
from the same sources, the same kit models and the same compile messages gave opposite results with
output folders of different name lengths (Icarus Verilog 13.0, ``vvp -n``):

============================ ========================================================
output folder                result of the old bench
============================ ========================================================
``build/verif/reset_x``      every check X or Z (5,780 of 5,780 in ``x_sram``)
``build/verif/resetxx``      every check X or Z
``build/verif/abcdefg``      every check X or Z
``build/verif/reset_x2``     every check X or Z
``build/verif/ab``           pass, 0 of 5,780
``build/verif/rx``           pass, 0 of 5,780
============================ ========================================================

In the failing runs each failure line printed all 74 bits as 0 or 1, so the call read X or Z in
no bit that the same check printed. The folder's path is stored in the compiled simulation, so
its length moves the simulator's memory; a wide ``$isunknown`` that depends on it reads memory
that the bench does not set. The simulator itself was not changed or traced further.

Change
------

Each group of control signals (ports, pins, core controls, walker state, credits, tap) is now
reduced on its own, ``(^group) === 1'bx``, which is X for any X or Z bit in the group.

=========================================== ==========================================================
run                                         result
=========================================== ==========================================================
default folder ``build/verif/reset_x``      pass: 5,780, 5,780 and 6,270 checks, 0 with X or Z
``build/verif/resetxx``, ``build/verif/ab`` pass, the same counts
seen to fail: ``--drop rtl/spi_target.sv    fail: 354 of 5,780 (and 354 of 6,270) checks read X on
"spi_miso <= 1'b0;"`` (no reset value for   ``spi_miso``
the SPI output)
=========================================== ==========================================================

The old bench reported "X in all checks" on that input (own-01), which the folder effect above
may have decided; the new count, 354, is the checks from reset until the first SPI access sets the
output.
