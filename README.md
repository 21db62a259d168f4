# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Placed layout](doc/place.png)

The picture is the placed core of run flow-04 (`make place`): node SRAMs along the north edge,
parameter SRAMs on the west edge, the output FIFO behind the raster pads, and the sensor with its
keep-out in the north-west corner.

## Status

The design is placed at full size on its floorplan. It is **not signed off**: clock trees, routing,
GDS and the full `signoff run` are the next stage, and every open item is listed below and in
`signoff/pending`.

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), slow corner | worst setup slack -0.106 ns after placement, ideal clocks, 5% derate, 0.2605 ns uncertainty | flow-05 |
| output 12.5 million records per second | 12.5 records per us, back to back | bench-02, `test=workload` |
| walker one node every 2 core cycles | 2.0 cycles per node over 1,024 visits | bench-02, `test=walk` |
| update to parameter memory within 12 core cycles | 7 core cycles worst case over 40 host clock phases | a unit simulation of the update path, not yet in the repository (see open items) |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 25,906 cells after synthesis (23,983 without buffers and ties) at `STACK_DEPTH` = 24; 30,514 placed | flow-04, flow-05 |
| core utilization 52% | 49.2% after placement; outline from 52% of the synthesized area with a 1.35 growth allowance | flow-05 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um | flow-04 |
| raster data 1.0 to 4.5 ns after each forwarded edge | not met before the clock tree (-5.5 ns with an ideal forwarded clock); calibration picks tap 11 (2.75 ns) | flow-04, bench-02 `test=reset_output` |
| bench catches mutants (85% of 30, 70% of 20 in control logic) | 27 of 30 and 18 of 20 | mutants-03 |
| coverage 90% of lines and branches (from RTL freeze) | lines 93.3%, branches 85.1% | mutants-02 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | global route on Metal2 to Metal5, overflow 1 | flow-04 |
| static IR drop within 3% per rail | not analysed yet | open |
| sign-off in both modes, DRC, LVS, GDS with seal ring and fill | not run yet | open |

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, KLayout with its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sensor view check, `signoff run --only lock,design,bench,mutants`, the flow through placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/wre_chip/` |
| `make function` | the function checks of `signoff run` alone |
| `make model` | the two Murphi models of the update ordering rules |
| `make check-sensor` | builds the sensor's GDS placeholder and checks the sensor views against each other |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wre_chip` is the top |
| `tb/`, `tests/cases/` | the self-checking bench and the cases that `model/make_cases.py` generates |
| `model/` | reference model, case generator, Murphi models |
| `views/` | the sensor's LEF, Liberty, Verilog stub and model |
| `constraints/` | SDC of the `func` and `scan` modes |
| `flow/` | synthesis, floorplan, power grid and placement scripts, the pad table |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review, update ordering |
| `runs/` | run table and records |

## Open items

- Clock trees, routing, fill, seal ring, GDS and the hand-off views are not built yet.
- The raster output window is not timed at the calibrated taps yet, and the drift taps of the design
  review (S2) are not timed at all.
- Scan insertion and the scan shift simulation are not done.
- Coverage is below its bar on branches (85.1% against 90%, mostly the sine table's case items and the
  `test_mode` arms); it is held to the bar from RTL freeze on.
- The bench runs take 38 to 53 s together depending on machine load, against the 40 s that keeps gate-level
  and mutant runs short; loading the 1,024-node walk tree through the host port is the largest part.
- Five mutants survive (listed in runs/mutants.rst) and want better tests.
- The 12-cycle update latency cannot be seen at the ports; it was measured in a unit simulation of the update
  path that is not in the repository, and whose other checks were written for the receiver before its pad
  input registers (11 of 122 fail on that timing). It needs a committed latency check.
